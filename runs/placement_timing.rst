Placed timing by unit
=====================

The full design was taken through detailed placement with ``make place``:
flat synthesis at ``INTERP_TAPS`` = 4 (56,841 cells without buffers, 4,478
flops), a core of 1,657.44 x 1,111.32 um at 56.0% standard-cell utilization
with scan flops, 8 chains stitched (7 of 627 or 628 flops on ``clk_core``, 1
of 88 on ``clk_axi``), then port buffers, ``repair_design``, setup repair with
the rebuffer chains taken out (93 removed), and legalization. The standard
cells then cover 815,598 um2, 59.4% of the free core area. Timing is the
functional mode at the slow corner (1.08 V, 125 C) with placement parasitics,
ideal clocks, 5% derates, 0.22 ns setup uncertainty and the scan flops and
clock gates in place. Two runs from one netlist gave bit-identical databases
at every stage.

.. code-block:: text

   wns max -0.351
   tns max -1.521

The target at placement is a WNS of -0.37 ns at worst, which this placement
meets with 19 ps to spare; 12 endpoints fail. Earlier revisions of the RTL had
placed at -3.159 ns (TNS -499.8 ns), -1.343 ns (-58.9 ns) and -0.736 ns
(-14.4 ns).

Global routing of the same database (Metal2 to Metal5, adjustments 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above) found no overflow, in the memory
channels or elsewhere. Metal2 and Metal3 were 61% and 57% used, Metal4 and
Metal5 15% and 13%. With global-route parasitics and no further repair the WNS
read -0.884 ns and the TNS -106.9 ns. No placement blockage was needed at the
channel mouths.

.. list-table:: Failing endpoints by the units at both ends of their worst path
   :header-rows: 1

   * - from
     - to
     - worst ns
     - endpoints
     - TNS ns
     - cells on the worst path
   * - ``u_carrier_loop``
     - ``u_carrier_loop``
     - -0.351
     - 6
     - -1.116
     - 45
   * - ``u_carrier_nco``
     - ``u_lms_error``
     - -0.274
     - 2
     - -0.285
     - 32
   * - ``u_tcm_slicer``
     - ``u_tcm_slicer``
     - -0.053
     - 2
     - -0.094
     - 32
   * - ``u_tcm_acs``
     - ``u_tcm_acs``
     - -0.014
     - 2
     - -0.026
     - 28

The worst path of each pair, as the report names them
(``build/sulawesi_ctr/reports/6_detail_place.timing.txt`` holds each in full):

- ``u_carrier_loop.proportional_shift[0]`` to ``carrier_step[19]``: the
  variable shift of the phase error by the proportional gain, the rounding
  add and the saturation in one cycle, 7.1 ns of arrival.
- ``u_carrier_nco.phase_valid`` to ``u_lms_error.partial_sum_q[12]``: from
  the NCO's valid register across the unit boundary and through the error
  rotator's multiply into its carry-save sum, 7.0 ns.
- ``u_tcm_slicer.qam_k[1]`` to ``b_distance[31]``: the slicer's copy of the
  constellation size into the squared distance, 6.7 ns.
- ``u_tcm_acs.path_metric[31]`` to ``timing_select[1]``: the best-state
  search, 6.8 ns.

Not run at this stage: hold, which waits for the clock tree; shift-mode
setup; parasitics beyond the placement estimate and one global route.
