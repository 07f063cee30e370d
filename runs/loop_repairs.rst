Loop frequency terms and the error phasor of release 1.3
========================================================

Release 1.2 added the carrier NCO's frequency term and the timing loop's
frequency term only with each pair's loop update
(:math:`\theta \leftarrow \theta + 2I + P`,
:math:`\mu \leftarrow \mu + \operatorname{sat}_{17}(2I_t + P_t)`). A step that
makes no update therefore lost its frequency terms: the two or three steps
that RESYNC discards, the symbol that SLIP_PAIR discards, and any gap in
``eq_sym_valid``. After a RESYNC from 16-QAM to 4096-QAM under a carrier
offset of 0.001 turn per symbol, pair 0 started about 6 x CARRIER_FREQ
(0.006 turn) behind, twice the 4096-QAM pull-in, and the new stream was not
decoded. The error rotator took its phasor from the derotator's copy through
a fixed ten-cycle delay, so the first symbol of a pair whose partner came
late had its error rotated back by whatever phasor reached the derotator in
between.

Tests on the release 1.2 RTL
----------------------------

Two groups were added to the testbench and run on the RTL of commit a5f12ec
with the testbench's reference still at the release 1.2 rules, so that only
the new checks could fail.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run, group
     - first lines on the release 1.2 RTL
   * - ``test=gear_shift``, RESYNC to 4096-QAM under a carrier offset
     - ``ERROR at clk_core edge 44224: workload_4096: frame 1 byte 0 (codeword 0 byte 0) is 9d, expected 83``
   * - ``test=commands``, pair slip and gap with the carrier turning
     - ``ERROR at clk_core edge 40104: eq_err_ is (-800, -782), the datapath arithmetic gives (-839, -740)``
       and ``ERROR at clk_core edge 40230: eq_err_ is (-819, 212), the datapath arithmetic gives (-806, 257)``,
       2 of 175 ``eq_err_`` values

The testbench stops at the first wrong byte. A copy of it that counted every
byte (not committed) found 0, 1,883, 1,885 and 1,313 of 2,040 bytes wrong in
frames 0 to 3 of the new stream. With ideal symbols, frame 4 of that copy was
right again, so on the testbench the loops do recover after four frames.

The fix
-------

Both frequency terms are now added at the edge after every symbol sampled on
``eq_sym_`` (accepted, discarded by SLIP_PAIR or dropped by a flush), with the
integrator that the symbol's cycle 0 holds, and the proportional terms with
each update. The carrier and timing loop latencies are unchanged (14 and 12
cycles). A five-entry queue in ``carrier_nco`` holds the derotator's phasor of
every accepted symbol, written in the symbol's cycle 0 and read into the
error rotator's copy one cycle before the pair's decision (first symbol) and
two cycles later (second symbol). A flush of the decoder drops the entries of
undecided pairs. The reference model and the testbench's reference follow the
same rules, and ``python3 -m model.check`` passes. On the new RTL every run of
the testbench passes, both new groups included.

Size
----

The first version of the queue had two three-entry queues (first and second
symbols) written through a select per entry. Its netlist stopped the
floorplan stage, which requires the cells to fit 56% of the frozen core:

::

   Error: floorplan.tcl, 87 the netlist needs 1863012 um2 of core, more than the frozen outline

The single five-entry queue with one clock gate per entry, as the rest of the
design gates its register groups, gave 771,381 um2 and then, with the entries
written as registers of their own generate blocks (which also removed a
Verilator MULTIDRIVEN warning), 766,130 um2. ABC's delay-driven sizing moves
the figure by several thousand um2 from one netlist to the next, since its
critical path runs through unbuffered high-fanout nets.

.. list-table::
   :header-rows: 1

   * - netlist
     - standard cells with scan flops at the floorplan
     - utilization
   * - release 1.2 (a5f12ec)
     - 766,773 um2
     - 55.1%
   * - two three-entry queues
     - about 781,150 um2
     - about 56.1% (stopped)
   * - five-entry queue
     - 771,381 um2
     - 55.4%
   * - five-entry queue, committed (72c8a5f)
     - 766,130 um2
     - 55.1%

Mutants
-------

With the new rules a symbol's frequency term and a pair's proportional term
meet in one edge only around a gap, so the saturated timing steps of
``test=latency`` no longer reached the limited step from window 0, and
mutant 92 of the draw (``moved < 0`` in the logic of
``u_timing_loop.move_high``, which Yosys mutates to a compare against -1)
survived. The group now has a one-cycle gap before symbol 55 and requires a
limited step from window 0, and the mutant is caught. Mutant 33
(``u_derotator.sampled`` never reset) survives. Its only effect is one extra
add of CARRIER_FREQ and TIMING_FREQ at the first edge after a core reset, and
both integrators are zero then, so the add changes nothing that reaches a
port. That argument was not checked by a proof.

Not checked
-----------

The testbench applies a gain write from the pair whose first symbol is
sampled at A+1 or later, and the interface specification gives the pair
whose second symbol is sampled at A+3 or later. The two agree for a partner
on time, and no test writes a gain while a partner is late.
