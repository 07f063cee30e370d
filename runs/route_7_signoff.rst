Route 7: the release run
========================

Route 7 is the release run of both revisions, on eight threads at the
project's root. Its third start built revision A from an empty build folder
at commit d3b2c9f with ``make handoff`` (11:22 to 13:13), and revision B by
its ECO with ``make handoff-revb`` at commit 18cb946. Two sign-off runs limited to slack,
clocks, electrical and frozen then showed that nothing in ``signoff/pending``
was still failing, so the list was emptied (commit 7b52e44), and
``make signoff RECORD=--record`` ran at that commit. It reused every stage,
because the commits after d3b2c9f changed only documents, make targets and
the pending list, so no stage's content stamp had changed. It ran the
function checks, the hand-off views of both revisions again, both sign-off
runs and the project's own checks. Two earlier starts stopped in the
global-route stage, and each led to a change before the next start.

Starts that stopped
-------------------

The first start (commit 4c3768c, RTL of commit d17297e) took the rebuffer
chains out at global route, as route 6 had shown them on its worst path.
The chains went, but the global route still read -0.390 ns on the slicer's
distance registers, so the gate before detailed routing stopped the run:

.. code-block:: text

   removing 43 chained rebuffers
   wns max -0.390
   Error: global_route.tcl, 84 global route misses setup by 0.390 ns

The path ran 40 stages of local logic from ``u_tcm_slicer.qam_k[0]``
through the variable shift of the squared distance, its clip, a 5x6
multiplier and the sum, to ``b_distance[42]``. Its launch clock came 0.30 ns
after its capture clock, since the size register sits behind two trim
buffers and the distance registers behind the ``b_gate`` clock gate. The
slicer was then changed (commit caf1ed2): a one-hot copy of the size selects
one of six fixed scalings, and the square comes from a table. The function
is equal for every error and size (a SAT proof of the two function bodies
in Yosys), and the latencies are unchanged.

The second start (commit cdf346a) read -0.989 ns after placement and
-0.940 ns after the clock tree, on a path that no earlier run had shown:

.. code-block:: text

   regs -> regs     -0.940   6   -3.594
   Startpoint: regs.frame_count[0]$_SDFF_PP0_
   Endpoint: regs.frame_count[31]$_SDFF_PP0_
   ... 32 stages of sg13g2_nand2_2 and sg13g2_inv_16, 0.28 ns each

ABC had mapped FRAME_COUNT's 32-bit increment as a ripple chain. The flow's
ABC script has no delay target, and ABC's own estimate of the critical path
(854,000 ps, set by unbuffered nets of high fanout) leaves every other path
to area recovery, so such a chain comes and goes with unrelated changes to
the netlist. The global route of that start then stopped with GRT-0116
(congestion) at the end of its third incremental route, which had run
without extra congestion iterations. Commit d3b2c9f registers the carry into
FRAME_COUNT's upper half, so that each half's increment is 16 bits (an
induction proof in Yosys shows the count unchanged), and gives every
incremental global route up to 100 congestion iterations.

A trial of the first start's flow from route 6's clock-tree database, on
six threads, read the same -0.390 ns at global route and stopped at the same
gate (trial H).

Three syntheses of the second start's RTL with ABC delay targets of 7,353,
6,350 and 5,000 ps, and two with the target also given to ``map``,
``upsize`` and ``dnsize`` in an ABC script of their own (5,500 and
4,500 ps), wrote the same netlist byte for byte. ABC reported a critical
path of 854,316 ps, so no target shorter than that changes its mapping. The
flow's synthesis was therefore left as it was, and FRAME_COUNT was changed
in the RTL instead. A static timing run of the unplaced netlists without
wires moved FRAME_COUNT's path from -3.47 ns to +0.78 ns with the change,
and the slicer's distance path from -3.61 ns (route 6's RTL) to +0.96 ns.

Through the stages
------------------

.. list-table:: Setup at the slow corner, as each stage reports it
   :header-rows: 1

   * - stage
     - parasitics
     - WNS ns
     - TNS ns
     - note
   * - ``2_floorplan``
     -
     -
     -
     - outline of the freeze, 766,773 um2 of cells with scan flops, 55.1%
   * - ``6_detail_place``
     - placement estimate
     - -0.426
     - -6.15
     - slicer multipliers behind ``sg13g2_buf_1`` fanout trees
   * - ``7_cts``
     - placement estimate
     - 0.000
     - 0.000
     - 258 trim buffers, ``clk_axi`` 11 delay buffers
   * - ``8_global_route``
     - global-route estimate
     - -0.249
     - -3.52
     - no overflow; 103 chained rebuffers removed, after which sizing
       took the repair from -0.410 to -0.251 ns
   * - ``9_detail_route``
     - extraction
     - -0.052
     - -0.05
     - no router violation, no antenna; one endpoint in the LMS rotator
   * - ``10_route_repair``
     - extraction
     - 0.000
     - 0.000
     - 38 cells new, 32 resized, 3 clock drivers made stronger, 181 nets
       routed again
   * - ``11_route_repair_2``
     - extraction
     - 0.000
     - 0.000
     - 1 cell resized, 6 nets routed again

The global route now reads ACS paths worst (-0.249 ns), where route 6 read
the slicer's at -0.518 ns, and the extraction of the detailed routes reads
0.20 ns better than the global route, as the gate allows for. The pin order
is the same as route 6's (``runs/pin_order.csv``).

Checks before the recorded run
------------------------------

Before the pending list was emptied, ``signoff run`` limited to slack,
clocks and electrical (revision A) and to slack, clocks, electrical, frozen
and goals (revision B) ran on the built databases, each with its own output
folder. Every item passed except the pending rows themselves, which read
"nothing fails under the pending row ... remove the row". Revision B's
goals could not be judged in a limited run (figures of other checks
missing), and were judged in the recorded run.

Sign-off
--------

``signoff run signoff/sulawesi_ctr.toml --record`` on revision A:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2253 s
   PASS  goals        11 of 11 items passed
   figures: ... power_mw=61.178 period_ns=7.353 setup_slack_ns=0.011966 hold_slack_ns=0.059961 ...
   SIGNOFF PASS sulawesi_ctr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/sulawesi_ctr.toml --release`` on the same build also
ended in SIGNOFF PASS (30 passed). The project's own checks passed: scan
shift through all 8 chains (18 checks), the implementation checks (hold
buffers 0.32%, ``clk_axi`` within 100 ps of ``clk_core`` at both corners,
revision B count 0, loop latencies 13, 14 and 12 cycles), the clear-path
check and the four-state reset check.

.. list-table:: Against route 6
   :header-rows: 1

   * - figure
     - route 6
     - route 7
   * - setup WNS / TNS, slow
     - -0.430 / -2.87 ns, 12 endpoints
     - +0.012 ns, none
   * - hold, worst
     - +60 ps (fast)
     - +60 ps (fast)
   * - clock-pin transition, typical
     - 150.8 ps, 1 pin over
     - 89.4 ps
   * - ``clk_core`` skew, slow
     - 0.297 ns
     - 0.330 ns
   * - IR drop
     - 1.31%
     - 0.34%
   * - power
     - 61.4 mW
     - 61.2 mW
   * - standard-cell area
     - 905,043 um2
     - 896,499 um2
   * - cells without buffers and ties
     - 56,863
     - 56,243
   * - hold buffers
     - 0.29%
     - 0.32%

The skew grew to 0.330 ns against the specification's 0.25 ns, and the
static IR drop fell from 1.31% to 0.34% on the same grid and feed points.
Neither difference was looked into.

Revision B
----------

The ECO on route 7's final database (run revb 3, ``runs/revb_3_eco.rst``)
resized one cell and added none. ``signoff run
signoff/sulawesi_ctr_revb.toml --record`` ended in SIGNOFF PASS (30 passed),
with setup +0.043 ns, hold +0.040 ns at 60 ps of uncertainty and the worst
transition at 0.658 ns. ``flow/check_revb.py`` passed.

What failed
-----------

The first ``--release`` run of revision B was started before revision B's
recorded run had written its row in ``runs/signoff.csv``. Every check passed
but ``record``, which found no row, so it ended in SIGNOFF FAIL. Run again
with ``make release-b`` at commit 2a83e44, once the row was committed, it
ended in SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 909 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sulawesi_ctr_revb: 31 passed; not applicable: rebuilt, levels, faults
