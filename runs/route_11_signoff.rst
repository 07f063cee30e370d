Route 11 and revb 7: release 1.4
================================

Release 1.4 lays out the RTL of commit 72c8a5f again with a mended tree
stage. Route 10 (release 1.3) measured 0.261 ns of ``clk_core`` skew at the
slow corner against the specification's 0.25 ns.

The implementation checks now judge the skew. On route 10's final database
they fail:

.. code-block:: text

   pass clk_core insertion: mean 1.357 ns over 4466 register clock pins at the slow corner, limit 1.5 ns
   FAIL clk_core skew: 0.261 ns at the slow corner (1.273 to 1.534 ns), limit 0.25 ns; at least 7 clock cells to a register clock pin

Cause
-----

Every ``clk_core`` register's arrival was read at the slow corner on route
10's tree stage database (placement estimate) and on its final database
(extracted). The final arrivals are 0.072 ns earlier on average, with a
standard deviation of 0.031 ns. The spread of that change does not follow the
span of a leaf or of a gate buffer's net (correlation -0.03 and -0.04). One
group stands out. Its registers arrive 0.132 ns later than estimated, where
every other group arrives at most 0.025 ns later:

.. list-table:: ``u_tcm_acs.lms_error0_q[11]``, late arrival at the slow corner, ns
   :header-rows: 1

   * - pin
     - tree stage, placement estimate
     - final, extracted
   * - ``clksplit_863/X``
     - 0.944
     - 0.856
   * - ``decision_gate.gate_copy_784/GCLK``
     - 1.127
     - 1.121
   * - ``clkgatebuf_783/X``
     - 1.289 (transition 0.072)
     - 1.329 (transition 0.156)
   * - ``clkleaf_778/A``
     - 1.295 (transition 0.073)
     - 1.378 (transition 0.180)
   * - register clock pin
     - 1.472
     - 1.611

The gate copy groups twelve registers, six above and six below the SRAM
``traceback.survivor[0]`` (x 654.6 to 1,071.2 um, y 800.2 to 919.0 um). The
gate and its buffer were placed at the group's centre, on the SRAM, and
legalized above it at (918.7, 933.7) um. The buffer's net to its six leaves
spans a box of 270 um and was routed over 807.5 um on the clock layers,
since the SRAM blocks Metal1 to Metal4. Its three leaves below the SRAM then
see 0.18 ns of input transition, and ``clkleaf_778`` (``sg13g2_buf_2`` on
two registers 97 um apart) arrives last. In route 10, six gate buffers and
five splitters drove loads on the far side of an SRAM. The tree stage's
clustering cut registers by count and span only, so any netlist that puts
one gate's registers on both sides of an SRAM can bring the miss back.

Mend
----

``cut_at_memories`` in ``flow/clock_tree.tcl`` splits a set of pins that
lies on both sides of an SRAM, within its width or height, at the SRAM's
middle. ``group_parts`` applies it before a gate's registers are cut into
groups, and ``split_to_size`` before leaves and splitters are formed, so
every group, leaf and splitter now lies on one side of every SRAM. No size,
span or balancing setting changed.

Skew trial 1 ran the mended stage on route 10's placement through the final
database (``build/trial1``). Its tree stage lines:

.. code-block:: text

   clock tree: 1166 cells, 88 gate groups
   clk_core registers at slow on global routes, late: 1.475 to 1.670 ns, mean 1.534, target 1.520, 84 trim buffers

Route 10 read 1,192 cells and 1.478 to 1.669 ns there. A driver whose
straight path to one of its loads crosses an SRAM's width or height was
counted on both tree stage databases: six gate buffers and five splitters
in route 10, one gate buffer and no splitter in the trial. That one,
``clkgatebuf_380``, drives a leaf just above the top-left corner of
``traceback.survivor[0]`` and has a free path round it. The skew after
detailed routing was 0.175 ns, and on the final database the
implementation checks read:

.. code-block:: text

   pass clk_core insertion: mean 1.356 ns over 4466 register clock pins at the slow corner, limit 1.5 ns
   pass clk_core clock cells: up to 9 buffers, inverters and clock gates from the port to a register clock pin, limit 10
   pass clk_core skew: 0.172 ns at the slow corner (1.285 to 1.457 ns), limit 0.25 ns; at least 7 clock cells to a register clock pin

With ``flow/check_implementation_bad.json`` the same database fails the
skew, with every other judged check:

.. code-block:: text

   FAIL clk_core skew: 0.328 ns at the slow corner (2.416 to 2.744 ns), limit 0.25 ns; at least 19 clock cells to a register clock pin

Release run
-----------

``make signoff RECORD=--record`` ran at commit ccd96a9 from an empty build
folder on eight threads, from 13:20 to 15:13. Every stage from synthesis on
was built again. The synthesis netlist and every tree stage line equal skew
trial 1's, and so does the final DEF. Both sign-off runs end in SIGNOFF
PASS, and the project's own checks pass. ``make release`` on that build
(15:16 to 15:29) then gave SIGNOFF PASS for revision A (30 checks) and
revision B (31 checks).

.. code-block:: text

   SIGNOFF PASS sulawesi_ctr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sulawesi_ctr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   pass clk_core skew: 0.172 ns at the slow corner (1.285 to 1.457 ns), limit 0.25 ns; at least 7 clock cells to a register clock pin
   pass cells added and resized: 0 added, 0 resized, 0 in all, limit 1500; 0 removed

.. list-table:: Figures at the slow corner unless stated
   :header-rows: 1

   * - figure
     - route 10 (release 1.3)
     - route 11 (release 1.4)
   * - ``clk_core`` skew, sign-off
     - 0.261 ns
     - 0.172 ns
   * - mean insertion, clock cells from port to register
     - 1.357 ns, 7 to 10
     - 1.356 ns, 7 to 9
   * - clock tree cells, gates, trims
     - 1,085, 200, 82
     - 1,063, 196, 84
   * - global route WNS (flow's estimate)
     - -0.145 ns
     - -0.147 ns
   * - setup WNS, sign-off
     - +0.061 ns
     - +0.057 ns
   * - hold, fast corner
     - +0.061 ns
     - +0.059 ns
   * - clock-pin transition, typical corner
     - 111.6 ps
     - 106.8 ps
   * - power on the workload, typical corner
     - 48.98 mW
     - 48.64 mW
   * - clock / sequential / combinational / macro
     - 7.80 / 18.80 / 15.81 / 6.57 mW
     - 7.50 / 18.79 / 15.77 / 6.57 mW
   * - hold buffers
     - 184 cells, 0.36%
     - 176 cells, 0.34%
   * - static IR drop
     - 0.11%
     - 0.10% (VSS 1.18 mV)
   * - revision B
     - 0 cells; +0.061 ns, +0.041 ns at 60 ps
     - 0 cells; +0.058 ns, +0.039 ns at 60 ps

The pin order is unchanged. The mean register arrivals at the ports move
by at most 5 ps (``clk_axi`` at the slow corner), as the integration notes
list.

Not checked
-----------

The hand-off Liberty was not compared arc by arc with release 1.3's. No
layout other than skew trial 1 and route 11 was run with the mended stage,
so how much margin to 0.25 ns it keeps on other netlists is not measured.
The per-register arrivals of the Cause section, the net lengths and the
counts of drivers with loads across an SRAM were read in short OpenROAD
sessions on the tree stage, detailed-route and final databases. Those
scripts are not part of the repository, so these figures are not remade by
any make target.
