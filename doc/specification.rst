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

The ports, registers, commands and resets are specified in the interface
document. This document specifies the modulation, the code, the framing and the
datapath that produce what is seen there.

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
     - phase accumulator, quarter-wave sin/cos table, phasor registers
       duplicated for the derotator and for ``lms_error``
   * - ``carrier_loop``
     - decision-directed phase detector and second-order loop filter
   * - ``tcm_slicer``
     - nearest point and squared distance in each of the four 2D subsets,
       the eight 4D subset metrics, and the phase, timing and LMS error terms
       of every candidate subset; one pipeline serves both symbols of a pair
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
:math:`x = (2i-M+1)\Delta_k` and :math:`y = (2j-M+1)\Delta_k` (interface,
"Sample and symbol scales").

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
C and C to A, so each subset holds one point of every rotation orbit. The
points of A are the orbit representatives. The orbit index of the A point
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
constellation (:math:`m = 2k`), 23 at 4096-QAM. They are taken from the
information bit stream in this order, each field least significant bit first:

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
of its two pairs, keeps the pair :math:`w` with the smaller 4D squared distance
(pair 0 on a tie), and recovers :math:`q = 2w + y_2`,
:math:`\delta = (q - q_{prev}) \bmod 4` with :math:`q_{prev}` zero after a
restart, :math:`t = y_1 \oplus y_2`, and each orbit index by rotating the
decided point back by its subset's rotation count. Because :math:`q` is sent
differentially, the first step after a restart is decoded correctly only when
the carrier loop has locked in the quadrant of the transmitter's phase.

Framing
-------

The information bit stream is cut into bytes, the first bit of the stream
being bit 0 of the first byte. A frame is 2,040 bytes, the interleave of eight
codewords of 255 bytes: the transmitter sends byte :math:`j` of codeword
:math:`c` as byte :math:`8j + c` of the frame. The deinterleaver delivers the
frame in codeword order (interface, "Deinterleaver and RS port"). A frame fills
:math:`16320/(2m-1)` steps, 709.6 at 4096-QAM, so frames do not begin on step
boundaries.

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
     - carrier loop filter with the NCO phase add (gains are shifts); timing loop filter
   * - 12
     - carrier phase and timing :math:`\mu` registers updated (timing loop: 12 of at most 15)
   * - 13
     - sin/cos table
   * - 14
     - phasor registers at the derotator multipliers; the symbol entering at
       cycle 14 is the first derotated with the new phase (carrier loop: 14 of
       at most 16)

Symbols enter on even cycles only, so a phasor that landed on an odd cycle
would act at the next even one. The table leaves one even step of margin in
the carrier loop and three cycles in the timing loop.
