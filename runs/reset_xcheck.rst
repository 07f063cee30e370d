Four-state reset check in Icarus
================================

The check simulates the whole RTL in Icarus Verilog with every flop starting
at X. Both clocks run from time 0 (``clk_core`` at 7.353 ns, ``clk_axi`` at
14.706 ns rising with every second ``clk_core`` edge), ``rst_core_n`` and
``rst_axi_n`` are held low for 8 ``clk_axi`` cycles with all inputs 0 and
``rs_ready`` at 1, and the block then runs for 50 ``clk_core`` cycles. The
control outputs are sampled on every falling edge of ``clk_core`` from the
fifth cycle of reset on, and an output fails if it is X or Z in any sample.
The SRAMs use the kit's behavioural models compiled with ``FUNCTIONAL`` and
the clock gates use the kit's ``sg13g2_slgcp_1`` model.

.. code-block:: text

   tests/reset_xcheck/run.sh
   tests/reset_xcheck/run.sh +keep_reset

The script builds into ``build/xcheck/`` and returns the bench's status.

Simulator workarounds
---------------------

Icarus 13 did not accept the RTL as committed. ``farrow_interp`` passed an
unpacked array to the function ``compress``, which Icarus does not compile.
The rows are now a packed array type (``row_set_t``) in the filter
generate blocks and in ``horner_first``, ``horner_next`` and ``compress``.

.. code-block:: text

   rtl/farrow_interp.sv:139: error: Array rows needs an array index here.
   rtl/farrow_interp.sv:139: error: Unable to elaborate r-value: compress(rows, (Terms)+('sd1))

With that fixed, ``vvp`` crashed at time 0. In ``derotator``, ``lms_error``
and ``tcm_slicer`` the automatic tasks ``rotate_sum`` and ``timing_sum`` bind
an element of their own local array, or a bit of a local vector, selected by
the loop variable, to an output of ``booth_row`` or ``compress``.
A small test case confirmed that a bit-select such as
``negative_c[j]`` crashes as well as an array element such as ``rows[j]``.
The outputs now go to scalar temporaries (``row``, ``negative``,
``partial_sum``, ``partial_carry``), which are copied into the array right
after the call. Calls with a constant index or a plain output are unchanged.

None of the changes alter the function. The netlists of ``derotator``,
``lms_error`` and ``tcm_slicer`` from the synthesis script (flattened) are
identical to those of the committed files. The ``farrow_interp`` netlist
differs in text but has the same cell count, area and cell mix.

.. list-table:: Cells after synthesis, flattened
   :header-rows: 1

   * - unit
     - committed
     - changed
     - area (µm²), both
   * - farrow_interp
     - 21336
     - 21336
     - 235861.2
   * - derotator
     - 4535
     - 4535
     - 52558.2
   * - lms_error
     - 4799
     - 4799
     - 56658.9
   * - tcm_slicer
     - 11480
     - 11480
     - 152523.4

The model check (``python3 -m model.check``) reported ``PASSED (0 failing)``
and the bench group of the sign-off run passed 12 of 12 items.

Results
-------

The normal run passes for every output:

.. code-block:: text

   xcheck: eq_smp_valid  pass, known in 12 cycles of reset and 50 after release
   xcheck: s_axi_bvalid  pass, known in 12 cycles of reset and 50 after release
   xcheck: scan_out      pass, known in 12 cycles of reset and 50 after release
   xcheck: 10 passed, 0 failed

With ``+keep_reset`` the bench holds ``rst_axi_n`` high from time 0, so the
AXI flops are never reset. The run fails with exit status 1:

.. code-block:: text

   xcheck: +keep_reset, rst_axi_n held high
   xcheck: s_axi_awready pass, known in 12 cycles of reset and 50 after release
   xcheck: s_axi_bvalid  FAIL, unknown in 12 of 12 cycles of reset and 50 of 50 after release, first after clk_core edge 5 as x
   xcheck: s_axi_rvalid  FAIL, unknown in 12 of 12 cycles of reset and 50 of 50 after release, first after clk_core edge 5 as x
   xcheck: 8 passed, 2 failed

Only ``s_axi_bvalid`` and ``s_axi_rvalid`` fail in the negative run.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` become known
without a reset because their next state is gated by the valid inputs,
which the bench holds at 0.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - summary
     - exit status
   * - ``run.sh``
     - 10 passed, 0 failed
     - 0 (pass)
   * - ``run.sh +keep_reset``
     - 8 passed, 2 failed
     - 1 (fail, as intended)

Not covered
-----------

Only the control outputs are judged, not the data outputs or internal
state. The inputs stay idle, so no AXI transaction,
symbol stream or scan shift is exercised, and ``scan_en`` and ``scan_mode``
stay low. Reset is asserted once from time 0, and a reset during operation
or a reset of one domain alone is not simulated. Icarus resolves an X in an
``if`` or ``case`` condition to the else branch, which can hide an unknown
that would propagate in gates, so the check does not replace a gate-level
simulation with X. The kit models run without their timing (the compiler
reports their specify blocks as unsupported).
