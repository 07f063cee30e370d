Synthesis: ABC delay target
===========================

This run tests the synthesis lever of the plan (section Release 1.1: power
recovery): one delay target that ABC acts on, judged on the unplaced netlist
at the floorplan stage, after ABC's buffers have been removed. The trial
changed only ``flow/synth.tcl``. Its synthesis, link and floorplan were
built with ``FLOW_THREADS=4 make -f flow/flow.mk build/sulawesi_ctr/2_floorplan.odb``
from a copy of the checkout into a build folder of their own. The baseline
is a rebuild of release 1.0 whose synthesis, link and floorplan content
stamps match the current sources. The trial's ``synth.tcl`` is not
committed.

Cause of the 854 ns estimate
----------------------------

ABC's ``stime -c`` after ``map`` reads the kit's wire-load model, picked by
the mapped area (465,691 um2, model "100k": 0.9 fF/um, 49 um for one load
and 40 um for each load beyond 20). On the current RTL it reports 846,940 ps
(854,316 ps on route 7's RTL). ``stime -p`` shows where the time goes:

.. code-block:: text

   WireLoad = "100k"  Gates =  51646 ( 12.7 %)   Cap =104.2 ff (  0.0 %)   Area =   465691.12 (100.0 %)   Delay =846940.00 ps  (  0.2 %)
   Path  0 --    1657 : 0  581 pi              A =   0.00  Df =24685.0-3679.1 ps  S =35355.0 ps  Cin =  0.0 ff  Cout =22734.1 ff  Cmax =   0.0 ff  G =    0
   Path  1 --    7690 : 1  618 sg13g2_inv_1    A =   5.44  Df =760348.9-169311.8 ps  S =105567.2 ps  Cin =  2.7 ff  Cout =24245.1 ff  Cmax = 300.0 ff  G =895066

The start is ``regs.flush``, whose output (a primary input for ABC, driven
by ``sg13g2_buf_4``) has 581 loads, and its inverter has 618. The wire-load
model gives each net over 22 pF. ``buffer`` leaves primary inputs alone
unless given ``-p``, and with wire loads it gives up ("Buffering could not be
completed because the gain value (300) is too low"). After buffering, ABC
still reads 25,323 ps, because the model puts about 45 fF of wire on a net
with a single load. ``upsize`` and ``dnsize`` then see one path far beyond any
target and size every other gate down.

The ``-D 7353`` of the flow's ``abc`` call never reaches ABC. Yosys puts a
target only into its own scripts, and the sourced ``abc_area.script`` names
none. A target given to ``map`` is in the mapper's own scale, which is not
picoseconds: ``map -B 0.9 -D 5000`` and ``-D 10000`` print "Cannot meet the
target required times" and return the default mapping, while ``-D 20000``
changes it. Of the five targets in the record "Route 7: the release run",
the three given to ``abc`` therefore never reached ABC, and the two written
into an ABC script sat below both the mapper's scale and the wire-load
figure.

Change
------

ABC times without wire loads, buffers flop outputs as well to the fanout
limit of 8 from the constraints, and sizes against a target. The target is
the period less the setup uncertainty (220 ps), the scan flop's
clock-to-output and setup on release 1.0's worst placed path (337 and
514 ps), divided by 1.1 for wires, which is 5,700 ps. On the 200 worst
``clk_core`` paths of release 1.0's detailed placement, the placement
estimate of the wires added 4% to the mean arrival (5.476 to 5.707 ns) and
18% on the worst one. ``flow/synth.tcl`` writes this script next to the
netlist and passes it to ``abc``:

.. code-block:: text

   strash
   dch
   map -B 0.9
   topo
   buffer -p -N 8
   stime
   upsize -D 5700
   dnsize -D 5700
   stime

ABC's report of the trial synthesis:

.. code-block:: text

   ABC: WireLoad = "none"  Gates =  54145 ( 16.8 %)   Cap =  6.5 ff (  2.9 %)   Area =   502097.06 ( 95.3 %)   Delay =  4446.92 ps  (  1.4 %)
   ABC: Current delay (4446.92 ps) does not exceed the target delay (5700.00 ps). Upsizing is not performed.
   ABC: WireLoad = "none"  Gates =  54145 ( 16.8 %)   Cap =  6.4 ff (  2.5 %)   Area =   482378.16 ( 93.9 %)   Delay =  4726.06 ps  (  0.4 %)

ABC now times the design at 4.73 ns and works against the target, but the
target does not bind. ``dnsize`` reaches the smallest size of every gate
before the delay reaches 5,700 ps. Runs of ABC alone on the same input show
this. With ``-D 100000`` the result has the same area and delay as with
``-D 5700``, and a target binds only under 4.73 ns (``-D 4500`` ends at
4,464 ps and 482,401.75 um2, 24 um2 more). ``map`` is unchanged, so the
trial netlist has the same gates as the baseline, function by function, and
differs only in drive strength. The baseline has 1,361 gates above the
smallest size and the trial none.

Results
-------

Setup at the slow corner is from ``flow/setup.tcl`` with ``load_stage
2_floorplan``, ideal clocks and no parasitics. Cells and area leave out
buffers, tie cells and the SRAMs.

.. list-table:: Floorplan database, ABC buffers removed
   :header-rows: 1

   * - figure
     - baseline
     - trial
   * - ABC buffers removed at the floorplan
     - 59,064
     - 2,610
   * - cells
     - 56,244
     - 56,244
   * - standard-cell area, um2
     - 692,803
     - 688,017
   * - area with scan flops (floorplan report), utilization
     - 766,773 um2, 55.1%
     - 761,986 um2, 54.8%
   * - WNS, ns (recovery on the reset tree)
     - -103.212
     - -103.212
   * - worst ``clk_core`` slack, ns
     - -29.036
     - -28.629
   * - TNS, ns
     - -444,840
     - -444,544
   * - endpoints under 0 (recovery, data)
     - 5,195 (4,181, 1,014)
     - 5,195 (4,181, 1,014)

In both netlists the worst ``clk_core`` path runs from ``regs.flush``
through its inverter to ``u_timing_loop.timing_step[14]``, unbuffered once
ABC's buffers are gone (trial shown):

.. code-block:: text

   581    1.696   10.535    7.951    7.951 ^ regs.flush$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
   618    1.758   10.203   24.181   32.131 v _054000_/Y (sg13g2_inv_1)
    12    0.037    2.243    2.632   34.763 ^ _079277_/Y (sg13g2_nand2_1)
   ...
                                   35.546   data arrival time

With ABC's buffers still in place (the linked synthesis database, same
setup), the trial's worst ``clk_core`` slack is +1.410 ns with no failing
data endpoint, against -3.710 ns and 965 for the baseline. That difference
lies in the buffers that the floorplan removes, and it therefore does not
reach placement.

Verdict
-------

The trial shows no gain worth a global-route power and timing run. The
mapping is unchanged, the standard-cell area falls by 0.7% (4,786 um2), and
the unplaced timing has the same worst path and the same failing endpoint
count, because it is set by unbuffered nets that placement buffers in both
cases. Placement's setup repair can be expected to size some of the
critical gates up again. In the plan's split of release 1.0's power, logic,
data buffers, inverters and clock gates take 8.35 mW of internal power
together, and a share in proportion to this area change would be under
0.1 mW. Nothing is counted from this lever, and the flow's synthesis stays
as it is.

Not run
-------

No scan insertion, placement, clock tree, global route or power estimate
was run on the trial netlist. No equivalence check was run either, since the
trial changes gate sizes only. A binding target (under 4.73 ns) was tried in
ABC alone and not through the flow.
