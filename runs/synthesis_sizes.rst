Synthesis sizes against INTERP_TAPS
===================================

``make synth-sizes`` synthesizes the full RTL three times with the hierarchy
kept, at ``INTERP_TAPS`` of 4, 6 and 8 (set on the top through ``read_slang
-G``, the slang counterpart of ``chparam``), and writes the cells of each
module into ``runs/synthesis_sizes.csv``. Mapping is the flow's own: the slow
corner Liberty, ABC's delay-oriented script (the ORFS ``abc_area.script``)
against the 7.353 ns period, flip-flops named after their outputs. Buffers
are left out of every count and listed on their own row, and the six SRAMs
are counted apart.

.. list-table:: Cells without buffers
   :header-rows: 1

   * - INTERP_TAPS
     - 4
     - 6
     - 8
   * - ``farrow_interp``
     - 17,142
     - 20,121
     - 22,829
   * - ``tcm_acs``
     - 12,884
     - 12,849
     - 12,868
   * - ``tcm_slicer``
     - 11,066
     - 10,910
     - 10,910
   * - ``lms_error``
     - 4,690
     - 4,690
     - 4,690
   * - ``derotator``
     - 4,330
     - 4,330
     - 4,330
   * - all other modules
     - 10,267
     - 10,275
     - 10,221
   * - total
     - 60,379
     - 63,175
     - 65,848

The flat synthesis of the flow at the RTL's default of 6 taps gives 56,841
cells without buffers (59,703 buffers, which the floorplan stage removes),
10% under the hierarchical figure, because the flat run optimizes across the
module boundaries.

Every setting lies far above the plan's 32,000 cells. The interpolator grows
by about 1,420 cells a tap, against the planned 1,100. The other units do not
depend on the setting, and the largest of them exceed their planned counts by
a factor of 1.4 (derotator) to 4.9 (ACS). The setting nearest the plan is 4
taps.

Scan adds 14.5 um2 to each flop (``sg13g2_dfrbpq_1`` at 48.99 um2 becomes
``sg13g2_sdfrbpq_1`` at 63.50 um2), 65,000 um2 for the 4,478 flops of the flat
run, and the floorplan sizes the core with it. Not checked here: the timing
of a smaller interpolator.
