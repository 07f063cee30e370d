Sulawesi-CTR specification
==========================

Sulawesi-CTR is the receive back end of a microwave backhaul modem. It takes
12-bit I/Q ADC samples at two per symbol, recovers symbol timing with a cubic
Farrow interpolator and carrier phase with a derotator, decodes a 4D 8-state
trellis code for square QAM up to 4096 points, deinterleaves the decoded bytes
across eight RS(255,239) codewords and hands them to the RS decoder. The
linear equalizer is a neighbouring block, reached through the ``eq_smp_``,
``eq_sym_`` and ``eq_err_`` ports. The block is one flat level,
``sulawesi_ctr``, in IHP SG13G2 at 136 MHz, with six single-port SRAMs.

What is seen at the ports, registers, commands and resets is given in the
interface specification. The sections below give the modulation, the code, the
framing and the datapath behind it.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``farrow_interp``
     - history of ADC samples, four polynomial branch filters of
       ``INTERP_TAPS`` fixed coefficients, Horner evaluation in the fractional
       delay :math:`\mu`, one sample to ``eq_smp_`` every two cycles
   * - ``timing_loop``
     - Mueller-Muller timing error from the tentative decisions, PI loop filter,
       timing NCO giving the window position and :math:`\mu`
   * - ``derotator``
     - complex multiply of the equalized symbol by the carrier phasor
   * - ``carrier_nco``
     - phase accumulator, quarter-wave sin/cos table, phasor registers for
       the derotator and, through a queue of each symbol's phasor, for
       ``lms_error``
   * - ``carrier_loop``
     - decision-directed phase detector and second-order loop filter
   * - ``tcm_slicer``
     - nearest point and squared distance in each of the four 2D subsets,
       the eight 4D subset metrics, and the phase, timing and LMS error terms
       of every candidate subset. One pipeline serves both symbols of a pair.
   * - ``tcm_acs``
     - 8-state radix-4 add-compare-select with modulo path metrics, best-state
       search, selection of the tentative decision and of its error terms
   * - ``tcm_traceback``
     - survivor memory in three banks, 32-step traceback, LIFO addressing,
       decoded subsets in order
   * - ``tcm_reslice``
     - symbol store, final re-slice in the decided subset, bit demapping,
       differential decoding and byte packing
   * - ``lms_error``
     - tentative-decision error rotated back by the phasor that derotated the
       symbol, one rotator for both symbols of a pair
   * - ``deinterleaver``
     - byte deinterleaver across eight codewords, ping-pong banks, RS port
   * - ``axi_lite_slave``, ``ctr_regs``
     - AXI4-Lite protocol on ``clk_axi`` and the register file on ``clk_core``

Constellation
-------------

A square constellation of :math:`2^{2k}` points (:math:`k` = QAM_K, 1 to 6)
has :math:`M = 2^k` columns and rows. A point is written :math:`(i, j)`, its
column and row index, each from 0 to :math:`M-1`, at coordinates
:math:`x = (2i-M+1)\Delta_k` and :math:`y = (2j-M+1)\Delta_k` (interface
specification, section Sample and symbol scales).

The 2D subsets are the four cosets of :math:`2\mathbb{Z}^2` by index parity:

.. list-table::
   :header-rows: 1

   * - subset
     - :math:`i \bmod 2`
     - :math:`j \bmod 2`
     - rotation count :math:`r`
   * - A
     - 0
     - 0
     - 0
   * - D
     - 1
     - 0
     - 1
   * - B
     - 1
     - 1
     - 2
   * - C
     - 0
     - 1
     - 3

A rotation by 90 degrees, :math:`(x, y) \to (-y, x)`, takes A to D, D to B, B to
C and C to A. Each subset therefore holds one point of every rotation orbit,
and the points of A are taken as the orbit representatives. The orbit index of the A point
:math:`(i, j)` is

.. math::

   o = i/2 + (M/2)\,(j/2),

and the point of orbit :math:`o` in a subset with rotation count :math:`r` is
the A point of orbit :math:`o` rotated :math:`r` times by 90 degrees. A 2D
subset holds :math:`2^{2k-2}` points, so :math:`o` has :math:`2k-2` bits
(none at 4-QAM).

4D trellis code
---------------

The code is Wei's 8-state 4D code, rate 2/3. A trellis step carries a pair of
2D symbols, the first and second symbol of a 4D pair. The eight 4D subsets are
the cosets of :math:`RD_4` in :math:`\mathbb{Z}^4`, each the union of two
pairs of 2D subsets. Their label is :math:`Y = 4y_2 + 2y_1 + y_0`.

.. list-table::
   :header-rows: 1

   * - :math:`Y`
     - pair with :math:`w = 0`
     - pair with :math:`w = 1`
   * - 0
     - (A, A)
     - (B, B)
   * - 1
     - (A, C)
     - (B, D)
   * - 2
     - (A, B)
     - (B, A)
   * - 3
     - (C, A)
     - (D, B)
   * - 4
     - (D, C)
     - (C, D)
   * - 5
     - (A, D)
     - (B, C)
   * - 6
     - (D, D)
     - (C, C)
   * - 7
     - (D, A)
     - (C, B)

The encoder is systematic with feedback. Its state is :math:`(s_2, s_1, s_0)`,
zero after a restart. In each step it outputs :math:`y_0 = s_0`, takes
:math:`y_1` and :math:`y_2` from the bit mapping below, and moves to

.. math::

   s_0' = s_1 \oplus y_1, \qquad s_1' = s_2 \oplus y_2, \qquad s_2' = y_0,

which gives the parity check :math:`y_0[n] = y_0[n-3] \oplus y_1[n-1] \oplus
y_2[n-2]` (:math:`h_0 = 11`, :math:`h_1 = 02`, :math:`h_2 = 04`, octal). The
state number is :math:`4s_2 + 2s_1 + s_0`. Each state has four successors and
four predecessors. The predecessor of state :math:`(s_2', s_1', s_0')` along
the branch :math:`(y_2, y_1)` is :math:`(s_1' \oplus y_2,\ s_0' \oplus y_1,\
s_2')`, and that branch carries the subset :math:`Y = 4y_2 + 2y_1 + s_2'`. The
decoder's survivor decision for a state is the 2-bit value :math:`2y_2 + y_1`
of the surviving branch into it.

Rotation invariance
-------------------

A 90 degree rotation of both symbols keeps :math:`y_0` and inverts
:math:`y_1` and :math:`y_2`. A constant inversion of :math:`y_1` and
:math:`y_2` satisfies the parity check, so a rotated code sequence is a code
sequence and the decoder works at any of the four carrier phases. The
rotation is removed by differential coding of the quadrant value :math:`q`
below. The orbit indices do not change under rotation.

Bit mapping
-----------

A step carries :math:`2m - 1` information bits for a :math:`2^m`-point
constellation (:math:`m = 2k`), which is 23 bits at 4096-QAM. They are taken
from the information bit stream in the order below, each field least
significant bit first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0, 1
     - :math:`\delta`, the quadrant change
   * - 2
     - :math:`t`, the orbit type
   * - 3 to :math:`2k`
     - :math:`o_1`, the orbit index of the first symbol (:math:`2k-2` bits)
   * - :math:`2k+1` to :math:`4k-2`
     - :math:`o_2`, the orbit index of the second symbol

The transmitter keeps the quadrant value :math:`q`, zero after a restart, and
in each step sets :math:`q \leftarrow (q + \delta) \bmod 4`. Then

.. math::

   y_2 = q \bmod 2, \qquad y_1 = y_2 \oplus t, \qquad w = \lfloor q/2 \rfloor,

:math:`y_0` comes from the encoder state, and the 2D subsets of the two
symbols are the pair :math:`w` of subset :math:`Y`. Each symbol is the point
of its orbit index in its 2D subset.

The receiver re-slices both symbols in the decided subset :math:`Y` for each
of its two pairs and keeps the pair :math:`w` with the smaller 4D squared
distance (pair 0 on a tie). It then recovers :math:`q = 2w + y_2`,
:math:`\delta = (q - q_{prev}) \bmod 4` and :math:`t = y_1 \oplus y_2`, with
:math:`q_{prev}` zero after a restart. Each orbit index is recovered by
rotating the decided point back by the rotation count of its subset. Because
:math:`q` is sent differentially, the first step after a restart is decoded
correctly only when the carrier loop has locked in the quadrant of the
transmitter's phase.

Framing
-------

The information bit stream is cut into bytes, and the first bit of the stream
is bit 0 of the first byte. A frame is 2,040 bytes and interleaves eight
codewords of 255 bytes. The transmitter sends byte :math:`j` of codeword
:math:`c` as byte :math:`8j + c` of the frame, and the deinterleaver delivers
the frame in codeword order (interface specification, section Deinterleaver
and RS port). A frame fills :math:`16320/(2m-1)` steps (709.6 at 4096-QAM),
which means that frames do not begin on step boundaries.

Loop latencies
--------------

Both loops close through the derotator multiply, the slicer, the ACS and the
best-state search. The phase and timing error terms are computed for every
candidate subset while the ACS runs, so that the best state only selects them.
Cycle 0 is the cycle in which the first symbol of a pair is in the ``eq_sym_``
input register. The second symbol arrives at cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - 0
     - first symbol in the input register (second symbol at 2)
   * - 1, 2
     - derotator products and sums (second symbol 3, 4)
   * - 3, 4
     - subset nearest points, candidate errors, squared distances (second symbol 5, 6)
   * - 7
     - 4D subset metrics
   * - 8
     - ACS: new path metrics and survivor decisions
   * - 9
     - best state
   * - 10
     - tentative decisions and the selected phase, timing and LMS error terms
   * - 11
     - carrier loop filter with the add of its proportional term to the NCO
       phase (gains are shifts), timing loop filter
   * - 12
     - carrier phase and timing :math:`\mu` registers updated with the
       proportional terms (timing loop 12 of at most 15)
   * - 13
     - sin/cos table
   * - 14
     - phasor registers at the derotator multipliers. The symbol entering at
       cycle 14 is the first derotated with the new phase (carrier loop 14 of
       at most 16).

Symbols enter on even cycles only, and a phasor that landed on an odd cycle
would act at the next even one. The table leaves one even step of margin in
the carrier loop and three cycles in the timing loop. The loop integrators
do not wait for the loop update. They are added to the phase and :math:`\mu`
as frequency terms for every symbol sampled, at the end of the symbol's
cycle 0 (datapath arithmetic, sections Carrier NCO and Timing loop).

Clocks and resets
-----------------

The block has two clocks from one source. Both are created on their ports and
timed together as related clocks. Nothing in the block is asynchronous, and no
synchronizer is used between them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 12 48

   * - clock
     - port side
     - period
     - frequency
     - domain
   * - ``clk_core``
     - west
     - 7.353 ns
     - 136 MHz
     - datapath, loops, decoder, deinterleaver, register file, SRAMs
   * - ``clk_axi``
     - south
     - 14.706 ns
     - 68 MHz
     - AXI4-Lite protocol logic

The rising edges of ``clk_axi`` fall on every second rising edge of
``clk_core``. A path between the domains has one ``clk_core`` period in
either direction, from its launch edge to the next edge of the other clock.
The ``s_axi_`` inputs are captured and the ``s_axi_`` outputs are driven by
``clk_axi`` registers, because a ``clk_core`` register would miss the AXI
budget (section Port budgets).

The chip must deliver ``clk_axi`` within 100 ps of ``clk_core`` at the ports.
The constraints add that skew to the clock uncertainty of the paths between
the two clocks in both directions, which gives 0.32 ns for setup and 0.14 ns
for hold on those paths. Paths that begin and end on one clock, port paths
included, keep 0.22 ns and 0.04 ns. The ``clk_axi`` tree is balanced to the
insertion delay of the ``clk_core`` tree, so that crossings need no hold
buffers beyond those that the 100 ps skew costs.

Resets
~~~~~~

Each reset input is synchronous to its clock and has a port budget like any
data input. It is registered once, and recovery and removal of any
asynchronous clear are timed from that register or from a delayed copy of it.
The assertion of a clear is not timed. For this reason no register that
drives a port or is read by the other clock domain has an asynchronous clear.
Those registers are reset through their D inputs, or they hold data qualified
by a valid and have no reset. In scan mode all internal resets, synchronous
and asynchronous, are held inactive.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - returns to reset values
     - left as it is
   * - ``rst_axi_n``
     - AXI protocol logic and the write strobe. The transaction in progress is
       abandoned without a response. A write already accepted keeps its
       strobe and lands.
     - datapath, loops, decoder, deinterleaver, register contents
   * - ``rst_core_n``
     - datapath, loops, decoder, deinterleaver, register file and counters.
       ``eq_smp_valid``, ``eq_err_valid`` and ``rs_valid`` are low while it is
       held.
     - AXI protocol logic, apart from the readies, which are held low. A read
       or write response already owed is given.

No port accepts a transfer while the logic behind it is in reset. The AXI
side has no asynchronous clear. Its ``s_axi_`` outputs are driven low through
their D inputs by the ``rst_axi_n`` port and its register, and no handshake
completes after the first edge that samples the port low. The write strobe is
driven low from the register, which lets a strobe that has begun run its whole
cycle. The registers that hold the address, data and byte enables of a write
have no reset.

The ``rst_core_n`` register drops ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` at the next ``clk_axi`` edge, and drives
``eq_smp_valid``, ``eq_err_valid`` and ``rs_valid`` low at the next
``clk_core`` edge. A handshake can still complete at that ``clk_axi`` edge,
which comes one or two core cycles after the reset register. A write accepted
there lands in the register file one core cycle later. A read accepted there
takes the register file values one AXI cycle later, at most four core cycles
after the reset register. The asynchronous clears of the core, and the
synchronous reset of the registers that the AXI side reads, are therefore
driven from a copy of the reset register delayed by five core cycles. On
release the core leaves reset first and the readies rise after it. The edges
at the ports are given in the interface specification, section Resets.

Commands and register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI side issues each accepted write as a strobe one ``clk_axi`` cycle
long. The core side registers the strobe and acts on its rising edge only
(strobe high, its one-cycle-delayed copy low). A command (restart, slip,
clear) or a write to a clear-on-write bit therefore acts once. Write
handshakes are at least three AXI cycles apart, and the strobe is low for at
least two AXI cycles between any two writes. A reset does not cut a strobe
short, because the strobe is driven low synchronously and the core clears
wait for it. A toggle set in one domain and followed in the other is not
used. A reset of one side alone would leave the two halves different and
issue a false command. Core events are counted in the ``clk_core`` domain and
read whole by the AXI side.

Loop gains written while traffic runs reach the loop filters without a
command, at the pair boundary stated in the interface specification, section
Loop gains. They pass through a short delay so that the pairs still in the
pipeline when the write lands are filtered with the old shifts. Gains can
therefore be narrowed after acquisition without losing the acquired phase,
frequency and :math:`\mu`.

A constellation size is held in the register file and reaches the datapath
only with a RESTART or RESYNC command. The NCO setting reaches it only with
RESTART. A size applied directly would reach the slicer and the re-slicer on
the same edge, with about 96 steps between them, and those steps would be
demapped at the wrong size. RESTART flushes the interpolator, the loops, the
NCO and the decoder, and is used for first acquisition. RESYNC flushes only
the derotator and the decoder and keeps the loops running, with the phase
and :math:`\mu` advancing for every symbol that the flush drops. A size can
therefore be changed while the loops stay locked. Both commands discard the
frame being filled and let a frame being drained finish, which keeps the
valid/ready rule of the RS port.

Memories
--------

The block contains six single-port SRAMs from the IHP SG13G2 PDK, each behind a
wrapper. The wrapper ties ``A_DLY`` to 1 and ties off the BIST pins.

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - memory
     - macro
     - size (um)
     - word
   * - survivor banks 0 to 2
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - one step, 8 states x 2 decision bits, the other 16 bits masked off
   * - symbol store
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - both derotated symbols of a step, 4 x 12 bits
   * - deinterleaver banks 0 and 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - row :math:`j` holds byte :math:`j` of codewords 0 to 7, codeword
       :math:`c` in byte lane :math:`c`

The survivor banks rotate through the write, traceback and decode roles every
32 steps (128 cycles). Traceback reads its bank in LIFO order from the best
state at the end of the block. Decode then reads its bank in LIFO order from
the state that traceback found. The decoded subsets are reversed in a
32-entry buffer and re-sliced in step order from the symbol store. The
reversal buffer is written in the order in which it was last read, and
successive blocks use it in alternate address order. Its last entry then has
about three cycles of slack. The decoding delay is about three blocks (96
steps), well inside the 256 steps of the symbol store.

The deinterleaver writes each byte into the filling bank with the byte mask
and reads one row for each output byte from the draining bank.

A step is four core cycles, and no bank needs more than one access per cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - memory and role
     - reads per step
     - writes per step
   * - survivor bank, write
     - 0
     - 1
   * - survivor bank, traceback
     - 1
     - 0
   * - survivor bank, decode
     - 1
     - 0
   * - symbol store
     - 1
     - 1
   * - deinterleaver, filling bank
     - 0
     - up to 3 (23 bits at 4096-QAM)
   * - deinterleaver, draining bank
     - up to 4 (one per cycle)
     - 0

Each bank's clock is gated in the cycles in which the bank is not accessed.

Read timing and the early SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM read takes 5.1 to 5.4 ns from ``A_CLK`` to ``A_DOUT`` at the slow
corner, over the slews and loads in the Liberty tables. Each ``A_DOUT`` bit
therefore goes straight to a register placed at the pin, with no logic
between. The inputs need up to about 1.05 ns of hold after ``A_CLK`` at the
slow corner and 0.41 ns at the fast corner.

Each SRAM clock pin is connected to the clock tree about 0.5 ns ahead of the
registers at its pins. The early clock adds 0.5 ns of read margin and covers
about half of the slow-corner input hold, which removes most SRAM input hold
buffers. It costs 0.5 ns of input setup, where several nanoseconds are spare
(section SRAM read).

Scan and test
-------------

The block is full scan with 8 chains. Chains 0 to 6 are on ``clk_core`` and
chain 7 is on ``clk_axi``, and no chain mixes clocks. Scan insertion connects
chain :math:`n` from ``scan_in[n]`` to ``scan_out[n]``. The chains are
reordered by clock-tree leaf group once the tree is built, so that shift paths
see little skew.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 24 40

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - use
   * - ``func``
     - 0
     - 0
     - 7.353 ns and 14.706 ns
     - operation
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)
     - scan shift

Both inputs are held for the whole of a mode and are constants to timing.
With ``scan_mode`` at 1 the internal resets are held inactive, and the SRAM
enables (``A_MEN``) are held off so that shifting does not write the arrays.
With ``scan_en`` at 1 each clock gate is opened through its test enable. The
scan ports are on the south edge with 20 ns of the 40 ns shift period.

Floorplan
---------

The core is a rectangle of about 3:2. Signals are routed on Metal1 to Metal5
and the power grid uses Metal5 and TopMetal1. TopMetal2 is left to the chip.

Macro groups
~~~~~~~~~~~~

The SRAMs are placed in two groups on the east side. An SRAM has all its
signal pins on one long edge, with Metal1 to Metal4 blocked above them. Each
macro therefore faces its pin edge into a channel that it shares with one
partner. A channel holding two pin edges is about 100 um wide. The width is
confirmed by a global route of the first floorplan with the interface
registers placed, before the outline is fixed.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 24

   * - group
     - macros
     - size (um)
     - channel
   * - north-east
     - survivor banks 0 and 1 as one facing pair, survivor bank 2 and the
       symbol store as another, side by side
     - about 1,030 x 340
     - east to west across both pairs, mouth to the west toward the ACS.
       Holds traceback, re-slice and SRAM interface registers.
   * - south-east
     - deinterleaver banks 0 and 1 as a facing pair
     - about 785 x 340
     - east to west, mouth at the RS pins on the east edge. Holds the
       deinterleaver.

The SRAMs are placed unrotated (R0 or MX only), because their supply pins run
vertically on Metal4 and must be crossed by horizontal Metal5 stripes. In R0
the pin edge is the south edge. The upper macro of a pair is therefore placed
in R0 and the lower one in MX. Each macro has a hard halo of 10 um. The
deinterleaver channel carries up to 692 signal pins, the most of any channel.

Logic placement
~~~~~~~~~~~~~~~

The logic fills the rest of the core in data-flow order. The interpolator and
timing NCO are placed against the west edge at the ADC pins. The derotator,
carrier NCO, slicer and ACS are placed in the band between the two macro
groups and at the mouth of the channel of the decoder memories. AXI and the
register file are placed in the south-west at the AXI pins. The sin/cos
registers are duplicated so that each multiplier group has a copy placed
beside it.

Global placement packs the logic to a density of 0.72. Each unit then gathers
around its pins and memories, and the rest of the core stays free for repair
and ECO buffers. Each register that takes the read data of a memory is placed
before global placement just outside the macro halo, facing its ``A_DOUT``
pin, and is held there while the logic is placed around it. After
legalization each of these registers lies within 25 um of its pin, which the
floorplan check verifies.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - ports
   * - west
     - ``clk_core``, ``rst_core_n``, ``adc_i``, ``adc_q``
   * - north
     - ``eq_smp_`` above the interpolator, then ``eq_sym_`` and ``eq_err_``
       west of the north-east macro group
   * - east
     - ``rs_`` at the mouth of the deinterleaver channel
   * - south
     - ``clk_axi``, ``rst_axi_n``, ``s_axi_``, ``scan_``

Antenna diodes at the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM input is given an ``sg13g2_antennanp`` diode of its own on its
net, placed just outside the macro halo in line with the pin, and every
input that an SRAM output drives is given one placed beside it. The gates of a memory
and its own wiring up to the pin lie inside the macro, and a driver or diode
protects a gate only from the metal layer that joins them. A net that reaches
a memory pin through Metal5 can therefore exceed the technology LEF's
cumulative ratio of 200 in the GDS while the routed database passes
``check_antennas``. The diodes are placed before global routing. A repair
that buffers a net can leave a pin's diode on the other side of the new
buffer, so each stage that repairs after that matches pins and diodes again.
A pin without a diode of its own within 60 um on its net takes the one beside
it from the other net or a new one, and a diode that no pin claims is
removed. A diode counts as capacitance, not as fanout, as sign-off counts
it, so every pin gets its diode. The legalization that follows holds every
matched diode in place, and a pin whose new diode lands out of reach gets
another pass, up to three. A stage that leaves a pin without a diode of its
own within 60 um ends in an error.

The project's antenna check (``make antenna-check-a``, ``make
antenna-check-b``) runs the kit's antenna deck on each revision's GDS, with a
driver or diode counted only from the metal layer that joins it, and reads
every gate over 200 on a metal layer. A ratio up to 220 stands, as the
sign-off manual's notes for this kit allow, and any higher ratio or any via
or diode rule fails.

Utilization
~~~~~~~~~~~

The starting utilization is 56%, measured as

.. math::

   U = \frac{A_\mathrm{cells}}{W H - B}

where :math:`A_\mathrm{cells}` is the standard-cell area of the synthesized
netlist with scan flops and :math:`W \times H` is the core. :math:`B` is the
area of the macro footprints, each grown by the halo of 10 um on every side
and clipped to the core. The macro groups stand in the north-east and
south-east corners of the core, so the halos on the sides that face the core
edges lie outside the core and are not counted. The requirement
calls 56% the high end and expects it to make setup hard to meet, and only
this measure gives that density. Sign-off counts the macros as used area in
``utilisation_pct``, which reads about 65% for the same design, nearly ten
points higher. The project's floorplan check computes :math:`U` from the
placed database, and the README reports both figures.

Power
-----

The standard-cell rails are on Metal1. The grid adds vertical stripes on
TopMetal1 over the whole core and horizontal stripes on Metal5 over the SRAMs
only. The TopMetal1 stripes are the block's supply pins, and TopMetal2
carries nothing of the block.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 22 26

   * - layer
     - direction
     - where
     - width, spacing, pitch (um)
     - joined to
   * - Metal1
     - horizontal
     - rails of every row
     - 0.44, rows 3.78 apart
     - TopMetal1, by a via stack at each crossing
   * - Metal5
     - horizontal
     - over each SRAM
     - 2.0, 2.0, 20.0
     - the SRAM's Metal4 supply pins and TopMetal1
   * - TopMetal1
     - vertical
     - whole core, 22 stripes of each net
     - 2.2, 2.2, 75.6
     - block pins

Over the rows the grid has no Metal5 stripes. Metal5 runs in the same
direction as the Metal1 rails, and a stripe there could join them only
through TopMetal1. It would also have to keep 0.5 um from the centre of each
rail to leave room for the via stack of the rail. Such stripes would carry
no current between the rails and TopMetal1, and they would take 12 of every
234 Metal5 tracks. Metal5 over the rows is therefore left to signals.

Over each SRAM the Metal5 stripes cross the macro's Metal4 supply pins.
``VDD!`` and ``VDDARRAY!`` both join ``VDD``, and ``VSS!`` joins ``VSS``.

Every rail has a via stack at each TopMetal1 stripe of its net that it
crosses outside the SRAMs, and the grid stage stops if one is missing. Two
rails, the ``VSS`` rail at y = 370.44 um above the deinterleaver pair and the
``VDD`` rail at y = 790.02 um below the decoder memories, lie 10.2 um from
the macro edge, and their stacks reach into the 10 um halo that the
floorplan stage gives each macro. The grid generator (pdngen) drops such
stacks, so the halos are cleared while the grids are defined and laid, and
set back before placement (run record "Static IR drop: two rails without via
stacks").

For IR drop the block is fed at the crossings of its TopMetal1 stripes with
chip TopMetal2 straps, assumed horizontal at a 100 um pitch, which gives 242
points on each rail. These feed points are given to sign-off as
``power.sources``. The static drop is limited to 3% on each rail. This limit
is the share of the block only, because the drop of the chip in TopMetal2
adds to it.

Without those 21 stacks, the static drop of routes 4 to 8 followed whatever
the placer put on the two rails (1.71%, 1.31%, 0.34% and 0.30%). With the
stacks added to route 4's and route 7's databases it was at most 0.15% on
either rail.

The block draws at most 52.0 mW at the typical corner over the whole
4096-QAM workload run (``test=workload``) in functional mode. Route 8 draws
50.05 mW, 9.2 mW of it in the clock network and 6.6 mW in the SRAMs (run
record "Power recovery").

Clock trees
-----------

``clk_core`` enters on the west edge and ``clk_axi`` on the south edge.
Register groups with an enable are clocked through the ``clock_gate`` wrapper
(``sg13g2_slgcp_1``), and each SRAM clock is gated per bank. About 92% of the
4,466 ``clk_core`` registers sit behind a gate. Every clock net keeps to a
fanout of 8, an antenna diode counting as capacitance and not as fanout as
in every other net, because the fanout limit of 8 in the PDK applies to clock nets
as well, and meets 0.7 ns transition in revision A already, because the
revision B ECO cannot change the tree.

The ``clk_core`` tree is built to a skew of at most 0.25 ns and a mean
insertion delay of at most 1.5 ns among its registers at the slow corner,
with at most 10 clock cells (buffers and gates) from the port to any
register. Skew and insertion are measured as sign-off measures them, with one
corner loaded, clocks propagated, and the mean of the early and late arrival
of each register. The SRAM clock pins are left out, since they are clocked
about 0.5 ns early on purpose. ``make implementation-checks`` holds the
routed database to all three figures.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - level
     - what it is
     - cells
     - routed on
   * - trunk
     - one buffer at the ``clk_core`` port, driving about 820 um to the root
     - ``sg13g2_buf_16``
     - Metal4, Metal5, double spacing
   * - root
     - at the centroid of the ``clk_core`` registers, about (840, 589) um
     - ``sg13g2_buf_16``
     - Metal4, Metal5, double spacing
   * - taps
     - one for each of eight regions, halfway between the root and the
       region's centre
     - ``sg13g2_buf_16``
     - Metal4, Metal5, double spacing
   * - splitters
     - at the centre of at most 8 groups of one region within 400 um and on
       one side of every SRAM
     - ``sg13g2_buf_8`` or ``_16``
     - Metal4, Metal5, double spacing
   * - gate
     - at the centre of its group, at most 64 registers of one gate within one
       region and on one side of every SRAM; ungated registers take a
       matching buffer instead
     - ``sg13g2_slgcp_1``, or ``sg13g2_buf_2``
     - Metal4, Metal5
   * - gate buffer
     - beside the gate, its only load
     - ``sg13g2_buf_2`` to ``_16``
     - Metal4, Metal5
   * - leaf
     - at the centre of at most 8 registers within 150 um and on one side of
       every SRAM
     - ``sg13g2_buf_1`` to ``_16``
     - signal layers

The regions are found from the register positions by halving them three
times across the wider side of their box at the median, so that each holds
the same number of registers. Registers that lie on opposite sides of an
SRAM, within its width or height, are cut apart at the SRAM's middle before
groups, leaves and splitters are formed. A net between them would have to
go round the SRAM, which blocks Metal1 to Metal4, and a cell at their
centre would be placed on the SRAM and legalized to one side of it. A gate
whose registers lie in several regions, on both sides of an SRAM, or more
than 64 of them, is copied once for each group, with the same enable and
test-enable nets. Sign-off's equivalence takes each copy as a clock
enable. A gate of this kit has the output stage of an ``sg13g2_buf_1``. On
eight leaves it would take about 0.36 ns, and on a distribution wire it would
break the 0.7 ns transition of revision B, so each gate drives only its own
buffer. Trunk, root, taps and splitters are the flow's own cells at
coordinates derived from the register positions. The tree builder is not
used.

Nets that drive only clock cells are routed on Metal4 and Metal5, and the
nets from the port to the splitters keep double spacing to their neighbours.
The leaf nets reach the register clock pins on the signal layers.

Levels and insertion
~~~~~~~~~~~~~~~~~~~~

At a fanout of 8, 4,466 registers need five levels of drivers below the
port, since 8^4 = 4,096 is too few. The structure has root, taps,
splitters, gate buffers and leaves as those five levels, and the gate one
cell more between splitter and gate buffer. With the trunk buffer every path
passes seven cells.

An ``sg13g2_buf_16`` takes 0.13 ns at the slow corner even without load, at
an input transition of 0.1 ns, and Metal2 to Metal5 have about 0.36 ohm and
0.14 to 0.17 fF per um there. On the global routes of the tree stage the
stages take (run record "Clock distribution of release 1.2", trial 18):

.. list-table:: stage delays, slow corner, late, global-route estimate
   :header-rows: 1

   * - stage
     - load
     - delay, ns
   * - port and trunk buffer
     - about 820 um to the root
     - 0.23
   * - root
     - eight taps, about 1,900 um
     - 0.27
   * - tap
     - up to 8 splitters
     - 0.23 to 0.26
   * - splitter
     - up to 8 gates
     - 0.16 to 0.29
   * - gate
     - its buffer
     - 0.16 to 0.27
   * - gate buffer
     - up to 8 leaves
     - 0.11 to 0.24
   * - leaf
     - up to 8 registers
     - 0.10 to 0.25

The late arrivals total about 1.54 ns on average, and sign-off's mean of
early and late arrivals is about 5% lower. A shorter insertion would need
fewer stages, and the fanout limit and the 1.7 mm width of the core leave
none to spare.

Balance
~~~~~~~

The arrivals of each level spread with the wire length and the load of the
cells above it, most at the splitters and taps. After the first sizing the
tree stage routes globally and brings every group towards the mean arrival
of all registers:

- each gate buffer goes one size up where its registers arrive more than
  25 ps late, and one size down where they arrive more than 25 ps early;
- each leaf goes one size down where its registers arrive early, and one size
  up only where they arrive more than 50 ps late, since a larger leaf loads
  its gate buffer;
- a cell made smaller that then misses 150 ps at its loads is restored and
  kept;
- a group or leaf that is still early by more than 45 ps gets one or two
  ``sg13g2_buf_1`` trims of about 0.1 ns ahead of its gate buffer or leaf.

A trimmed path passes eight or nine cells. The repair after routing may add
one buffer beside a far register, which keeps every path within 10 cells.

First sizes
~~~~~~~~~~~

Each cell is first sized to its own load at the slow corner on the placement
estimate, one kind at a time from the registers up, because a resized cell
loses the wire estimate of the net at its input until the next estimate.

.. list-table::
   :header-rows: 1

   * - cell
     - sizes allowed
     - transition at its loads, slow corner
   * - leaf
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``
     - 150 ps
   * - gate buffer
     - ``sg13g2_buf_2`` to ``sg13g2_buf_16``
     - 100 ps
   * - splitter
     - ``sg13g2_buf_4`` to ``sg13g2_buf_16``
     - 80 ps

The smallest size that meets the figure is used. The clock-pin limit of
sign-off is 150 ps at the typical corner, about 180 ps at the slow one, and
the repair after routing strengthens the driver of any register clock pin
over 180 ps at the slow corner. Route 7's clock pins read at most 11% slower
after extraction than on the placement estimate and 17% slower than on
global routes, so a leaf sized to 150 ps stays under 180 ps and is not sized
again after routing.

Memories and ``clk_axi``
~~~~~~~~~~~~~~~~~~~~~~~~

The six SRAM clock gates are kept out of the tree while it is built. Each is
then connected to the root, a tap or a splitter whose arrival, with 0.25 ns
of gate delay added, lies nearest 0.5 ns ahead of the mean arrival at the
registers that take the read data of the memory. Only cells within 400 um of
the gate and with fewer than 8 loads are used.

The 88 ``clk_axi`` registers lie together near their port. One
``sg13g2_buf_16`` at their centre drives their four gates and the matching
buffer of the ungated ones, with gate buffers and leaves as in ``clk_core``.
A chain of ``sg13g2_buf_16`` at the port then brings the mean register
arrival of ``clk_axi`` within about 60 ps of that of ``clk_core`` at the
slow corner, and the last buffer of the chain is sized to the remainder, so
that paths between the two clocks need hold buffers only for the 100 ps port
skew.

Constraints and scan
~~~~~~~~~~~~~~~~~~~~

After the tree is built the constraints are read again, so that the port
budgets count from the mean register arrival of each clock. The scan chains
are then reordered. Each chain keeps its flops, grouped by the clock net that
reaches them, and most shift paths stay within one leaf. Shift mode runs on
the same tree with every gate open.

Setup, hold and transitions are repaired after the tree, after global routing
and again on the extracted parasitics of the routed database. Hold is repaired
to 60 ps beyond the 40 ps uncertainty, and transitions to 0.65 ns against the
1.0 ns limit. These margins keep the endpoints under 20 ps of hold slack and
the nets between 0.7 and 1.0 ns few enough for the revision B ECO.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A trellis step carries 23 information bits at 4096-QAM and takes four
``clk_core`` cycles, so the block delivers

.. math::

   23 \times 136\ \mathrm{MHz} / 4 = 782\ \mathrm{Mb/s}

at 34 Msteps/s. The workload run of the testbench measures the cycles per
step.

Frame fill and drain
~~~~~~~~~~~~~~~~~~~~

A frame is 2,040 bytes, or 16,320 bits. At 23 bits a step it fills in 709.6
steps, which is 2,838 cycles. The RS port drains a frame in 2,040 cycles at
the least, which leaves about 800 cycles a frame for ``rs_ready`` low. The
read pipeline ahead of ``rs_`` takes a few of them, and the remainder is the
figure stated in the interface specification, section Deinterleaver and RS
port. Smaller constellations fill more slowly and leave more time (a frame
fills in 21,760 cycles at 4-QAM).

SRAM read
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - slow corner, ``A_CLK`` to the ``A_DOUT`` register
     - short read (ns)
     - long read (ns)
   * - ``clk_core`` period
     - 7.353
     - 7.353
   * - setup uncertainty
     - -0.22
     - -0.22
   * - ``A_CLK`` to ``A_DOUT``
     - -5.10
     - -5.40
   * - 5% OCV on the read
     - -0.26
     - -0.27
   * - setup of the capturing scan flop
     - -0.35
     - -0.35
   * - left for wire and clock variation
     - 1.42
     - 1.11
   * - with ``A_CLK`` 0.5 ns early
     - 1.92
     - 1.61

The SRAM inputs have a setup requirement of at most about 1 ns at the slow
corner. With the early clock, the path from an interface register to an SRAM
input still has more than 5 ns of the period.

Port budgets
~~~~~~~~~~~~

All ports are registered inside the block. The time left inside is the period
less the external delay and the setup uncertainty. It contains the port
buffer, the wire and the register.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 16

   * - interface
     - side
     - period (ns)
     - external (ns)
     - inside (ns)
     - includes
   * - ADC
     - west
     - 7.353
     - 2.9
     - 4.23
     - ``rst_core_n``
   * - equalizer (three ports)
     - north
     - 7.353
     - 3.3
     - 3.83
     -
   * - RS decoder
     - east
     - 7.353
     - 3.7
     - 3.43
     -
   * - AXI4-Lite
     - south
     - 14.706
     - 7.4
     - 7.09
     - ``rst_axi_n``
   * - scan, in ``shift``
     - south
     - 40
     - 20
     - 19.78
     -

The AXI budget applies to ``clk_axi`` registers only. A ``clk_core`` register
launched between two AXI edges would have 7.353 ns against 7.4 ns and fail by
0.047 ns before uncertainty.

Outline
~~~~~~~

The planned estimate of the standard-cell area, with scan flops, is 0.65 mm2.
At 56% it needs 1.16 mm2 of core outside the macros. The six macros cover
0.41 mm2 and their 10 um halos another 0.06 mm2 inside the core. The core is
then about 1.63 mm2, which at 3:2 is about 1,560 x 1,040 um, and the die is
about 1,600 x 1,090 um. The two macro groups take 680 um of the core height
and leave a band of about 360 um between them. Where the groups need more
height than 3:2 gives, the height is set by the groups and the width by the
area.

The outline was fixed from the synthesized cell area of the RTL at commit
d17297e and has been held since. Its core of 1,667.52 x 1,115.10 um covers
1,859,452 um2. The macros take 405,676 um2 of it and their halos inside the
core 62,421 um2, which leaves 1,391,354 um2 for the standard cells. That
netlist, about 779,000 um2 with scan flops, filled 56.0% of it. The
floorplan stage stops if a netlist needs a larger core at 56%.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - area (mm2)
     - share of core
   * - standard cells (estimate)
     - 0.65
     - 40%
   * - macros
     - 0.41
     - 25%
   * - macro halos
     - 0.06
     - 4%
   * - free area between the cells
     - 0.51
     - 31%

Setup margins by stage
~~~~~~~~~~~~~~~~~~~~~~

Each repair before routing works on an estimate of the wires. It therefore
repairs setup to a margin that covers the change from its estimate to the
extracted routes. The wire values of both estimates are fitted per layer to the
maximum-RC extraction of a routed database, as sign-off extracts it (run
record "Correlation with sign-off's parasitics").

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - stage
     - setup margin
     - covers
   * - clock tree
     - 0.30 ns
     - the placement estimate against the global routes, where the Steiner
       trees miss the detours around congestion and the largest nets read
       44% low
   * - global route
     - 0.15 ns
     - the global-route estimate against the extracted detailed routes,
       measured at 0.128 ns on route 4's netlist
   * - repair after routing
     - 0
     - nothing, since it works on sign-off's own extraction
   * - downsizing after routing
     - 0.02 ns
     - revision B's setup repair, which works to 20 ps and would resize
       every endpoint left under it

Detailed routing starts only from a global route without overflow that
comes within 0.3 ns of setup at the slow corner, because the global-route
estimate reads paths of short local nets up to about 0.45 ns slow.
Transitions are repaired to 0.65 ns in every stage. Nets are buffered beyond
450 um, the length at which an x1 driver reaches 0.65 ns at the slow corner
once the detour of the routes over their pins is allowed for.

The setup repair at global route can place buffers in series, each driving
only the next, where the global-route estimate reads short nets slow. Such
chains are removed after the repair, and the gates are then sized again
without new buffers. Sign-off limits register clock pins to 150 ps at the
typical corner, which is about 190 ps at the slow corner. The repair after
routing therefore makes a clock driver one size larger where its registers
see more than 180 ps at the slow corner. A far register on an
``sg13g2_buf_16``, where the wire sets the transition, gets a buffer of its
own beside it.

The first repair round after routing sizes cells one step down where the
output of the cell has more than 0.3 ns of setup slack, and undoes each
change on a path that then ends under 20 ps. The resized cells are routed
again, and the second and third rounds repair with sizing alone what the new
routes cost. Hold and transitions are repaired after the downsizing with the
usual margins.

Hold buffers and revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers are limited to 8% of the standard-cell area in both revisions.
On the estimate this is about 52,000 um2, or about 3,200
``sg13g2_dlygate4sd3_1`` cells.

Revision B raises the hold uncertainty to 60 ps and cuts the maximum
transition to 0.7 ns. It is met by an ECO on the routed revision A database
that adds or resizes at most 1,500 cells and moves none by more than 5 um.
The size of the ECO is set by the endpoints whose hold slack at 40 ps of
uncertainty is under 20 ps, and by the nets whose transition lies between
0.7 and 1.0 ns. Revision A is repaired with a hold margin and a slew margin
chosen to keep these two counts together well under 1,500. Each revision A
run reports both counts at both corners, and the ECO script is tried on the
first routed database.

Three sources that would otherwise fill the budget are removed by design:

- the early SRAM clocks remove most SRAM input hold paths
- the scan order follows the clock-tree leaves
- the clock nets already meet 0.7 ns

Placement keeps white space spread across the core for the ECO cells.

The ECO repairs on sign-off's own extraction, so it repairs transitions and
capacitance without margin and hold with 10 ps. A margin on transitions would
buffer nets that already meet 0.7 ns, and the new buffers can route longer
than estimated (run revb 2).

Planned size
~~~~~~~~~~~~

Each unit was first estimated from its products, sums and held registers in
IHP cells, which include no full adder. The estimate came to 32,400 cells at
``INTERP_TAPS`` = 4 and 34,600 at 6, with about 1,100 cells a tap. The first
synthesis counted each module at 4, 6 and 8 taps, and ``INTERP_TAPS`` was
set to 4, the value nearest the estimate. At that setting the flat netlist
has 56,841 cells without buffers and ties.

The planned size was therefore corrected from the estimate of about 32,000
cells to 57,000 cells, which the locked limits carry as ``cells``. The size
check in sign-off holds the synthesized netlist to 1.5 times that. Nothing is
padded or removed to approach either figure.

The table compares the estimate with the synthesized cells of each unit at
4 taps, counted with the hierarchy kept and without buffers. That run totals
60,379 cells. The flat run is about 6% smaller, because it optimizes across
module boundaries.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - unit
     - estimate
     - synthesized
     - cause of the difference
   * - ``farrow_interp``
     - 6,800
     - 17,142
     - Each Horner step after the first multiplies both carry-save words of
       the step before by the 12-bit mu, so that the chain has a single
       carry-propagate add, and is a tree of 29 rows of 32 bits. Each tap
       adds about 1,420 cells.
   * - ``tcm_acs``
     - 2,600
     - 12,884
     - The four candidates of every state are compared pairwise at once
       (48 compares from registered metric differences), the best state is
       found from all 28 state compares at once, and the phase and timing
       terms of all eight subsets are formed while the ACS runs.
   * - ``tcm_slicer``
     - 6,000
     - 11,066
     - Each symbol has eight phase and timing products for the two parity
       candidates, the previous step's timing term has a carry-save tree of
       its own, the 16 pair metrics of the eight 4D subsets are summed at
       once, and the first symbol's terms are held for its partner.
   * - ``lms_error``
     - 1,600
     - 4,690
     - Each rotator output is a 13-row radix-4 Booth tree of 29 bits in
       carry-save form, with the carry-propagate add in the next stage.
   * - ``derotator``
     - 3,000
     - 4,330
     - The same rotator structure as ``lms_error``, with the pair position
       and slip logic.
   * - ``tcm_reslice``
     - 1,900
     - 3,266
     - The final re-slice repeats the nearest-point search of both parities
       and the midpoint test, and each stage keeps its own registered copy of
       the size-dependent constants.
   * - ``timing_loop``
     - 1,200
     - 1,398
     - The three outcomes of the saturated step are added to mu side by side
       and only selected by the saturation test.
   * - ``carrier_loop``
     - 800
     - 1,098
     - The size and gain scaling is one variable shift, and the saturation
       limits are found from the top bits beside the adders.
   * - ``carrier_nco``
     - 2,800
     - 1,925
     - under the estimate
   * - ``tcm_traceback``
     - 1,400
     - 605
     - under the estimate
   * - ``deinterleaver``
     - 1,100
     - 890
     - under the estimate
   * - ``axi_lite_slave``, ``ctr_regs``
     - 2,600
     - 935
     - under the estimate
   * - wrappers and glue
     - 600
     - 150
     - under the estimate
   * - total
     - 32,400
     - 60,379
     - 56,841 flat

The units that exceed the estimate are the arithmetic ones. To meet 136 MHz
in a library without a full adder, they keep their products in carry-save
form, make their compares in parallel and register the intermediate words,
none of which the estimate counted. With the hierarchy kept, 6 taps give
63,175 cells and 8 taps 65,848.

Known limitations
-----------------

The accepted setting of 4 taps and the decision-directed loops bring the two
limitations below. Neither is a miss of a target.

Interpolator accuracy
~~~~~~~~~~~~~~~~~~~~~

With 4 taps the error of the interpolator itself is large at the larger
sizes. At :math:`\mu = 0.5` and without noise the reference model gives an
rms error of 1.07 :math:`\Delta_k` at 4096-QAM (0.28 with 6 taps, 0.09 with
8). This is more than the distance from a point to its decision boundary. The
error falls towards zero as :math:`\mu` approaches a whole sample. 4096-QAM therefore
decodes only while the sampling phase lies near a sample or the equalizer
removes the residual error. The testbench's 4096-QAM workload runs with a
timing offset of 3/256 sample.

Acquisition range
~~~~~~~~~~~~~~~~~

Both loops are decision directed, and their pull-in range shrinks with the
constellation. The table gives static carrier phase and timing offsets from
which the loops decode every byte from the second frame after a restart. The
figures come from closed-loop runs of the reference model on two-frame cases
from the case generator's transmitter and channel, with every combination of
the offsets' signs, at 4 and 8 taps, seeds 1 to 128. At 1024-QAM all 1,024
runs decoded the second frame. At 4096-QAM 1,022 of 1,024 did, and the two
others (seed 54, +0.0024 turn with -0.016 sample, at both tap counts) decoded
from the fourth frame at 8 taps and not within four frames at 4 taps. At 0.003 turn
and 0.02 sample, 163 of 192 runs at 4096-QAM (seeds 1 to 24) decoded the
second frame.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - size
     - carrier phase offset (turn)
     - timing offset (sample)
   * - 1024-QAM
     - 0.004
     - 0.024
   * - 4096-QAM
     - 0.0024
     - 0.016

From 64-QAM up, the first frame after a restart is not decoded cleanly. The
block has no acquisition aid beyond a carrier frequency loaded from
CARRIER_FREQ_INIT, and a restart flushes both loops. Larger phase or timing
offsets are therefore not acquired at the largest sizes. They are acquired at
a smaller size, and RESYNC then moves to the larger one. RESYNC keeps the
loop integrators, the phase and :math:`\mu`, which advance by the frequency
terms for every symbol while the decoder restarts. The new stream therefore
starts at the phase and timing of the running loops, less only the
proportional terms of the two or three discarded steps. The gains can then be
narrowed.

RTL freeze
----------

The RTL is frozen at commit 72c8a5f. A later change needs a reason from a
report, a review or a failing test. The figures below are fixed with the
frozen RTL and are measured at the ports by the ``test=latency`` run of the
testbench.

The freeze was first declared at commit d17297e. Commit caf1ed2 changed one
function of the slicer, because the squared distances missed setup on every
routed database (run route 6, -0.430 ns on 12 endpoints). Their path ran about
40 stages from the size register through a variable shift, the clip, a
multiplier and the sum. The size now also has a one-hot register, loaded from
``cfg_qam_k`` in the same cycle as ``qam_k``, which selects one of six fixed
scalings, and the product :math:`m(m+1)` comes from a table. The function's
output equals the old one for every error and size (a SAT proof of the two
function bodies in Yosys), the latencies and ports are unchanged, and the
netlist is 1.3% smaller.

Commit d3b2c9f changed FRAME_COUNT, because with the slicer change the
synthesized 32-bit increment came out as a ripple chain and missed setup by
0.94 ns after the clock tree. The carry into the upper 16 bits is now a
register of its own, loaded at each count with the lower half's test for
0xfffe, so each half's increment is 16 bits wide. The count seen at the
register port is unchanged (an induction proof in Yosys of the old and new
counters).

Commit 72c8a5f changed the carrier NCO, the timing loop and the error
rotator's phasor, because two tests of the testbench failed. After a RESYNC
from 16-QAM to 4096-QAM under a carrier offset of 0.001 turn per symbol
(``test=gear_shift``) the new stream was not decoded, since the phase and
:math:`\mu` took their frequency terms only with loop updates and fell behind
over the discarded steps. After a late partner (``test=commands``) the first
symbol's error was rotated back by a later phasor. The frequency terms are now
added for every sampled symbol and each symbol's phasor is queued until its
error rotation (datapath arithmetic, sections Carrier NCO, LMS error and
Timing loop). The latencies below are unchanged, and the netlist fills 55.1%
of the core at the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - value
     - limit
   * - LMS error latency, both symbols of a pair, from the ``eq_sym_`` input register to ``eq_err_``
     - 13 cycles
     - fixed
   * - carrier loop latency, first symbol of a pair
     - 14 cycles
     - 16 cycles
   * - timing loop latency, first symbol of a pair (the new fractional delay is first used by the ``eq_smp_`` sample of cycle 20 or 21, as the interface specification gives in section Data path timing)
     - 12 cycles
     - 15 cycles
   * - core (width x height)
     - 1,667.52 x 1,115.10 um
     - 55.1% standard-cell utilization at the floorplan (56.0% at commit d17297e)
   * - die (width x height)
     - 1,707.84 x 1,160.46 um
     -

The outline is that of section Outline, and sign-off holds it as goals in
its configuration. The netlist of commit 72c8a5f fills 55.1% of it at the
floorplan (766,130 um2 of standard cells with scan flops). The pin order along each edge is listed in
``runs/pin_order.csv``, written from the final database by
``flow/pin_order.py``.
