Placement of the loop core
==========================

The routed databases up to route 4 had the slicer and the ACS spread over
about 900 um of the core and the derotator against the north-west edge,
while the carrier and timing loops both close through the derotator,
slicer, ACS, best-state search, loop filters and NCO. Four placements were
made from one synthesized netlist (RTL d17297e) to compare ways of keeping
that loop core compact, each with the calibrated wire RC of
``runs/correlation.rst`` and four threads. Every trial also had the two
changes below, which stay in the flow.

* The LMS rotator's second-symbol select is ``decision_valid`` two cycles
  late, as is the NCO's ``phase_valid``. Synthesis had merged the two
  registers, so the one register sat in the NCO and drove the rotator's
  multiplexers across the core (the worst path of routes 3 and 4). The
  floorplan stage splits it again: ``u_lms_error.second_delay[1]`` takes
  the 32 loads whose logic ends only in the LMS unit. No latency changes.
* The 224 registers that the memories' ``A_DOUT`` pins drive are placed
  outside each macro's halo facing their pins before global placement and
  held there through it. After legalization the furthest lies 21.1 um from
  its pin (route 4: 158 of 224 over 25 um, the furthest 430 um). The
  floorplan check now fails a placement with any over 25 um.

The loop paths' wire is the half-perimeter of every net that each of the
200 worst setup paths between loop units crosses, summed along the path, at
global placement before design repair (``flow/loop_wires.tcl``). Setup is
the slow corner with placement parasitics after ``6_detail_place``.

.. list-table::
   :header-rows: 1

   * - placement
     - loop path wire, mean / longest um
     - WNS ns
     - TNS ns
     - largest legalization move um
   * - route 4 (density 0.62, platform RC)
     - 5,275 / 6,070
     - -0.344 (platform RC)
     - -6.34
     -
   * - A: density 0.62
     - 4,808 / 6,355
     - -0.565
     - -5.09
     - 108.3
   * - B: density 0.72
     - 4,468 / 5,693
     - -0.155
     - -3.31
     - 91.6
   * - C: density 0.80
     - 4,289 / 5,609
     - -0.194
     - -4.77
     - 98.5
   * - D: density 0.72, loop core fenced
     - 4,161 / 5,713
     - -13.642
     - -630.2
     - 524.6

Trial D labelled the loop core by query: every register of the seven units
by name, and each unnamed cell of the flat netlist by the side that most of
its neighbours on nets of up to 24 pins belong to (ten passes settled
34,323 cells, 461,386 um2). An exclusive region for global placement only,
at 0.75 density, ran from the decoder memories' west edge halfway to the
core's east edge below them and west past the eq_sym_ and eq_err_ pins. It
gave the shortest loop paths, but it pushed the interpolator into a strip
along the west and south edges and crowded the traceback and reslice logic
against their memories: 19.7% of the placer's routing tiles overflowed,
legalization moved cells up to 525 um, and the interpolator, reslice and
traceback paths failed by 3.7 to 7.6 ns. The fence was not kept.

A density of 0.72 packs each unit around its pins and memories and leaves
free space elsewhere. It shortened the loop paths by 15% against route 4
and took placement to -0.155 ns, so the flow now uses it. Global routing
of trial B (the clock tree stage of route 4) had no overflow, with Metal2 at
58.3% and Metal3 at 56.6%, and read -0.610 ns, 25 of the failing endpoints
inside the slicer, where the capture clock arrived 0.48 ns before the
launch clock. The clock tree is the next cause there.

Density 0.80 shortened the loop paths a little more but placed worse than
0.72; it was not taken further.

The flow of commit 7aed2b2 (the new clock tree and global-route repair) was
also taken from route 6's power grid to global route with density 0.62
(trial G, four threads). It read -0.445 ns and -2.77 ns there, against
route 6's -0.518 ns and -5.38 ns at 0.72 on eight threads. Both miss on the
same slicer paths from ``qam_k``, so the density is not their cause; 0.72
was kept.
