Route 8 at a common clock latency
=================================

Release 1.2 replaces the ``clk_core`` tree of route 8 (mean insertion
2.50 ns, skew 0.458 ns at the slow corner) with a balanced tree of about
1.4 ns. Some of route 8's endpoints could hold their slack only because
their capture clock arrives late, and a balanced tree would take that
back. To find them before the tree is built, route 8's final database was
timed with every ``clk_core`` and ``clk_axi`` register at one ideal latency
of 1.5 ns, the insertion budget of the new tree. The run used release 1.1's
build from commit b210158, its slow extraction, the functional constraints
and the slow Liberty of the cells and SRAMs, on four threads in 42 s:

.. code-block:: text

   CORNER=slow FLOW_BUILD=<release 1.1 build>/sulawesi_ctr OUTPUT=build/common_latency/common_latency.txt \
     openroad -threads 4 -exit flow/common_latency.tcl

Clock model
-----------

``flow/common_latency.tcl`` reads ``func.sdc`` while the clocks are still
ideal and then sets the latencies below. OpenSTA carries a latency set on a
clock gate's input on to every register behind the gate, so the gated clock
outputs are set back to 1.5 ns. The script checks the launch and capture
latency of the worst path to every endpoint against this table and stops
on any other value. With the line for the gate outputs left out, it stopped
on 12,734 path ends.

.. list-table:: ideal latencies, ns
   :header-rows: 1

   * - clock pins
     - latency
     - reason
   * - registers of both clocks
     - 1.5
     - the common latency
   * - SRAM ``A_CLK``
     - 1.0
     - about 0.5 ns ahead of the read-data registers, as the tree hangs them
   * - register clock gates (``*_gate.gate``), ``CLK``
     - 1.0
     - gate (0.15 to 0.22 ns in route 8), its buffer and one local level
   * - SRAM clock gates (``*.gate.gate``), ``CLK``
     - 0.85
     - one gate delay ahead of the SRAM

The clock transition at every ideal clock pin is 0.110 ns, the mean of
route 8's 4,511 register clock pins at the slow corner, since the new tree
keeps release 1.1's leaf sizing. With ideal clocks the 5% derates act on the
data paths only, and no common path is credited. The clock-path OCV of a
1.5 ns tree is therefore added as setup uncertainty: 0.150 ns when the two
clock paths share nothing (1.5 ns at 1.05 against 1.5 ns at 0.95) and
0.075 ns when they share half. The same extra was added to the hold
uncertainty. Both are added to sign-off's 0.220 ns and 0.040 ns, and to the
0.320 ns and 0.140 ns between the two clocks.

Port budgets
------------

With ideal clocks ``at_mean_arrival`` returns ``-clock clk_core`` without a
reference pin. OpenSTA then adds the 1.5 ns to the external launch as well
as to the capture, so each input and output delay still counts from the
register clock edge, as it counts from the mean register arrival after the
tree. No port budget changes. The port paths differ from route 8 only by
each register's offset from the mean, the clock-path derates and the clock
transition.

.. code-block:: text

   port paths at sign-off's uncertainty: setup from inputs, to outputs; hold from inputs, to outputs
   ideal         0.826   2.328   0.523   0.490   port delays against: {-clock clk_core} {-clock clk_axi}
   propagated    0.516   2.137   0.277   0.500   port delays against: {-clock clk_core -reference_pin {u_tcm_slicer.phase_term0[73]$_DFF_PN0_/CLK}} ...

Results
-------

.. list-table:: slow corner, functional mode, ns
   :header-rows: 1

   * - figure
     - route 8, propagated
     - common 1.5 ns, +0.150
     - common 1.5 ns, +0.075
   * - setup WNS
     - +0.023
     - -0.042
     - +0.033
   * - setup TNS
     - 0.000
     - -0.112
     - 0.000
   * - endpoints below +0.023 / below 0
     - 0 / 0
     - 8 / 4
     - 0 / 0
   * - hold WNS (informative)
     - +0.140
     - +0.058
     - +0.133
   * - worst clock gate enable / SRAM input / SRAM read data
     -
     - 0.676 / 2.437 / 1.583
     -

The eight endpoints below +0.023 ns at 0.150 ns fall into three gated
groups. The table lists every group with an endpoint under 0.1 ns. The tree
column is route 8's slack at the group's worst endpoint. Launch is the worst setup
slack of the paths that the group's registers launch, and hold the worst
hold slack of the paths that they capture, both at 0.150 ns.

.. code-block:: text

   capture group                                      <0.1 <0.023     <0   worst    tree  launch    hold
   u_carrier_loop.loop_gate.gate                         5      0      0   0.077   0.073   0.615   0.393
   u_carrier_nco.table_gate.gate                         2      0      0   0.085   0.085   0.282   0.376
   u_farrow_interp.pipeline_gate.gate                    8      0      0   0.046   0.108   0.046   0.366
   u_lms_error.product_gate.gate                         2      1      1  -0.010   0.023   0.857   0.367
   u_tcm_acs.path_gate.gate                             13      2      2  -0.036   0.039   0.160   0.372
   u_tcm_acs.term_gate.gate                              3      0      0   0.086   0.105   3.985   0.368
   u_tcm_slicer.b_gate.gate                              1      0      0   0.097   0.050   0.331   0.370
   u_timing_loop.loop_gate.gate                         14      5      1  -0.042   0.131   0.312   0.412

The ten worst endpoints at 0.150 ns, against route 8 at the same endpoint
and on the same path, with route 8's late launch and early capture clock:

.. list-table:: ns
   :header-rows: 1

   * - endpoint
     - startpoint
     - common
     - route 8
     - route 8 path
     - launch / capture clock
   * - ``u_timing_loop.timing_freq[7]``
     - ``u_tcm_acs.timing_error[17]``
     - -0.042
     - 0.131
     - 0.131
     - 2.521 / 2.486
   * - ``u_tcm_acs.path_metric[31]``
     - ``u_tcm_slicer.branch_metric[25]``
     - -0.036
     - 0.039
     - 0.125
     - 2.541 / 2.438
   * - ``u_tcm_acs.path_metric[62]``
     - ``u_tcm_slicer.branch_metric[86]``
     - -0.024
     - 0.026
     - 0.026
     - 2.590 / 2.423
   * - ``u_lms_error.partial_sum_q[13]``
     - ``u_carrier_nco.error_sin[3]``
     - -0.010
     - 0.023
     - 0.112
     - 2.555 / 2.422
   * - ``u_timing_loop.timing_freq[6]``
     - ``u_tcm_acs.timing_error[17]``
     - 0.004
     - 0.126
     - 0.126
     - 2.521 / 2.450
   * - ``u_timing_loop.timing_freq[5]``
     - ``u_tcm_acs.timing_error[17]``
     - 0.008
     - 0.120
     - 0.120
     - 2.521 / 2.444
   * - ``u_timing_loop.timing_freq[2]``
     - ``u_tcm_acs.timing_error[17]``
     - 0.010
     - 0.184
     - 0.184
     - 2.521 / 2.486
   * - ``u_timing_loop.timing_freq[10]``
     - ``u_tcm_acs.timing_error[17]``
     - 0.014
     - 0.159
     - 0.159
     - 2.521 / 2.466
   * - ``u_timing_loop.timing_freq[9]``
     - ``u_tcm_acs.timing_error[17]``
     - 0.027
     - 0.172
     - 0.172
     - 2.521 / 2.467
   * - ``u_timing_loop.timing_freq[4]``
     - ``u_tcm_acs.timing_error[17]``
     - 0.028
     - 0.141
     - 0.141
     - 2.521 / 2.444

Register names are given without their ``$_DFF_*`` suffix and pin.

Cause
-----

In route 8 each of these paths sees a clock term (early capture arrival
less late launch arrival, plus the reconvergence credit) between -0.092 and
+0.010 ns. At the common latency the term is -0.150 ns with nothing shared
and -0.075 ns with half shared. The difference is the skew that route 8
lends them: their capture clocks arrive late by about as much as the
derates on the unshared part of the 2.5 ns tree take away. The report's
propagated path of the worst endpoint shows it:

.. code-block:: text

   Startpoint: u_tcm_acs.timing_error[17]$_DFF_PN0_
   Endpoint: u_timing_loop.timing_freq[7]$_SDFF_PP0_
      0.010    2.521 ^ u_tcm_acs.timing_error[17]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      0.003    9.839 ^ u_timing_loop.timing_freq[7]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.045    9.663   clock reconvergence pessimism
               0.131   slack (MET)

.. list-table:: clock term of the four negative endpoints, ns
   :header-rows: 1

   * - endpoint
     - route 8 (capture - launch + credit)
     - common, +0.150
   * - ``timing_freq[7]``
     - 2.486 - 2.521 + 0.045 = +0.010
     - -0.150
   * - ``path_metric[31]``
     - 2.438 - 2.541 + 0.075 = -0.028
     - -0.150
   * - ``path_metric[62]``
     - 2.423 - 2.590 + 0.075 = -0.092
     - -0.150
   * - ``partial_sum_q[13]``
     - 2.422 - 2.555 + 0.098 = -0.035
     - -0.150

With half of the new tree shared no endpoint falls below +0.023 ns, and the
worst is +0.033 ns. The slicer's distance registers behind
``u_tcm_slicer.b_gate.gate`` no longer borrow from their capture clock. The
table-based square of route 7 shortened that path, and their worst endpoint
rises from +0.050 ns in route 8 to +0.097 ns at the common latency.

Repair
------

Unless the new tree gives these pairs a common path of at least half their
insertion, the three groups need either a repair at placement or a stated
late offset of their subtree. Both fit within the 0.25 ns skew budget.

.. list-table:: at 0.150 ns, ns
   :header-rows: 1

   * - subtree
     - endpoints below +0.023
     - short of +0.023
     - launch slack after a 0.07 ns offset
   * - ``u_timing_loop.loop_gate.gate``
     - 5 (``timing_freq[2,5,6,7,10]``)
     - 0.065
     - 0.242
   * - ``u_tcm_acs.path_gate.gate``
     - 2 (``path_metric[31,62]``)
     - 0.059
     - 0.090
   * - ``u_lms_error.product_gate.gate``
     - 1 (``partial_sum_q[13]``)
     - 0.033
     - 0.787

The worst paths of all five ``timing_freq`` endpoints start at one
register, ``u_tcm_acs.timing_error[17]``, so one repair of its output at
placement covers the timing loop group. The ``path_metric`` registers feed each other
through the add-compare-select, and an offset of their whole subtree leaves
those paths unchanged, so the launch slack above is a lower bound. A
0.07 ns offset costs the same on hold of the paths that each group
captures, which keep 0.37 to 0.41 ns at the slow corner with the extra
uncertainty.

Not checked
-----------

The fast corner, shift mode and revision B's 60 ps hold were not run. The
new tree's own skew (up to 0.25 ns, about 0.15 ns expected) is not in this
model, and any capture register that arrives early loses that much more.
The parasitics are route 8's, with its clock wiring. The OCV is charged as
a flat uncertainty on every path, including paths whose registers share a
leaf. The clock gate latencies are estimates, but the gate enables keep
0.676 ns at 0.150 ns, so they do not bind. The chip-level shift of the port
timing by the shorter insertion is outside this run.
