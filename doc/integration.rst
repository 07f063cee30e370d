Sulawesi-CTR integration notes
==============================

``sulawesi_ctr`` is delivered to the modem chip as one hard block in IHP
SG13G2, with a power grid on Metal5 and TopMetal1 and signals on Metal1
to Metal5. It sits between the ADC, the linear equalizer, the RS decoder and
the chip's register bus. The ports and registers are specified in the
interface specification. These notes state what the block assumes of the chip
around it. Figures that have not been measured on a routed block yet are the
plan's, and are marked as such.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - clock
     - side
     - period
     - requirement on the chip
   * - ``clk_core``
     - west
     - 7.353 ns
     - 136 MHz, twice the transmit symbol rate by the radio's clock plan
   * - ``clk_axi``
     - south
     - 14.706 ns
     - 68 MHz from the same source as ``clk_core``, rising edges on every
       second rising edge of ``clk_core``, within 100 ps of ``clk_core`` at
       the block's ports

The two clocks are synchronous and the block has no synchronizer between them.
Paths between the domains are timed inside the block in one ``clk_core``
period, and their setup and hold are checked with ``clk_axi`` anywhere from
100 ps early to 100 ps late against ``clk_core`` (100 ps of clock uncertainty
between the two clocks in the constraints). A chip clock plan that derives
``clk_axi`` from a divider must balance the divider's delay so that the ports
see this window. A larger skew is not covered by the block's sign-off, and it
fails hold on the paths from ``clk_core`` to ``clk_axi`` first.

Resets
------

Each reset is active low and synchronous to its own clock, and each has a
port budget like a data input. Either can be asserted alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - clock
     - effect when asserted alone
   * - ``rst_axi_n``
     - ``clk_axi``
     - Abandons the AXI transaction in progress without a response and holds
       every ``s_axi_`` output low. The datapath keeps running and the
       register contents are kept. A write already accepted still lands.
   * - ``rst_core_n``
     - ``clk_core``
     - Resets the datapath, loops, decoder, deinterleaver, register file and
       counters. ``eq_smp_valid``, ``eq_err_valid`` and ``rs_valid`` are low
       while it is held. The AXI port stops accepting transfers and still
       gives a response already owed.

The edges at which the AXI port stops and starts again after ``rst_core_n``
are given in the interface specification, section Resets. An access issued
during a core reset waits for the readies and completes after the reset ends.
The configuration registers return to their
reset values after a core reset.

Ports
-----

All ports are registered inside the block. The budgets below are the external
delays in the block's constraints, and the chip's paths to and from the block
must fit in them at the slow corner. The inputs are assumed to be driven by
``sg13g2_buf_4`` cells and the outputs to drive 20 fF each. A weaker driver or a larger
load takes time from the budget of the path outside the block.

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 46

   * - interface
     - side
     - budget
     - ports
   * - ADC
     - west
     - 2.9 ns of 7.353 ns
     - ``adc_i``, ``adc_q``, ``rst_core_n``
   * - equalizer
     - north
     - 3.3 ns of 7.353 ns
     - ``eq_smp_``, ``eq_sym_``, ``eq_err_``
   * - RS decoder
     - east
     - 3.7 ns of 7.353 ns
     - ``rs_data``, ``rs_sof``, ``rs_valid``, ``rs_ready``
   * - AXI4-Lite
     - south
     - 7.4 ns of 14.706 ns
     - ``s_axi_``, ``rst_axi_n``
   * - scan, in shift
     - south
     - 20 ns of 40 ns
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

``clk_core`` enters on the west edge and ``clk_axi`` on the south edge. On the
north edge the ``eq_smp_`` pins lie furthest west, and the ``eq_sym_`` and
``eq_err_`` pins east of them. The exact pin positions are in the LEF view.

Equalizer
---------

The block sends one interpolated sample every two cycles on ``eq_smp_`` and
expects the equalized symbols back on ``eq_sym_``, one every two cycles and
not in two consecutive cycles. It returns the LMS error of each symbol on
``eq_err_`` at a fixed latency, rotated back by the phasor that derotated
that symbol, also when a gap in ``eq_sym_valid`` or a slip delays its
partner. The scales of all three ports and the latencies are given in the
interface specification, sections Sample and symbol scales and Data path
timing.

The equalizer is expected to return a symbol 16 cycles after the sample at its
centre leaves on ``eq_smp_``. These 16 cycles are part of the timing loop but
lie outside the block, and the block's part of the loop is at most 15
cycles. The testbench models the equalizer as a 16-cycle return path. A longer
return path adds delay to the timing loop and may need smaller timing loop
gains (larger shifts in TIMING_GAIN). The latencies in the interface
specification are measured at the ports by the testbench (run
``test=latency``), and they are frozen at RTL freeze. The equalizer must also
be flushed when the block is restarted or reset, because the block takes the
first symbol it receives after that as symbol 0. RESYNC does not need this,
because the interpolator and the loops run on and pair 0 begins at a stated
edge. The equalizer must return symbols
at the constellation scale of the interface specification, because the slicer
has no gain control.

RS decoder
----------

The RS port is an 8-bit valid/ready interface. A byte moves in a cycle in
which ``rs_valid`` and ``rs_ready`` are both high, and ``rs_sof`` marks the
first byte of each frame. The decoder may hold ``rs_ready`` low for part of
every frame, up to the figure given in the interface specification, section
Deinterleaver and RS port. If it holds it longer, frames are dropped whole and
counted in OVERFLOW_COUNT.

Supplies and IR drop
--------------------

The block's supply pins are its TopMetal1 stripes for ``VDD`` and ``VSS``,
which run north to south. TopMetal2 carries nothing of the block and is left
to the chip, which connects its TopMetal2 straps to the TopMetal1 stripes with
vias at their crossings. The SRAM array supply (``VDDARRAY!``) is joined to
``VDD`` inside the block.

The block's static IR drop is checked at 3% of the supply on each rail, fed at
the crossings of its TopMetal1 stripes with chip TopMetal2 straps assumed to
run east to west at a 100 um pitch. The chip's drop down to those straps
adds to the block's, so the chip's budget must leave room for it. A coarser
strap pitch raises the block's drop. On revision A (run route 8) the static drop
is 0.30% (3.59 mV) at 50.05 mW of the 4096-QAM workload, fed at 242 such
points on each rail.

Scan
----

The block is full scan with 8 chains. Chains 0 to 6 are on ``clk_core`` and
chain 7 on ``clk_axi``. Chain :math:`n` runs from ``scan_in[n]`` to
``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - note
   * - functional
     - 0
     - 0
     - both must be tied or driven low in operation
   * - scan shift
     - 1
     - 1
     - both clocks at 40 ns, internal resets inactive, SRAM enables off

The chain lengths and order are those of the delivered netlist, since the
chains are reordered after the clock tree is built. The SRAMs are not in the
chains. Their BIST pins are tied off inside the block.

Pin order
---------

The pins lie on all four edges, grouped by interface as in the section
Ports. Their order and positions are listed in ``runs/pin_order.csv``, which
``make runs/pin_order.csv`` generates from the final database
(``flow/pin_order.py``). The order is fixed at RTL freeze and is the same in
both revisions.

Loop latencies
--------------

The latencies below are measured at the ports by the testbench (run
``test=latency``) on the RTL and on both netlists. They are fixed at RTL
freeze, and revision B does not change them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - path
     - latency
     - limit
   * - LMS error, ``eq_sym_`` to ``eq_err_``
     - 13 cycles, both symbols
     - fixed and stated
   * - carrier loop inside the block
     - 14 cycles
     - at most 16
   * - timing loop inside the block
     - 12 cycles
     - at most 15, with a 16-cycle equalizer outside it

Hand-off views
--------------

``make handoff`` builds the views of revision A from its routed database
into ``build/sulawesi_ctr/handoff/``, and ``make handoff-revb`` those of
revision B into ``build/sulawesi_ctr_revb/handoff/``. None of them is kept in
the repository. Each Liberty view is written in a session with only its
corner loaded, so that the fast view carries the fast clock-to-output
delays.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - file
     - content
   * - GDS
     - ``sulawesi_ctr.gds``
     - layout with the SRAMs and standard cells merged
   * - LEF
     - ``sulawesi_ctr.lef``
     - outline, pins and obstructions for the chip's floorplan and router
   * - Liberty
     - ``sulawesi_ctr_slow.lib``, ``sulawesi_ctr_fast.lib``
     - timing model of the routed block at the slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C) corners
   * - netlist
     - ``sulawesi_ctr.v``
     - final netlist with scan chains and clock tree
   * - SPEF
     - ``sulawesi_ctr_slow.spef``, ``sulawesi_ctr_fast.spef``
     - parasitics of the routed block, at 1.12 and 0.88 of the nominal
       capacitance
   * - SDC
     - ``sulawesi_ctr_func.sdc``, ``sulawesi_ctr_shift.sdc``
     - the block's constraints in the functional and scan shift modes,
       resolved on the routed block

Each SDC file is written by ``write_sdc`` (``flow/handoff_sdc.tcl``) in a
session that reads the routed database, its SPEF at both corners and the
mode's sign-off constraints, and for revision B also the hold uncertainty and
maximum transition of section Revisions. A file reads no other file and needs
no sign-off tool. It states the clocks, clock uncertainties, derates, case
analysis, transition and fanout limits, driving cells, port loads and port
delays of its mode. Times are in ns and loads in pF.

The port delays count from the clock's arrival at one register, which each
delay names by ``-reference_pin``. That register is the one whose arrival lies
nearest the mean arrival of its clock's registers at both corners. The
budgets of section Ports therefore hold against the block's mean register
arrival and not against the clock port. The clocks are propagated, and the
files are meant to be read with the hand-off netlist and its SPEF.

The block is timed and signed off with the standard-cell Liberty of the IHP
platform in the OpenROAD flow scripts. The PDK's own Liberty is a later
revision with other delay tables and pin capacitances for some cells, and a
session that reads it gives a different slack.

Revisions
---------

Revision B is revision A after a timing ECO for 60 ps of hold uncertainty
and 0.7 ns of maximum transition. It keeps the outline, pins, pin order,
SRAMs, flip-flops and clock tree of revision A, so it replaces revision A
without a change to the chip's floorplan. The ECO only adds buffers and
resizes cells, and it moves no cell by more than 5 um. The chip's own paths
to the block must meet the same 60 ps of hold uncertainty when revision B
is used, and the uncertainty between ``clk_core`` and ``clk_axi`` rises by
the same 20 ps (0.16 ns for hold).

Revision A is built with revision B's margins: hold is repaired 60 ps beyond
its 40 ps uncertainty, transitions to 0.65 ns, and the downsizing after
routing stops 20 ps short of zero setup slack. The ECO therefore has little
left to change on a current revision A database (1 cell on route 7, none on
routes 8 to 11, and on route 13 the buffer described below). Its runs on databases built before those margins show that it
repairs what it must: 99 cells on route 4 (run revb 1) and 13 on route 6
(run revb 2).

.. list-table:: What was checked on each revision
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - revision A (run route 13)
     - revision B (run revb 9)
   * - setup, slow / typical / fast
     - met, +0.060 / +1.973 / +2.523 ns
     - met, WNS +0.060 ns (func)
   * - hold, every corner
     - met with 40 ps of uncertainty, worst +0.063 ns
     - met with 60 ps, worst +0.043 ns (fast)
   * - transition, capacitance, fanout
     - met (1.0 ns)
     - met at every corner (0.7 ns)
   * - clock-pin transition at the typical corner
     - met, worst 107.0 ps against 150 ps
     - met, clock tree frozen
   * - DRC, LVS, antennas, IR drop, power
     - clean, 0.09%, 48.72 mW
     - clean, 48.72 mW
   * - equivalence and gate-level simulation
     - pass
     - pass, against the frozen RTL
   * - scan shift, four-state reset check
     - pass
     - not run again, flops and chains frozen
   * - antennas in the GDS, the memories' own gates included
     - met, no memory gate over 200
     - met, no memory gate over 200
   * - ECO size and displacement
     - not applicable
     - 1 cell added (a buffer), none resized, largest move 0 um

Both revisions are signed off: revision A by run route 13 and revision B by
run revb 9, each with SIGNOFF PASS in the release run of release 1.5. The
README lists what stays open.

Every SRAM input, and every input that an SRAM output drives, has an
``sg13g2_antennanp`` diode of its own beside it: 1,468 diodes, which count
as capacitance and not as fanout. OpenROAD counts them as fanout, so its
``report_check_types`` on the hand-off database lists two nets at 9 against
8 that sign-off passes: ``clkgatebuf_254``'s clock net and the net of
deinterleave bank 1's ``A_BM[56]`` to ``A_BM[59]``. Release 1.4's GDS
breaks the technology LEF's antenna ratio on the net to
``reslice.symbol_store.memory/A_ADDR[5]`` (243 on Metal4 against 200); use
release 1.5 in its place.

Clock insertion at the ports
----------------------------

Sign-off's mean register clock arrival, measured from each clock port
(release 1.1: route 8; release 1.2: route 9; release 1.3: route 10;
release 1.4: route 11; release 1.5: route 13):

.. list-table:: ns, slow / typical / fast corner
   :header-rows: 1

   * - clock
     - release 1.1
     - release 1.2
     - release 1.3
     - release 1.4
     - release 1.5
   * - ``clk_core``
     - 2.501 / 1.537 / 0.996
     - 1.356 / 0.872 / 0.595
     - 1.357 / 0.873 / 0.596
     - 1.356 / 0.871 / 0.595
     - 1.355 / 0.871 / 0.595
   * - ``clk_axi``
     - 2.505 / 1.585 / 1.092
     - 1.388 / 0.878 / 0.600
     - 1.387 / 0.878 / 0.602
     - 1.392 / 0.881 / 0.604
     - 1.383 / 0.876 / 0.601

Release 1.2 captures inputs about 1.1 ns earlier at the slow corner (0.4 ns
at the fast corner) and drives outputs correspondingly earlier, against a
chip clock balanced to release 1.1. Release 1.2 replaces release 1.1 only
with the chip's clock balance redone to the 1.2 hand-off views. No port
budget of the block changes. The 1.2 views are also written without the
environment's port driving cells, which the 1.1 views counted into every arc
of a port. An arc-by-arc comparison of the two releases' Liberty views was
not made, since release 1.1's views were not at hand when this was written.

Release 1.3 moves the mean arrivals by at most 2 ps, so it replaces release
1.2 on the same chip clock balance. Its pin order is unchanged. Its SDC
files differ in form: one resolved file a mode replaces the sign-off
constraints (section Hand-off views).

Release 1.4 has the RTL, outline, pins and pin order of release 1.3 and a
new layout. Against release 1.3 its mean ``clk_core`` arrival moves by
-1 / -2 / -1 ps and its mean ``clk_axi`` arrival by +5 / +3 / +2 ps at the
slow, typical and fast corner, so it replaces release 1.3 on the same chip
clock balance. Its SDC files have the same form, and each names the
reference register nearest the new mean arrival.

Release 1.5 has the RTL, outline, pins, pin order and clock tree of release
1.4 and a new layout with the memory diodes. Against release 1.4 its mean
``clk_core`` arrival moves by -1 / 0 / 0 ps and its mean ``clk_axi`` arrival
by -9 / -5 / -3 ps at the slow, typical and fast corner, so it replaces
release 1.4 on the same chip clock balance. Its SDC files have the same
form.
