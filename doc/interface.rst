Sulawesi-CTR interface
======================

``sulawesi_ctr`` is seen by its neighbours through the ports and registers
below. The meaning of the data follows from the modulation, code and framing
given in the specification, sections 4D trellis code, Bit mapping and
Framing. Cycle numbers count ``clk_core`` rising edges.

Ports
-----

Each input is registered at its first use and each output is driven by a
register. The exception is ``scan_out``, which comes from the last flip-flop
of a scan chain.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 136 MHz core clock, twice the symbol rate
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk_core``
   * - ``adc_i``, ``adc_q``
     - in
     - 12
     - ADC samples, two's complement, one pair every cycle, two per symbol
   * - ``eq_smp_valid``
     - out
     - 1
     - interpolated sample to the equalizer, high in alternate cycles
   * - ``eq_smp_i``, ``eq_smp_q``
     - out
     - 14
     - interpolated sample, two's complement, 4 LSB per ADC LSB, saturated
   * - ``eq_sym_valid``
     - in
     - 1
     - equalized symbol from the equalizer, not high in two consecutive cycles
   * - ``eq_sym_i``, ``eq_sym_q``
     - in
     - 16
     - equalized symbol, two's complement, at the constellation scale below
   * - ``eq_err_valid``
     - out
     - 1
     - LMS error of one symbol
   * - ``eq_err_i``, ``eq_err_q``
     - out
     - 14
     - LMS error, two's complement, in ``eq_sym_`` LSBs, saturated
   * - ``rs_data``
     - out
     - 8
     - deinterleaved byte to the RS decoder
   * - ``rs_sof``
     - out
     - 1
     - high with the first byte of a frame (codeword 0, byte 0)
   * - ``rs_valid``
     - out
     - 1
     - ``rs_data`` and ``rs_sof`` are valid
   * - ``rs_ready``
     - in
     - 1
     - the RS decoder accepts the byte. A byte moves when both are high.
   * - ``clk_axi``
     - in
     - 1
     - 68 MHz register clock, rising edges on every second ``clk_core`` rising edge
   * - ``rst_axi_n``
     - in
     - 1
     - register port reset, active low, synchronous to ``clk_axi``
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - scan mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs (chains 0 to 6 on ``clk_core``, chain 7 on ``clk_axi``)
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, tied low in the RTL and connected by scan insertion

Sample and symbol scales
------------------------

``eq_smp_`` carries the interpolated ADC signal times 4. The equalizer is
expected to return ``eq_sym_`` with its gain set to place the constellation
at its nominal scale. For a square constellation of :math:`M^2` points,
:math:`M = 2^k`, :math:`k = 1 \ldots 6`, the coordinate of column
:math:`i = 0 \ldots M-1` is

.. math::

   x_i = (2i - M + 1)\,\Delta_k, \qquad \Delta_k = 2^{14-k}

in ``eq_sym_`` LSBs. The rows use the same values, and the outermost points
of each size lie just inside :math:`\pm 2^{14}`. Rows and columns are
numbered from the most negative coordinate.

For each symbol, ``eq_err_`` gives the difference between the derotated
symbol and its tentative decision, rotated back by the carrier phasor that
derotated that symbol, also when the symbol waits for a late partner. It is
given in ``eq_sym_`` LSBs and saturated to 14 bits, and it is the error for
the LMS update of the equalizer.

Data path timing
----------------

The interpolator emits one sample every two cycles without a gap, and
``eq_smp_valid`` is high in alternate cycles from the first sample after a
restart. The equalizer returns each sample as a symbol on ``eq_sym_``, one
symbol every two cycles. The block takes the first symbol after a restart or
a resync as the first symbol of a 4D pair and the next one as the second
(section Start of reception).

The latencies below are fixed and are measured at the ports. Cycle 0 is the
cycle after the edge at which ``eq_sym_valid`` is sampled high, in which the
symbol is in the ``eq_sym_`` input register.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - path
     - cycles
     - limit
   * - ``eq_sym_`` input register to the error on ``eq_err_`` (both symbols)
     - 13
     - fixed, frozen at RTL freeze
   * - first symbol of a pair to the first symbol derotated with the phase it caused
     - 14
     - at most 16
   * - first symbol of a pair to the interpolator's updated fractional delay
     - 12
     - at most 15
   * - first symbol of a pair to the first ``eq_smp_`` sample interpolated with the updated fractional delay
     - 20 when ``eq_smp_valid`` is high in even cycles, 21 when in odd cycles
     - fixed

The error of the first symbol of a pair is on ``eq_err_`` in cycle 13. The
error of the second symbol, which entered at cycle 2, is there in cycle 15.
Each is present for one cycle with ``eq_err_valid`` high. The carrier loop
latency means that a symbol entering the input register in cycle 14 is the
first whose derotation uses a phase that reflects the phase error of the
first symbol. The symbol of cycle 12 does not. The timing loop latency means
that the interpolation position used for the first sample whose computation
starts after cycle 12 reflects the timing error of the first symbol.

Start of reception
------------------

After a core reset or a RESTART command the interpolator, both loops, the
decoder, the byte packer and the filling side of the deinterleaver start
empty. Sample 0 is the value on ``adc_i`` and ``adc_q`` at a fixed edge:

- after a core reset, at the sixth ``clk_core`` edge after the first edge at
  which ``rst_core_n`` is sampled high (edge R+6 when that edge is R)
- after a RESTART command, at the third ``clk_core`` edge after the
  ``clk_axi`` edge at which the command's write handshake completes (edge A+3
  when that edge is A).

After a core reset, the first symbol sampled on ``eq_sym_`` at edge R+6 or
later is symbol 0. After a RESTART, the first symbol sampled at edge A+3 or
later is symbol 0, and earlier ones are discarded. With the fractional delay
:math:`\mu = 0` and the window in its starting position, symbol :math:`n` is
interpolated at sample :math:`2n + 4`. Provided the timing offset lies within
half a sample, the transmitted symbol whose ideal sampling instant is nearest
to sample :math:`2n + 4` is therefore decoded as symbol :math:`n`. Symbol 0
is the first symbol of pair 0, step 0 begins the bit stream at bit 0 of
byte 0, and byte 0 is byte 0 of codeword 0 of a frame. Slip commands move
these boundaries later.

A RESYNC command restarts the decoder on the symbols that keep arriving,
while the interpolator, both loops and the NCO run on. With the write
handshake of the command at ``clk_axi`` edge A, the symbols are treated as
follows:

- a pair whose second symbol was sampled on ``eq_sym_`` at edge A-7 or
  earlier is completed. Its loop update is made and both its errors leave on
  ``eq_err_``. With symbols every two cycles, these are the pairs whose first
  symbol was sampled at edge A-9 or earlier.
- every other symbol sampled at edge A+2 or earlier is discarded. It makes no
  loop update and gets no error on ``eq_err_``.
- the first symbol sampled at edge A+3 or later is the first symbol of pair 0
  and is sliced at the QAM_K of the command. Step 0 begins the bit stream at
  bit 0 of byte 0, and byte 0 is byte 0 of codeword 0 of a new frame, as
  after a RESTART. The trellis state, :math:`q_{prev}` and the path
  metrics start from zero.

The NCO phase and :math:`\mu` advance by their frequency terms (CARRIER_FREQ
and TIMING_FREQ) for every symbol sampled on ``eq_sym_``, discarded ones
included, and only the loop updates stop while symbols are discarded
(datapath arithmetic, sections Carrier NCO and Timing loop). Pair 0 after a
RESYNC is therefore derotated at the phase that the running loop would have
given it, less the proportional terms of the discarded steps.

Register port
-------------

The register port is AXI4-Lite with a 12-bit byte address and 32-bit data.
Address bits 1 and 0 are ignored. Write address and write data are accepted
together. ``s_axi_awready`` and ``s_axi_wready`` are high together for one
``clk_axi`` cycle once both write valids are high and no write response is
owed. A read address is accepted in the same way once the read valid is high
and no read data is owed. A response whose handshake completes at that same
edge counts as no longer owed. ``s_axi_bvalid`` and ``s_axi_rvalid`` rise at
the ``clk_axi`` edge after the address handshake. One write and one read can
be in progress at once. Each byte lane of a register is written only when its
``s_axi_wstrb`` bit is set, and a command or clear bit acts only when its
lane is strobed.

After a write handshake at ``clk_axi`` edge A, ``s_axi_awready`` and
``s_axi_wready`` are low at least until edge A+2, so the next write handshake
is at edge A+3 at the earliest. This holds even for a master that keeps
``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_bready`` high. Read handshakes
are spaced the same way. The strobe of each write (section Commands) is
therefore followed by at least two ``clk_axi`` cycles with the strobe low.
Each accepted write acts, including two identical commands written back to
back.

A write takes effect in the register file at the first ``clk_core`` edge after
its handshake. A read returns the register values at the ``clk_axi`` edge after
its address handshake. A read whose handshake is at the same ``clk_axi`` edge
as a write to the same register therefore returns the written value. Likewise,
a read of a counter or of STATUS at the same edge as a command write returns
the value after the command has acted. A read and a write of two
configuration registers do not interact.

Unmapped addresses return SLVERR (``2'b10``). A read of one returns zero and
a write to one changes nothing. Mapped addresses return OKAY, including
writes to read-only registers, which change nothing.

Registers
---------

All registers are in the ``clk_core`` domain and are reset by ``rst_core_n``.
A configuration register (CONFIG, CARRIER_GAIN, TIMING_GAIN, CARRIER_FREQ_INIT)
can be written at any time. A read returns the written value from the first
``clk_core`` edge after the handshake. The datapath takes the value as shown
below, and uses the reset values after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - register
     - reaches the datapath
   * - CONFIG (QAM_K)
     - at the next RESTART or RESYNC command
   * - CARRIER_GAIN, TIMING_GAIN
     - without a command, at a pair boundary (section Loop gains)
   * - CARRIER_FREQ_INIT
     - at the next RESTART command

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x53435452
     - block identifier
   * - 0x004
     - CONFIG
     - RW
     - 0x00000006
     - [2:0] QAM_K, bits per dimension. Values 1 to 6 select 4- to 4096-QAM. A write of 0 or 7 leaves the field unchanged. Other bits read 0.
   * - 0x008
     - CARRIER_GAIN
     - RW
     - 0x00000A04
     - [3:0] KP_SHIFT, [11:8] KI_SHIFT. Proportional and integral gains of the carrier loop as right shifts.
   * - 0x00C
     - TIMING_GAIN
     - RW
     - 0x00000C06
     - [3:0] KP_SHIFT, [11:8] KI_SHIFT. Gains of the timing loop as right shifts.
   * - 0x010
     - CARRIER_FREQ_INIT
     - RW
     - 0x00000000
     - [23:0] signed carrier frequency loaded into the carrier loop integrator at restart, in units of :math:`2^{-24}` turn per symbol
   * - 0x014
     - COMMAND
     - WO
     - --
     - bit 0 RESTART, bit 1 SLIP_PAIR, bit 2 SLIP_BYTE, bit 3 SLIP_FRAME, bit 4 CLEAR_COUNTERS, bit 5 RESYNC. Writing 1 issues the command once. Reads 0.
   * - 0x018
     - STATUS
     - RO, W1C
     - 0
     - Bit 0 HISTORY_LOW and bit 1 HISTORY_HIGH are sticky. They are set when the interpolator window ran off the oldest or newest end of its history and was recentred, and a write of 1 clears them. A bit is set in cycle 13 of the pair whose loop update recentred the window, or in cycle 2 of the symbol whose frequency term did. Bit 2 LOCKED_FRAMES (read only) is set when at least one frame of the current stream has been delivered since the last RESTART or RESYNC.
   * - 0x01C
     - FRAME_COUNT
     - RO
     - 0
     - [31:0] frames delivered on ``rs_``, counted at the first byte's transfer, wrapping
   * - 0x020
     - OVERFLOW_COUNT
     - RO
     - 0
     - [15:0] frames dropped because the draining bank was not empty, saturating at 0xFFFF
   * - 0x024
     - CARRIER_FREQ
     - RO
     - 0
     - [23:0] carrier loop integrator, sign-extended to 32 bits, same units as CARRIER_FREQ_INIT. It holds a pair's update from cycle 11 of the pair.
   * - 0x028
     - TIMING_FREQ
     - RO
     - 0
     - [15:0] timing loop integrator, sign-extended to 32 bits, in units of :math:`2^{-16}` sample per symbol, positive when the ideal sampling instants drift later. It holds a pair's update from cycle 11 of the pair.
   * - 0x02C
     - COMMAND_COUNT
     - RO
     - 0
     - [7:0] restarts, [15:8] pair slips, [23:16] byte slips, [31:24] frame slips, each wrapping

Bits that no field names read 0. CARRIER_FREQ_INIT is not sign-extended on
reading. A history event in the same cycle as a write of 1 to its STATUS bit
leaves the bit set, and the event is not lost.

CLEAR_COUNTERS sets FRAME_COUNT, OVERFLOW_COUNT and the three slip counts of
COMMAND_COUNT to zero. The restart count is cleared only by a core reset.
FRAME_COUNT and LOCKED_FRAMES change at the edge after the transfer of a
frame's first byte, and OVERFLOW_COUNT at the edge after a frame is dropped.
With its handshake at edge A, CLEAR_COUNTERS acts at edge A+1, and an
increment due at that edge is lost.

A RESTART or RESYNC command clears LOCKED_FRAMES and leaves the other
registers and the counters unchanged, apart from the restart count of a
RESTART. RESYNC commands are not counted. A frame may already be complete
when the command acts and be delivered after it (section Deinterleaver and
RS port). Such a frame is counted in FRAME_COUNT at the transfer of its first
byte, like any frame, but does not set LOCKED_FRAMES. A first byte that
transfers at the command's handshake edge A or later sets LOCKED_FRAMES only
for a frame of the new stream.

Loop gains
~~~~~~~~~~

A write to CARRIER_GAIN or TIMING_GAIN changes the shifts of the loop filters
without a command and without touching the loop state (phase, both
integrators, :math:`\mu`, window and NCO). A pair has one loop update, which
serves both of its symbols and is made eight cycles after its second symbol
is sampled. With the write handshake at ``clk_axi`` edge A, a pair whose
second symbol is sampled on ``eq_sym_`` at edge A+3 or later makes its loop
update with the new shifts, and every earlier pair uses the old ones. Gains
can be narrowed after acquisition (gear shifting) while the block keeps
lock.

Commands
--------

The register port issues each accepted write to the register file as a strobe
one ``clk_axi`` cycle long. The core acts on the rising edge of the strobe
only, at the first ``clk_core`` edge after the handshake. Each command and
each clear-on-write therefore acts exactly once. A reset does not cut a
strobe short, and a write either acts whole or not at all (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - command
     - effect
   * - RESTART
     - Flushes the interpolator, both loops, the NCO, the derotator, the
       decoder, the byte packer and the filling side of the deinterleaver,
       and loads QAM_K and CARRIER_FREQ_INIT into the datapath. Reception
       starts as stated in section Start of reception. A frame being drained is
       completed (section Deinterleaver and RS port). Used for first
       acquisition.
   * - SLIP_PAIR
     - The next symbol that arrives on ``eq_sym_`` is discarded, so the pair
       boundary moves one symbol later. With the handshake at edge A, the
       first symbol sampled on ``eq_sym_`` at edge A+2 or later is discarded,
       and one sampled at A+1 is kept. The discarded symbol still advances
       the NCO phase and :math:`\mu` by their frequency terms.
   * - SLIP_BYTE
     - The next information bit from the decoder is discarded, so the byte
       boundary moves one bit later. With the handshake at edge A, the pulse
       is sampled at edge A+2, and the first bit of the first step appended
       to the byte packer after that edge is discarded (decoder back end,
       section Byte packing).
   * - SLIP_FRAME
     - The byte that would start the next frame in the filling bank is
       discarded, so that frame and every later one start one byte later.
       With the handshake at edge A, the pulse is sampled at edge A+2, and
       the discarded byte is the first that the deinterleaver accepts after
       that edge as byte 0 of a frame (decoder back end, section
       Deinterleaver banks).
   * - CLEAR_COUNTERS
     - As stated under Registers.
   * - RESYNC
     - Loads QAM_K into the datapath and flushes the derotator, the decoder
       (slicer pipeline, add-compare-select path metrics, traceback, re-slice,
       differential decoder and byte packer) and the filling side of the
       deinterleaver. The interpolator, the timing loop (integrator,
       :math:`\mu` and window), the carrier loop integrator, the NCO phase
       and the LMS error output run on. The NCO phase and :math:`\mu` keep
       advancing for every symbol sampled, the dropped ones included. The
       pair, byte and frame boundaries restart as stated in section Start of
       reception. A frame being drained is completed. Used to change the constellation size without
       losing lock.

A RESTART or RESYNC whose handshake is at edge A flushes at edge A+2. After a
RESTART, reception of the old stream goes on until that edge.
``eq_smp_valid`` and ``eq_err_valid`` may still be high in the two cycles
after A. From edge A+2 they are low until the new stream produces output.
After a RESYNC, ``eq_smp_valid`` keeps its cadence and ``eq_err_valid`` is
missing only for the discarded symbols. After either command ``rs_valid``
goes on with the frame being drained, if there is one.

After a SLIP_PAIR the discarded symbol gets no error on ``eq_err_``. When it
would have been the second symbol of a pair, the first symbol waits for the
next one as its partner, and its error leaves two cycles later than the
latency table gives (section Data path timing). That error is still rotated
back by the phasor that derotated the first symbol.

Several commands written together act in the same cycle. RESTART and RESYNC
written together act as RESTART. A slip written together with either is
cleared by it, and so is a slip still pending. A slip cleared this way is
still counted in COMMAND_COUNT.

Resets
------

Each reset input is synchronous to its clock. Port outputs fall through
their registers at a clock edge and not through an asynchronous clear. Each
edge below is therefore a ``clk_core`` or ``clk_axi`` rising edge.

At power-up, with the clocks running, ``rst_core_n`` must be held low for at
least six ``clk_core`` cycles and ``rst_axi_n`` for at least one ``clk_axi``
cycle, because the reset registers have no clear of their own.

``rst_axi_n`` alone abandons the AXI transaction in progress, issues no
command and leaves the datapath and the register contents unchanged. When it
is first sampled low at ``clk_axi`` edge E:

- every ``s_axi_`` output is low after edge E until the port restarts. No
  handshake completes after edge E while ``rst_axi_n`` is low, and no response
  is given, neither one already owed nor one for a handshake at edge E.
- a write whose handshake completes at edge E or earlier keeps its whole
  strobe and takes effect in the register file at the first ``clk_core`` edge
  after its handshake, like any write. A command in it is issued.

When ``rst_axi_n`` is first sampled high at ``clk_axi`` edge R, the readies
can be high from the next ``clk_axi`` edge on. A handshake can first complete
at the second ``clk_axi`` edge after R.

``rst_core_n`` resets the datapath, the loops, the decoder, the
deinterleaver and the register file. When it is first sampled low at
``clk_core`` edge E:

- ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low after the
  first ``clk_axi`` edge after E (E+1 or E+2). A handshake can complete at
  that edge, and at no later edge while the core is in reset.
- ``eq_smp_valid``, ``eq_err_valid`` and ``rs_valid`` are low from edge E+1
  until reception restarts. A byte offered on ``rs_`` in the cycle before
  edge E+1 transfers at E+1 if ``rs_ready`` is high there. A frame being
  drained is abandoned.
- a write accepted at that last ``clk_axi`` edge takes effect in the register
  file at the next ``clk_core`` edge. A read accepted there takes its data at
  the next ``clk_axi`` edge, E+4 at the latest, and returns the values from
  before the reset, including that of such a write. A read or write response
  already owed is given by the AXI side.
- the core is held in reset from edge E+5, after the last read that can be in
  flight has taken its data, and the registers and counters return to their
  reset values there.

When ``rst_core_n`` is first sampled high at edge R, the core leaves reset at
edge R+5. The readies rise after the first ``clk_axi`` edge after R+5, and an
access can first complete at the second ``clk_axi`` edge after R+5. Sample 0
is taken at edge R+6.

Deinterleaver and RS port
-------------------------

The decoded bytes fill one bank while the other drains to ``rs_``. Byte
:math:`b` of the stream within a frame belongs to codeword :math:`b \bmod 8`
and is its byte :math:`\lfloor b/8 \rfloor`. The draining bank delivers
codeword 0 (bytes 0 to 254), then codeword 1, and so on to codeword 7. A
frame is 2,040 bytes, and ``rs_sof`` is high on the first. The port can
deliver one byte each cycle while ``rs_ready`` is high, and a frame drains in
2,040 cycles at the least. At 4096-QAM a frame fills in 2,838 cycles, which
leaves the RS decoder about 790 cycles of ``rs_ready`` low per frame.
``rs_data`` and ``rs_sof`` hold while ``rs_valid`` is high and ``rs_ready``
is low.

When the filling bank completes a frame and the draining bank is still not
empty, the completed frame is dropped and OVERFLOW_COUNT increments. The
filling bank then starts the next frame.

RESTART and RESYNC discard only the frame being filled and the data upstream
of it. A frame whose last byte entered the deinterleaver before the flush edge
(A+2 for a handshake at edge A) is complete. It is delivered whole after the
command under the valid/ready rule, in which ``rs_valid`` does not fall while
a byte is offered and not accepted, and ``rs_data`` and ``rs_sof`` hold. This
applies whether or not the first byte of the frame has already left. The
filling bank keeps its role and starts the first frame of the new stream from
its byte 0. Only ``rst_core_n`` abandons a frame being drained.
