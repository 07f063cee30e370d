Clock distribution of release 1.2
=================================

Release 1.1 (route 8) clocks its 4,423 ``clk_core`` registers through a
tree that the builder laid with 200 um between trunk buffers from the west
port, patched afterwards with split loads, moved levels, copied leaves and
566 trim buffers. Its mean insertion is 2.50 ns at the slow corner, its skew
0.458 ns, and paths to the east registers pass up to 19 clock cells. The
tree stage of release 1.2 (``flow/cts.tcl`` with its procedures in
``flow/clock_tree.tcl``) builds a distribution of its own instead. Every
figure below is a late arrival at the slow corner on the tree stage's global
routes unless it says otherwise. The 5% late derate is in it, so sign-off's
mean of early and late is about 5% lower.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells in the last trial
     - placed at
   * - trunk
     - 1 ``sg13g2_buf_16``
     - at the ``clk_core`` port
   * - root
     - 1 ``sg13g2_buf_16``
     - the register centroid (840, 589 um)
   * - taps
     - 8 ``sg13g2_buf_16``
     - halfway between the root and the centre of each region, the regions
       found by halving the registers three times across the wider side
   * - splitters
     - 35, ``sg13g2_buf_8`` or ``_16``
     - at the centre of at most 8 groups within 400 um
   * - gates
     - 180 ``sg13g2_slgcp_1`` (78 of the netlist, the rest copies) and 16
       matching ``sg13g2_buf_2``
     - at the centre of their group, at most 64 registers of one gate in one
       region
   * - gate buffers
     - 196, ``sg13g2_buf_2`` to ``_16``
     - beside their gate
   * - leaves
     - 787, ``sg13g2_buf_1`` to ``_16``
     - at the centre of at most 8 registers within 150 um

Every register path passes seven cells, and a trimmed group one or two
``sg13g2_buf_1`` more. Nets that drive only clock cells are routed on
Metal4 and Metal5 through the global router's clock layer range, and the
trunk, root, tap and splitter nets carry a rule of double spacing. The
leaf nets stay on the signal layers.

A gate whose registers lie in several regions, or more than 64 of them, is
copied once a group with the same enable and test-enable nets. Sign-off's
equivalence takes the copies as clock enables. It was run alone on trial
13's tree stage database with its synthesis netlist:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 22 s

Trials
------

.. list-table:: tree stage trials on route 8's placement, global-route estimate, ns
   :header-rows: 1

   * - trial
     - change
     - before balancing
     - after
     - result
   * - 1
     - 16 regions in quarters, every stage sized to its transition
     - 1.683 to 2.291
     - 2.019 to 2.291
     - every buffer at its smallest size, see below
   * - 2
     - distribution held at ``sg13g2_buf_16``, quarters halfway to the root
     - 1.339 to 2.406
     - 1.658 to 2.406
     - gate buffers still at their smallest size
   * - 3
     - sizing one kind of cell at a time from a new estimate
     - 1.346 to 1.963
     - 1.570 to 1.963
     - eight cells a path, mean 1.620, tree stage WNS -0.160 ns
   * - 4
     - gate buffers and leaves one size up or down about the mean
     - 1.324 to 1.907
     - stopped
     - EST-0104 at the first trim buffer (``insert_buffer`` in an
       incremental route after ``replace_cell``)
   * - 5, 6
     - groups within 200 um and leaves within 60 um
     - 1.344 to 1.835
     - stopped
     - 2,309 cells and 383 gates
   * - 7
     - splitters of four and two taps in crowded regions
     - 1.393 to 1.863
     - not run
     - taps 0.18 to 0.36 ns
   * - 8
     - eight regions, no quarter level
     - 1.278 to 1.723
     - not run
     - seven cells a path, mean 1.526
   * - 9 to 14
     - groups cut by count, trims made in the database
     - 1.326 to 1.727
     - 1.467 to 1.669
     - 252 gates, global route WNS -0.179 ns, 52.98 mW at global route
   * - 15
     - groups cut by gate before regions
     - 1.296 to 1.817
     - not run
     - 455 groups, 175 of them matching buffers
   * - 16, 17
     - leaves within 150 um
     - 1.322 to 1.743
     - 1.484 to 1.736
     - 188 gates, global route WNS -0.230 ns, 51.94 mW at global route
   * - 18
     - leaves may grow when far late
     - 1.368 to 1.660
     - 1.475 to 1.643
     - global route WNS -0.176 ns, 52.41 mW at global route, 50.34 mW at
       the tree stage
   * - 19
     - leaves grow to ``sg13g2_buf_4`` at most
     - 1.368 to 1.660
     - 1.475 to 1.682
     - 49.77 mW at the tree stage
   * - 20
     - leaves first sized to 150 ps, as in release 1.1 (120 ps before)
     - 1.365 to 1.692
     - 1.482 to 1.656
     - 49.87 mW at the tree stage; the flow of the release

Release 1.1's tree stage reads 50.39 mW and its global route 52.44 mW on
the same activity (``flow/power_estimate.tcl``), against 50.05 mW at
sign-off.

Trial 1 met a trap of the sizing. ``replace_cell`` drops the wire estimate
of the net at the cell's input, so a buffer sized after its loads saw its
net without wire and took the smallest size. The root came out as an
``sg13g2_buf_8`` with 0.26 ns of transition. Each kind of cell is now sized
from a fresh estimate, leaves first, then gate buffers, then splitters.

Trials 3 to 7 kept eight cells a path and read a mean of 1.59 to 1.62 ns.
A buffer of this kit takes about 0.13 ns at the slow corner even unloaded
(``sg13g2_buf_16`` at 0.1 ns input transition), and the loaded stages
took 0.17 to 0.27 ns. Dropping the quarter level (trial 8) took the mean
to about 1.52 ns. The root then drives eight taps over about 1,900 um of
Metal4 and Metal5 in 0.27 ns, and each tap its splitters in about 0.25 ns.

Where the tree stays late after sizing, the lateness sits above the gate
buffer, in a splitter or tap with long wires. Span limits on groups and
leaves (trials 5, 6 and 15) made many more gates and matching buffers and
more power without a tighter spread. Leaves within 150 um (trial 16) made
the fewest gates, 188 against 252. Each gate copy costs about 5 uW,
because its clock input switches every cycle.

Balancing moves gate buffers one size up or down about the mean arrival,
leaves down only unless their registers are more than 50 ps late, and
restores any smaller cell that then misses 150 ps at its loads. What stays
early gets ``sg13g2_buf_1`` trims of about 0.1 ns, at most two a group,
made directly in the database. ``insert_buffer`` stopped with EST-0104
inside an incremental route once cells had been resized (trials 4, 5 and
10).

The six SRAM clock gates hang on the root, a tap or a splitter whose
arrival lies nearest 0.5 ns plus a gate delay ahead of the memory's read
registers. ``clk_axi`` has seven ``sg13g2_buf_16`` in its delay chain, and
the last one is then sized to bring the gap nearest its target, 0.074 ns
on the placement estimate in trial 20.

Paths that borrowed skew
------------------------

Run record "Route 8 at a common clock latency" found eight endpoints under
+0.023 ns when every register sits at one latency and no clock path is
shared, behind ``u_timing_loop.loop_gate``, ``u_tcm_acs.path_gate`` and
``u_lms_error.product_gate``. No late offset was designed into the tree.
The flow's setup repair at the tree stage (0.3 ns margin), at global route
and after routing works on the new tree's own arrivals.

The slicer and ACS paths remain the worst at global route, as in route 8.
In trial 18 the worst path ran from ``u_tcm_acs.path_metric[17]`` and the
worst slicer path from ``u_tcm_slicer.a_index_q[5]`` to
``u_tcm_slicer.b_timing_b[18]``, whose capture group arrived 0.185 ns
before the launch group:

.. code-block:: text

   wns max -0.176          (trial 18, global route; route 8 read -0.199)
   u_tcm_acs -> u_tcm_acs                      -0.176         4     -0.458
   u_tcm_slicer -> u_tcm_slicer                -0.117         2     -0.200
   u_tcm_acs -> u_tcm_slicer                   -0.039         1     -0.039

Not checked
-----------

The trials were judged on the tree stage's own global routes and power
estimate. None was routed in detail before the release run, and sign-off's
skew after extraction spread route 8's arrivals by about a quarter more
than its global routes did. The 0.25 ns skew and 1.5 ns insertion are
judged on the release run below.

Release run: route 9 and revb 5
-------------------------------

``make signoff RECORD=--record`` ran at commit f0d403c from an empty build
folder on eight threads, 11:25 to 15:14, and ``make release`` after it. An
earlier run of the same command at commit d0b7703 (route 9 a, without the
repair rounds' setup margin) was ended by a machine shutdown during
revision B; its revision A record read setup +0.0107 ns, hold +0.062 ns and
48.55 mW, and its logs and databases were lost with the machine.

.. list-table:: Slow corner on sign-off's extraction unless stated
   :header-rows: 1

   * - figure
     - release 1.1 (route 8, revb 4)
     - release 1.2 (route 9, revb 5)
     - budget
   * - ``clk_core`` skew (sign-off)
     - 0.458 ns
     - 0.230 ns
     - 0.25 ns, met
   * - mean register insertion (sign-off's mean arrival), slow / typical / fast
     - 2.501 / 1.537 / 0.996 ns
     - 1.356 / 0.872 / 0.595 ns
     - 1.5 ns, met
   * - clock cells from port to register (implementation checks)
     - up to 19 branch buffers
     - 7 to 9
     - 10, met
   * - ``clk_axi`` mean insertion, gap to ``clk_core``
     - 2.505 ns
     - 1.388 ns, 0.032 ns late
     - 60 ps, met
   * - setup WNS, func
     - +0.023 ns
     - +0.0066 ns
     - +0.023 ns, **missed** (``signoff/pending``)
   * - hold WNS, fast corner, func / shift
     - +0.055 ns
     - +0.062 / +0.064 ns
     - met at 60 ps beyond the 40 ps uncertainty
   * - hold buffers
     - 313 cells, 5,104 um2 (0.60%)
     - 182 cells, 2,972 um2 (0.35%)
     - 8%
   * - power on the workload, typical corner
     - 50.05 mW
     - 48.56 mW
     - 50.05 mW, met
   * - clock / sequential / combinational / macro
     - 9.20 / 18.56 / 15.72 / 6.57 mW
     - 7.62 / 18.57 / 15.80 / 6.57 mW
     -
   * - static IR drop (worst node, rail)
     - 0.30% (3.59 mV)
     - 0.13% (VSS 1.51 mV; VDD 1.15 mV, 0.10%)
     - below 0.30%, met
   * - revision B
     - 0 cells, setup +0.022 ns, hold +0.035 ns at 60 ps
     - 0 cells, no move, setup +0.018 ns, hold +0.042 ns at 60 ps
     - 1,500 cells, 5 um, met

Power by group of route 9, from ``flow/power_split.py`` on sign-off's
``power/instances.tsv``: clock tree buffers 1,065 cells 6.51 mW (519
``sg13g2_buf_2``, 169 ``sg13g2_buf_1``, 157 ``sg13g2_buf_8``, 127
``sg13g2_buf_4``, the rest larger), trims 65 ``sg13g2_buf_1`` 0.06 mW,
``clk_axi`` chain 7 cells 0.08 mW, clock gates 190 ``sg13g2_slgcp_1``
0.96 mW, registers 18.57 mW, SRAMs 6.57 mW, other logic 15.80 mW. Route 8's
split by the same script is not in this record: its build was lost with the
machine, and only sign-off's group figures above remain from it.

The setup miss. The two worst endpoints, ``u_tcm_acs.timing_select[3]``
and ``[2]``, are launched from ``u_tcm_acs.path_metric[76]`` whose clock
arrives at 1.440 ns (late, derated) and captured at 1.270 ns (early,
derated): 0.17 ns of the period goes to skew and OCV on this path. The
repair rounds, which worked to 0.05 ns, left them at +0.007 ns and
+0.008 ns; the flow's extraction reads the same slack as sign-off. The next
worst are the slicer's ``b_timing_b[18]`` (+0.054 ns), the interpolator's
``select_tap[16]`` and ``reslice.term[41]`` (+0.06 ns). These are the paths
that route 8's late gated subtrees lent skew to (run record "Route 8 at a
common clock latency"); no late offset was designed for them, so the
lending is gone and the repairs did not make it up.

Clock pessimism of route 9, from ``flow/clock_pessimism.tcl`` (slow corner,
the 100 worst ``clk_core`` register-to-register endpoints): the OCV part of
the two clock paths is 0.135 ns on average, of which the timer gives back
0.046 ns as common-path pessimism; on the worst path 0.135 ns and
0.041 ns. Route 8's figures are not in this record for the reason above:
the rebuild of release 1.1 for them had not reached its final database when
this record was written.

Hand-off views. Release 1.2's views are written without the environment's
port driving cells, which ``write_timing_model`` counts into every arc of a
port. The slow view gives ``clk_core`` insertion 1.346 to 1.389 ns and
``clk_axi`` 1.323 to 1.342 ns (max), and clock to output 1.70 to 2.22 ns on
the data ports. The arc-by-arc comparison with release 1.1's views
(``flow/liberty_arcs.py``) needs release 1.1's views, which were lost with
the machine, and was not made.
