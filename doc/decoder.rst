Decoder back end
================

The decoder back end turns the survivor decisions and derotated symbols of the
trellis steps into the bytes delivered on ``rs_``. It contains three units:

- ``tcm_traceback`` keeps the survivor decisions in three 256x32 SRAMs, traces
  back 32 steps and delivers the decoded 4D subsets in step order
- ``tcm_reslice`` keeps both symbols of each step in a 256x48 SRAM, re-slices
  them in the decoded subset, demaps and differentially decodes the bits and
  packs them into bytes
- ``deinterleaver`` writes the bytes of a frame into one of two 256x64 SRAMs
  and drains the other to the RS decoder, codeword by codeword

Each SRAM is placed behind a wrapper (``sram_256x32``, ``sram_256x48``,
``sram_256x64``) that gates its clock. A bank is clocked only in the cycles in
which it is read or written.

Timing convention
-----------------

Steps are numbered 0, 1, 2, ... from the first step after a core reset, a
RESTART or a RESYNC. :math:`S_n` is the ``clk_core`` edge at which
``step_valid`` is sampled high for step :math:`n`, and "edge :math:`S_n + c`"
is the :math:`c`-th edge after it. Steps are at least four cycles apart
(:math:`S_{n+1} \ge S_n + 4`) and may be further apart by any amount. The
timings below are stated relative to the step edges and hold at any step
spacing.

.. list-table:: Step inputs (from ``tcm_acs``, registered)
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``step_valid``
     - one-cycle pulse per step
   * - ``step_decisions[15:0]``
     - bits :math:`[2s+1:2s]` are the survivor decision :math:`2y_2 + y_1` of state :math:`s`
   * - ``step_best_state[2:0]``
     - state with the smallest path metric after this step
   * - ``step_sym0_i``, ``step_sym0_q``, ``step_sym1_i``, ``step_sym1_q``
     - the two derotated symbols of the step, 12 bits each, the 16-bit
       derotated value shifted right arithmetically by 4

In the stored 12-bit values the point of column (or row) :math:`i` lies at
:math:`(2i - M + 1)\,2^{10-k}`, so one constellation step :math:`\Delta_k` is
:math:`2^{10-k}` LSB and the outermost points lie inside :math:`\pm 2^{10}`.

Survivor memory
---------------

The survivor memory follows the trace-back organization with LIFO addressing
and idle-bank clock gating described in "Efficient Implementation of
Trace-back Unit in a Reconfigurable Viterbi Decoder Fabric", section III.D
(Trace-back Unit).

Block :math:`b` contains steps :math:`32b` to :math:`32b+31`. It is written
into bank :math:`b \bmod 3`, step :math:`32b + j` at address :math:`j`, with
``step_decisions`` in bits [15:0]. Bits [31:16] are masked off and are not
written. Period :math:`p` is the time from :math:`S_{32p}` up to
:math:`S_{32p+32}`, in which block :math:`p` is written. In period :math:`p`
the three banks have these roles:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - role
     - bank
     - access
   * - write
     - :math:`p \bmod 3`
     - one write per step at address :math:`j`, at edge :math:`S_{32p+j}`
   * - traceback
     - :math:`(p-1) \bmod 3`
     - block :math:`p-1`, read during steps :math:`j` = 0 to 15 of the period
   * - decode
     - :math:`(p-2) \bmod 3`
     - block :math:`p-2`, read during steps :math:`j` = 16 to 31 of the period

Each step of the period reads two words, at edges :math:`S_n + 1` and
:math:`S_n + 2`, at addresses :math:`31 - 2j'` and :math:`30 - 2j'` with
:math:`j' = j \bmod 16`. A bank is therefore read in the reverse order of its
writes. The reads start in period 2, and in periods 0 and 1 only the write
bank is clocked.

A single trace state runs through both banks. At the first step of period
:math:`p` it starts from ``step_best_state`` of step :math:`32p - 1`, the last
step of block :math:`p-1`. Each word read for step :math:`m` is taken with the
trace state :math:`s = (s_2, s_1, s_0)` standing for the state after step
:math:`m`. It gives the decision :math:`d = 2y_2 + y_1` in bits
:math:`[2s+1:2s]`, the subset :math:`Y = 4y_2 + 2y_1 + s_2` of the branch into
:math:`s`, and the predecessor :math:`(s_1 \oplus y_2,\ s_0 \oplus y_1,\
s_2)`, which becomes the trace state (specification, section 4D trellis
code). After the 32 traceback words the trace state is the state after step
:math:`32p - 33`, the last step of block :math:`p-2`. The decode words then
give the subsets of block :math:`p-2`, last step first.

The decoded subset of step :math:`m` is therefore found by tracing back from
the best state after step :math:`32(\lfloor m/32 \rfloor + 2) - 1`, which is
between 33 and 64 steps after :math:`m`. Ties between path metrics are
resolved by ``tcm_acs`` alone.

Reversal buffer
---------------

The decoded subsets of a block pass through a buffer of 32 entries of 3 bits,
held as 16 pairs. Block :math:`q` is written during period :math:`q+2`, one
pair per step (two subsets, written four cycles after the step), and read
during period :math:`q+3`, one entry per step. Step :math:`32q + j` is held in
entry :math:`j` when :math:`q` is even and in entry :math:`31 - j` when
:math:`q` is odd.

The address order alternates from block to block. The decode of block
:math:`q+1` therefore writes each pair after the reads of block :math:`q` have
passed it. At the last entry of a block the read comes three cycles before
the write. The entry is read one cycle after the step, at edge
:math:`S_n + 1`, because the entry read first in a period is the one written
last, at edge :math:`S_{n-1} + 4`.

``decoded_valid`` is sampled high at edge :math:`S_n + 2` for every step
:math:`n \ge 96`, with ``decoded_subset`` holding the subset of step
:math:`n - 96`. Decoded subsets leave in step order 0, 1, 2, ... with a
decoding delay of exactly 96 steps. Steps 0 to 95 give no decoded subset.

Symbol store
------------

The symbol store holds the four 12-bit values of each step in one 48-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - value
   * - [11:0]
     - ``step_sym0_i``
   * - [23:12]
     - ``step_sym0_q``
   * - [35:24]
     - ``step_sym1_i``
   * - [47:36]
     - ``step_sym1_q``

Step :math:`n` is written at edge :math:`S_n` at address :math:`n \bmod 256`.
The word of step :math:`n - 96` is read at edge :math:`S_n + 2`, together with
its decoded subset, at address :math:`(n - 96) \bmod 256`. The single port
takes one write and one read per step, never in the same cycle. A word is read
96 steps after it is written, well inside the 256 steps of the store.

Re-slice
--------

Let :math:`M = 2^k` and let :math:`x` be one stored 12-bit value (a column
coordinate or a row coordinate of either symbol). For each index parity
:math:`\pi` the nearest index of that parity is

.. math::

   U = \lfloor x / 2^{10-k} \rfloor + M - 1, \qquad
   a_0 = \lfloor (U + 2)/4 \rfloor, \qquad
   a_1 = \lfloor U/4 \rfloor,

   i_\pi = 2\,\mathrm{clamp}(a_\pi,\ 0,\ M/2 - 1) + \pi .

A value exactly halfway between two points of the same parity takes the
larger index. A value beyond the outermost point of that parity takes that
point. Because the
2D subsets are cosets of :math:`2\mathbb{Z}^2`, the nearest point of a subset
is the nearest column of its column parity with the nearest row of its row
parity.

The decoded subset :math:`Y` names two pairs of 2D subsets (specification,
section 4D trellis code). For pair :math:`w` let
:math:`(i_{w,0}, j_{w,0})` and :math:`(i_{w,1}, j_{w,1})` be the nearest
points of the first and second symbol in their subsets of that pair, and

.. math::

   D_w = \sum_{s=0}^{1} \left(x_s - c(i_{w,s})\right)^2 + \left(y_s - c(j_{w,s})\right)^2,
   \qquad c(i) = (2i - M + 1)\,2^{10-k},

where :math:`(x_s, y_s)` are the stored values of symbol :math:`s`. The pair
chosen is :math:`w = 1` if :math:`D_1 < D_0` and :math:`w = 0` otherwise.

In each coordinate the two candidate indices differ by one, so
:math:`D_0 - D_1 = 4 \cdot 2^{10-k} \sum \sigma\,(x - c_{mid})`, summed over
the four coordinates, with :math:`c_{mid}` the midpoint of the two candidates
and :math:`\sigma = \pm 1` the sign of the pair 1 index minus the pair 0 index.
``tcm_reslice`` evaluates this sum, which is exact and needs no multiplier.

Demapping and differential decoding
-----------------------------------

Each chosen point :math:`(i, j)` lies in a 2D subset with rotation count
:math:`r` (A 0, D 1, B 2, C 3). Rotating it back :math:`r` times by 90 degrees
gives the point :math:`(i_A, j_A)` of subset A:

.. list-table::
   :header-rows: 1

   * - :math:`r`
     - :math:`i_A`
     - :math:`j_A`
   * - 0
     - :math:`i`
     - :math:`j`
   * - 1
     - :math:`j`
     - :math:`M - 1 - i`
   * - 2
     - :math:`M - 1 - i`
     - :math:`M - 1 - j`
   * - 3
     - :math:`M - 1 - j`
     - :math:`i`

and the orbit index :math:`o = i_A/2 + (M/2)(j_A/2)`. With
:math:`Y = 4y_2 + 2y_1 + y_0`, the step's bits are

.. math::

   q = 2w + y_2, \qquad \delta = (q - q_{prev}) \bmod 4, \qquad t = y_1 \oplus y_2,

after which :math:`q_{prev}` takes :math:`q`. :math:`q_{prev}` is zero after
a core reset, a RESTART or a RESYNC. In stream order, the :math:`4k - 1` bits
of the step are :math:`\delta` bit 0, :math:`\delta` bit 1, :math:`t`, the
:math:`2k - 2` bits of :math:`o_1` and then those of :math:`o_2`, each least
significant bit first (specification, section Bit mapping).

Byte packing
------------

The bits of each decoded step are appended to the byte packer at edge
:math:`A_m = S_{m+96} + 9`. The first bit of the stream after a reset, a
RESTART or a RESYNC (bit 0 of :math:`\delta` of step 0) is bit 0 of the first
byte. Each later bit fills the next bit of the byte, from bit 0 to bit 7.
Whole bytes leave one per cycle at edges :math:`A_m + 1` to :math:`A_m + 3`,
and the deinterleaver samples ``byte_valid`` high at edges :math:`A_m + 2` to
:math:`A_m + 4`, at most three bytes per step. Bits of an incomplete byte
wait for the next step.

A SLIP_BYTE pulse (``slip_byte``) sampled at edge :math:`E` discards the first
bit of the first step whose append edge :math:`A_m` is later than :math:`E`.
That step contributes :math:`4k - 2` bits, and the byte boundary moves one bit
later in the stream. Several pulses before the same append edge discard one
bit.

Deinterleaver banks
-------------------

A frame is 2,040 bytes. Byte :math:`8j + c` of a frame is byte :math:`j` of
codeword :math:`c` (specification, section Framing). Each bank holds one
frame, with byte :math:`j` of codeword :math:`c` in row :math:`j` (0 to 254)
and lane :math:`c` (bits :math:`[8c+7:8c]`). A byte accepted from
``tcm_reslice`` at edge :math:`B` is written with the lane's byte mask at edge
:math:`B + 1`.

One bank fills while the other drains. The filling bank counts the bytes of
its frame. The frame is complete at the edge :math:`B` at which the bank
accepts byte 2,039, and then:

- if the draining bank is empty, the banks swap roles. The completed bank
  drains, and the empty one fills from byte 0 of the next frame.
- otherwise the completed frame is dropped, ``frame_overflow`` is high for one
  cycle after edge :math:`B`, and the same bank fills the next frame from its
  byte 0.

The draining bank is empty when the last byte of its frame transferred on
``rs_`` at an edge before :math:`B`. Both banks are empty after a core reset.
Frame boundaries in the byte stream do not move when a frame is dropped.

The draining bank delivers codeword 0 bytes 0 to 254, then codeword 1, and so
on to codeword 7, reading one row for each byte. When the draining bank was
empty at :math:`B`, ``rs_valid`` rises with the first byte at edge
:math:`B + 4`. From then on one byte can transfer in each cycle in which
``rs_ready`` is high, and a frame drains in 2,040 cycles at the least.

A SLIP_FRAME pulse (``slip_frame``) sampled at edge :math:`E` discards the
first byte accepted after :math:`E` that would be byte 0 of a frame in the
filling bank. That frame and every later one start one byte later. Several
pulses before that byte discard one byte.

RS port
-------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - port
     - dir
     - meaning
   * - ``rs_data[7:0]``
     - out
     - byte, register output
   * - ``rs_sof``
     - out
     - high with codeword 0 byte 0 of a frame, register output
   * - ``rs_valid``
     - out
     - ``rs_data`` and ``rs_sof`` are valid, register output
   * - ``rs_ready``
     - in
     - the RS decoder takes the byte

A byte transfers at each edge at which ``rs_valid`` and ``rs_ready`` are both
high. While ``rs_valid`` is high and ``rs_ready`` is low, ``rs_data`` and
``rs_sof`` hold. ``rs_ready`` reaches only the next-state logic of the port
registers and of a four-byte buffer behind them, and no output depends on it
within a cycle. Rows are read ahead only while the four buffer places and the
port register can take all bytes already in flight. A low ``rs_ready``
therefore does not stall the SRAM read.

``frame_delivered`` is high for one cycle after the edge at which a byte with
``rs_sof`` transfers. ``frame_overflow`` is high for one cycle after each
dropped frame. Both go to the register file.

Restart and reset
-----------------

RESTART and RESYNC both raise ``decoder_flush`` for one cycle. At the edge
at which it is high, the units of the back end up to the filling side of the
deinterleaver return to their reset state:

- step, block and address counters to zero
- trace state and :math:`q_{prev}` to zero
- the byte packer empty and pending slips cleared
- the filling bank back to row 0, lane 0 of a new frame

The filling bank keeps its role. A byte arriving at that edge is dropped.
The draining side is not touched, and a frame whose last byte was accepted at
an earlier edge drains whole under valid/ready. The deinterleaver marks such
a frame as one of the previous stream. The transfer of its first byte counts
in FRAME_COUNT but does not set LOCKED_FRAMES.

While ``core_rst_n`` holds the clears, each unit returns to its reset state,
both banks are empty and a frame being drained is abandoned. ``rs_valid`` and
``rs_sof`` are reset through their D inputs one edge after the core reset is
sampled. A byte that ``rs_valid`` offered in the cycle before that edge
therefore still transfers if ``rs_ready`` is high at it. The SRAM contents
are not cleared, because no word is read before it has been written again.
Decoding restarts with step 0, whose subset leaves 96 steps later.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - edge
   * - step :math:`n` written to its survivor bank and to the symbol store
     - :math:`S_n`
   * - subset of step :math:`n - 96` sampled on ``decoded_valid``
     - :math:`S_n + 2`
   * - bits of step :math:`n - 96` appended to the byte packer
     - :math:`S_n + 9`
   * - bytes completed by those bits accepted by the deinterleaver
     - :math:`S_n + 11` to :math:`S_n + 13`
   * - first byte of a completed frame on ``rs_valid`` (draining bank empty)
     - :math:`B + 4`

SRAM wrappers
-------------

Each wrapper has the ports below and instantiates one
``RM_IHPSG13_1P_256xW_c2_bm_bist`` macro (W = 32, 48, 64).

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - ``clk_core``, gated by a ``clock_gate`` with ``enable`` before it reaches ``A_CLK``
   * - ``scan_en``, ``scan_mode``
     - in
     - ``scan_en`` opens the gate. ``scan_mode`` holds ``A_MEN``, ``A_REN`` and ``A_WEN`` low.
   * - ``enable``
     - in
     - an access in this cycle
   * - ``write``
     - in
     - write when high, read when low
   * - ``address[7:0]``
     - in
     - word address
   * - ``write_data``, ``write_mask``
     - in
     - data and bit mask of a write
   * - ``read_data``
     - out
     - ``A_DOUT``, valid in the cycle after a read

``A_DLY`` is tied to 1 and the BIST port is tied off. Each ``A_DOUT`` bit that
is used goes straight to a register in the unit, with no logic between,
because the read takes most of the cycle (specification, section Read timing
and the early SRAM clock).
