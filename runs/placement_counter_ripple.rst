Trial placement: FRAME_COUNT as a ripple chain
==============================================

A trial run took a change to ``carrier_loop`` (one-hot shift selects and a
kept prefix adder in the integrator) and to ``lms_error`` (a select register
split from its flushed twin) through the flow, in a copy of the tree at 3
threads. The two paths it aimed at improved, from -0.351 to +1.149 ns
(``carrier_step``) and from -0.274 to +0.25 ns (NCO phasor into the LMS
rotator), but the run as a whole read worse:

.. code-block:: text

   wns max -0.939
   tns max -2.718

   regs -> regs                                -0.939         4     -2.586
   u_tcm_slicer -> u_tcm_slicer                -0.089         1     -0.089
   u_lms_error -> u_lms_error                  -0.031         1     -0.031

The worst path runs from ``regs.frame_count[1]`` to ``regs.frame_count[31]``
through 31 nand2 and inv16 pairs, a ripple carry, with 7.70 ns of arrival.
In placement 5 the same counter met timing. The RTL of ``ctr_regs`` did not
change between the runs. ABC maps with the ORFS area script, whose ``map``
has no delay target, and area recovery is judged against the design's
overall critical delay, which ABC's wire-load estimate puts far above the
clock period. Logic that is not critical in ABC's estimate can therefore come
out as its smallest form, and an edit elsewhere moves which logic that is.

The change was not kept, so the committed RTL is that of placement 5, and the
figures in the README come from that run and its repeat on the same commit.
The synthesis script's delay target is an open item: with it fixed, the
carrier-loop change can be tried again.
