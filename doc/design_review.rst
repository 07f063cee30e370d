Sulawesi-CTR design review
==========================

The plan is the specification with its floorplan and clocking. Before design
work began, it was reviewed against the requirements by reviewers who had no
part in writing it and were given only those two documents. They worked
concrete cases through the plan step by step, recomputed its budgets and
reported only faults that a failing case could show. The plan was then
corrected. The table gives each finding with the fix now in the design, or
the reason for keeping the plan, and the test or run that covers it. A later
change to the architecture is reviewed in the same way and added here.

Findings 11 to 14 come from a second reading of the plan against the
requirements, with nothing run, and each was then tested on the design.
Findings 15 to 19 come from the review of the power recovery of release 1.1
against its budgets, and findings 20 to 23 from the review of the clock
distribution of release 1.2 against its budgets and at mode changes. The
data path rates, the SRAM accesses per cycle, the frame fill and drain times,
the port budgets, the pin counts and a rough static IR estimate were worked
through as well and held.

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 35 24

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - A slip toggle set in the AXI domain and followed in the core domain.
       After one slip both halves are 1. ``rst_axi_n`` alone clears the AXI
       half, the core sees a difference and slips again, and every byte at
       ``rs_`` is wrong from then on. ``rst_core_n`` alone issues the same
       false command in the first cycle after release.
     - serious
     - Each accepted write is a strobe one ``clk_axi`` cycle long, and the
       core acts on its rising edge only. A reset never cuts a strobe short
       (finding 12), so ``rst_axi_n`` alone issues no command of its own.
     - ``test=commands`` (slip, clear and restart in traffic, then
       ``rst_axi_n`` alone and ``rst_core_n`` alone, with every byte at
       ``rs_`` and the counters checked)
   * - 2
     - ``rst_core_n`` is captured at a core edge between two AXI edges and
       clears the register file at once. The readies are ``clk_axi``
       registers and fall only at the next AXI edge, so a write accepted there
       is lost with an OKAY response. Driving the readies from the core reset
       register instead misses the 7.4 ns output budget by 0.047 ns.
     - serious
     - The core reset register drops the readies at the next AXI edge, and
       the core clears come from a delayed copy (five core cycles since
       finding 12), so an accepted write lands first. On release the clears
       end before the readies rise. Every ``s_axi_`` output is a ``clk_axi``
       register.
     - ``test=core_reset`` (reset on an AXI-aligned core edge and on one
       between, with AW, W and AR valid held high, and a write in the first
       cycle after release read back)
   * - 3
     - Six 118.78 um SRAMs in one east column, with channels shared by two
       pin edges (up to 692 pins in the deinterleaver channel), need about
       990 um of a 1,020 um core with 80 um channels, and 1,113 to 1,213 um
       with the channel width that the kit's recorded results need.
     - serious
     - The SRAMs are split into two groups. The four decoder memories form
       two facing pairs in the north-east and the deinterleaver pair is in
       the south-east. Channels are about 100 um wide, and the core height
       is set by the groups where 3:2 gives less.
     - Global route of the placed full design with the interface registers
       placed, without overflow in the channels or at their mouths (run
       records, placement runs 2 to 4). ``flow/check_floorplan.py`` holds
       macro orientation, keep-outs and channel widths in CI.
   * - 4
     - At 60 ps and 0.7 ns, the SRAM input hold paths (about 400 pins with
       two delay cells each), more than 600 scan links across clock leaves
       and the nets repaired only to 1.0 ns can each need several hundred
       cells, together more than the 1,500 that revision B allows.
     - serious
     - SRAM clocks about 0.5 ns ahead of their interface registers, scan
       order by clock leaf after the tree is built, and revision A repaired
       with hold and slew margins. Endpoints under 20 ps of hold slack and
       nets above 0.7 ns are counted together at each run.
     - ``make implementation-checks`` counts both at both corners on every
       final database (50 together on route 3). ``make eco-trial`` tried the
       repairs on route 3. It added or resized 38 cells with 1.10%
       hold-buffer area, but left 41 pins over 0.7 ns and some resized cells
       without a legal place within 5 um (run records, revision B trial).
   * - 5
     - Without a full-adder cell, the derotator's four 16 x 12 products alone
       need about 2,700 cells against 2,000 planned, the LMS rotator's 2,400
       against 1,300 and the slicer about 5,700 against 4,700.
     - serious
     - Estimates redone from each unit's arithmetic (34,600 cells at 6 taps,
       32,400 at 4). One slicer pipeline and one LMS rotator serve both
       symbols of a pair. ``INTERP_TAPS`` and the outline follow the first
       synthesis.
     - First synthesis, cells per module at 4, 6 and 8 taps
       (``runs/synthesis_sizes.rst``). The units came out well above even the
       redone estimates (56,841 flat cells at 4 taps, specification, section
       Planned size). The size check of sign-off runs with the first whole
       sign-off run.
   * - 6
     - A utilization of 56% with cells over the core less the macros reads
       about 65% in OpenROAD and sign-off, which count the macros.
     - serious as raised, plan kept
     - No change. The requirement calls 56% the high end and expects it to
       fight setup, which only the standard-cell measure gives. Counting the
       macros would leave a standard-cell density near 47%. The specification
       now states the formula.
     - The floorplan check computes the standard-cell utilization of the
       placed database in CI. The ``utilisation_pct`` of sign-off is recorded
       beside it from the first whole sign-off run.
   * - 7
     - Symbols enter on even cycles only. A phasor updated at cycle 15 acts
       first on the symbol of cycle 16, which is the limit, and any added
       stage moves it to 18.
     - minor
     - The NCO add of the proportional term is merged into the loop filter
       cycle, so the phasor lands at cycle 14 of at most 16.
     - ``test=latency`` (a phase step on the first symbol of a pair,
       measured at ``eq_err_`` against the frozen figure)
   * - 8
     - On the chip ``clk_axi`` comes from a divider, 0.11 to 0.41 ns behind
       ``clk_core``. A core-to-AXI path with 40 ps of hold margin inside the
       block fails hold at the fast corner, unseen by block sign-off.
     - minor
     - The integration notes require the chip to deliver ``clk_axi`` within
       100 ps of ``clk_core`` at the ports. The constraints add the 100 ps to
       the clock uncertainty between ``clk_core`` and ``clk_axi``.
     - The window is in the SDC, and ``signoff run --early`` accepts it in
       both modes. Sign-off timing at both corners comes with the first
       routed database.
   * - 9
     - A constellation size written in traffic reaches the slicer and the
       re-slicer on the same edge, with about 96 steps between them, so those
       steps are demapped at the wrong size and byte alignment is lost.
     - minor
     - The size reaches the datapath only through RESTART or RESYNC, which
       flush the decoder, and the NCO setting only through RESTART. Gains
       apply without a command since finding 13.
     - ``test=sizes`` (a size change through restart in traffic, with every
       byte checked after realignment)
   * - 10
     - The port table gave ``rst_axi_n`` the AXI budget of 7.4 ns and the text
       gave it 2.9 ns.
     - minor
     - ``rst_axi_n`` takes the AXI budget, and the locked limits name it with
       ``s_axi_*``.
     - SDC check of ``signoff run --early`` in CI
   * - 11
     - A master that keeps ``s_axi_awvalid``, ``s_axi_wvalid`` and
       ``s_axi_bready`` high presents a new write in the cycle after each
       handshake. Two adjacent one-cycle strobes would give the core one
       rising edge, and the second write would get OKAY without acting.
     - serious as raised, design kept
     - No change. After a handshake at edge A the strobe and then the
       response hold the readies low at A+1 and A+2, so the next handshake is
       at A+3 and the strobe is low for two ``clk_axi`` cycles between
       writes. The interface specification now states the spacing.
     - ``test=axi_back_to_back`` (that master, with every write read back
       and two SLIP_BYTE commands back to back counted twice in
       COMMAND_COUNT)
   * - 12
     - Only recovery and removal of an asynchronous clear are timed.
       ``rst_axi_n`` cleared every ``s_axi_`` output and the write strobe,
       address, data and byte enables through their clear pins, and the core
       clears changed the register file at edge E+4, the edge at which the
       AXI side samples it for a read accepted at the last edge. Those
       changes reached a port or the other clock domain on untimed paths.
     - serious
     - No port output register and no register read by the other domain has
       an asynchronous clear. The ``s_axi_`` outputs are reset through their
       D inputs from the ``rst_axi_n`` port and its register, the write
       strobe from the register, and the write's address, data and byte
       enables have no reset. ``eq_smp_valid``, ``eq_err_valid``,
       ``rs_valid`` and ``rs_sof`` are reset through D one edge after the
       core reset is sampled, and the other port data has no reset. The core
       clears, and the synchronous reset of all that the register port
       reads, act at E+5, after the last read in flight has taken its data.
       A write whose handshake completes at the first edge that samples
       ``rst_axi_n`` low keeps its whole strobe and lands.
     - ``test=reset_edges`` (each reset alone in traffic with ``rs_valid``
       high and ``rs_ready`` low and high, and with a strobe starting at the
       edge that samples the reset, against the edges of the interface
       specification). The asynchronous-clear structure check
       (``flow/check_clear_paths.py``) on the synthesized netlist or a
       database, which fails on the RTL before the change.
   * - 13
     - Gains, size and CARRIER_FREQ_INIT reached the datapath only through
       the restart command, which flushes the loops. Acquiring with wide
       gains and then narrowing them, the usual gear shift, lost the acquired
       phase, frequency and :math:`\mu`, and so did a size change.
     - serious
     - CARRIER_GAIN and TIMING_GAIN reach the loop filters without a command
       (interface specification, section Loop gains). A pair whose second
       symbol is sampled at edge A+3 or later, for a handshake at edge A,
       makes its update with the new shifts, and every earlier pair uses the
       old ones. The command RESYNC (COMMAND bit 5) loads QAM_K and flushes
       only the derotator, the decoder and the frame being filled, keeping
       the interpolator, both loop integrators, :math:`\mu` and the NCO.
       The NCO phase and :math:`\mu` advance by the frequency terms for
       every symbol sampled, including those that RESYNC or SLIP_PAIR
       discards, so the symbols after either meet the phase that the
       running loop would have given them, less the proportional terms of
       the discarded steps. Each error on ``eq_err_`` is
       rotated back by the phasor that derotated its symbol, which a queue
       keeps while a first symbol waits for its partner. CARRIER_FREQ_INIT
       still needs RESTART.
     - ``test=gear_shift`` (both gains narrowed by register writes in
       traffic with every byte and the CARRIER_FREQ and TIMING_FREQ readings
       checked, a RESYNC from 16-QAM to 256-QAM with every byte of the new
       stream checked, and a RESYNC from 16-QAM to 4096-QAM under a carrier
       offset of 0.001 turn per symbol with every byte checked from the
       second frame of the new stream). ``test=commands`` (a SLIP_PAIR under
       a carrier offset, with the first symbol's ``eq_err_`` checked against
       the phasor that derotated it)
   * - 14
     - The restart command emptied both deinterleaver banks. A byte offered
       with ``rs_valid`` high and ``rs_ready`` low was withdrawn while the RS
       decoder was not in reset, and the decoder was left with part of a
       codeword.
     - serious
     - RESTART and RESYNC discard only the frame being filled and the data
       upstream of it. A frame already complete drains whole under
       valid/ready. It counts in FRAME_COUNT but does not set LOCKED_FRAMES.
       Only ``rst_core_n`` abandons a frame being drained.
     - ``test=restart_drain`` (RESTART and RESYNC while a frame drains with
       a byte held by ``rs_ready`` low, with the whole frame and the later
       frames of the new stream checked)
   * - 15
     - The power goal was not tied to where the power goes. Of the 9.2 mW
       between 61.2 and 52 mW, the SRAMs, the trim buffers and the
       ``clk_axi`` delay chain cannot move without RTL or skew, and the
       levers left about 8 mW unexplained.
     - serious
     - The power of release 1.0 is split by group from sign-off's
       per-instance report, and each lever has a budget. The split showed
       every clock tree buffer at ``sg13g2_buf_16``, so the tree is sized
       first. Gathering the deinterleaver's byte writes is kept as an RTL
       change for use only if the flow levers fall short.
     - budget against measured table in the run record "Power recovery";
       sign-off's ``power_mw`` goal on both configurations
   * - 16
     - Downsizing to zero setup slack spends revision B's ECO budget,
       because the ECO repairs setup to 20 ps and resizes every endpoint
       left between 0 and 20 ps.
     - serious
     - Downsizing after routing keeps a setup margin of 20 ps at the slow
       corner and is followed by the hold (60 ps) and transition (0.65 ns)
       repairs. The implementation checks count endpoints under 20 ps of
       setup slack beside the other revision B counts.
     - ``make implementation-checks`` on route 8; ``make eco-trial`` and
       revision B's ``eco_cells`` goal on revb 4
   * - 17
     - Leaves sized up to the 150 ps clock-pin limit are strengthened again
       by the repair after routing, which acts above 180 ps at the slow
       corner (about 142 ps at the typical one), after the skew was set.
     - serious
     - Leaves are sized to 150 ps at the slow corner on the placement
       estimate, below 180 ps by more than the estimate-to-extraction error
       measured on route 7, and the repair after routing uses the same
       180 ps figure from the same settings file.
     - count of clock drivers changed after routing in route 8's record;
       sign-off's clock-pin transition
   * - 18
     - A tree without trim buffers is not shown to meet the skew target.
       Every recorded tree missed 0.25 ns even with trims.
     - moderate
     - The trim step stays, with ``sg13g2_buf_1`` in place of
       ``sg13g2_buf_2`` at the same delay, and skew is measured at global
       route before any change to it.
     - skew at global route and at sign-off in the run record
       "Power recovery"
   * - 19
     - The synthesis lever cannot work as written, because scan enable is
       connected after synthesis and the floorplan stage removes ABC's
       buffers, and doing the tree before the netlist forces rebuilds.
     - moderate
     - The netlist is settled first by one synthesis trial, judged on the
       unplaced netlist after the floorplan stage. The trial did not bind
       its target and is not kept, so the tree and sizing were iterated on
       release 1.0's placement.
     - run record "Synthesis: ABC delay target"
   * - 20
     - A clock gate cannot take the place of a buffer level. An
       ``sg13g2_slgcp_1`` has the output stage of an ``sg13g2_buf_1`` and
       takes about 0.36 ns on eight leaves, so gated and ungated groups would
       sit 0.18 to 0.30 ns apart, and trimming the ungated ones breaks the
       10-cell limit.
     - serious
     - Every gate drives one buffer beside it, and an ungated group gets a
       matching ``sg13g2_buf_2`` in the gate's place and the same buffer
       after it, so every path passes seven cells before trims.
     - clock cells and insertion of every register path in the
       implementation checks; sign-off's skew; run record "Clock
       distribution of release 1.2"
   * - 21
     - A gate hung on a distribution wire breaks the 0.7 ns clock-net rule.
       A distribution net of about 100 fF gives an ``sg13g2_slgcp_1`` 0.61 to
       0.72 ns of transition and 0.55 to 0.63 ns of delay, and revision B
       cannot change the tree.
     - serious
     - No gate drives more than its own buffer. A gate whose registers span
       regions is copied once for each group with the same enable nets, and
       sign-off's equivalence takes the copies as enables.
     - sign-off's transition check of revision B (0.7 ns) on the clock
       nets; equivalence on the tree stage database and in the release run
   * - 22
     - A balanced tree takes back skew that the slicer's paths borrow. In
       route 8 the deep gated subtrees captured up to 0.3 ns after the
       trimmed early groups, and the same paths failed at -0.43 ns in route 6
       with an early capture clock.
     - serious
     - Route 8 was timed with every register at one latency before the
       tree was built. With no common clock path credited 8 endpoints fell
       under +0.023 ns (worst -0.042 ns), behind three gates outside the
       slicer, and none with half the path shared. No late offset was
       designed. The setup repairs at the tree stage, at global route and
       after routing work on the new tree's arrivals.
     - run record "Route 8 at a common clock latency"; setup WNS of the
       release run against +0.023 ns
   * - 23
     - The shorter insertion moves the ports at the chip by about 1 ns. On a
       chip clock balanced to release 1.1, release 1.2 captures every input
       about 1 ns earlier and changes every output earlier, which the
       block's own sign-off cannot see.
     - serious
     - The integration notes state the insertion of both clocks at both
       corners for each release, and release 1.2 replaces release 1.1 only
       with the chip's clock balance redone. No port budget changes.
     - the hand-off Liberty's clock-to-port arcs of both releases in the run
       record "Clock distribution of release 1.2"
