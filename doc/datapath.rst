Datapath arithmetic
===================

The loop core is a chain of fixed-point pipelines. On the sample side it
contains the Farrow interpolator and the timing loop. On the symbol side it
contains the derotator, slicer, add-compare-select (ACS), carrier loop,
carrier NCO and LMS error rotator. All values are two's complement integers.
Below, :math:`k` is QAM_K, :math:`M = 2^k` and :math:`\Delta = 2^{14-k}`.
:math:`x \gg s` is the arithmetic right shift
(:math:`\lfloor x / 2^s \rfloor`). :math:`\operatorname{sat}_n(x)` limits
:math:`x` to :math:`[-(2^{n-1}-1),\ 2^{n-1}-1]`, which makes each saturation
symmetric. :math:`\operatorname{rnd}(x, s) = \lfloor x/2^s + 1/2 \rfloor` is
rounding half up.

Pipeline timing
---------------

Cycle 0 is the cycle in which the first symbol of a pair is in the ``eq_sym_``
input register. A cycle number in the table is the cycle in which the register
holds the value.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - cycle
     - unit
     - registers
   * - 0, 2
     - ``derotator``
     - input register, first and second symbol
   * - 1, 3
     - ``derotator``
     - products as sum and carry words
   * - 1, 3
     - ``carrier_nco``, ``timing_loop``
     - carrier phase and :math:`\mu` with the frequency term of the first and
       second symbol, the phasor of that symbol in the queue
   * - 2, 4
     - ``derotator``
     - derotated symbol :math:`z`
   * - 3, 5
     - ``tcm_slicer``
     - stage A: nearest point and error of each index parity
   * - 3, 5
     - ``carrier_nco``
     - phasor copy at the derotator with the frequency term of the first and
       second symbol
   * - 4, 6
     - ``tcm_slicer``
     - stage B: 2D distances and error products
   * - 5
     - ``tcm_slicer``
     - first symbol held for its partner, with its phase and timing terms
   * - 7
     - ``tcm_slicer``
     - 4D subset metrics and the second symbol's candidate terms
   * - 8
     - ``tcm_acs``
     - path metrics and survivor decisions, phase error of every 4D subset,
       timing error of every 2D subset of the first symbol
   * - 9
     - ``tcm_acs``
     - best state, decision selects, path metric differences
   * - 10
     - ``tcm_acs``, ``carrier_nco``
     - tentative decision, selected error terms, ``step_`` outputs, phasor
       copy at the error rotator for the first symbol
   * - 11
     - ``carrier_loop``, ``timing_loop``, ``lms_error``
     - loop filter outputs, products of the first symbol's error
   * - 12
     - ``carrier_nco``, ``timing_loop``, ``lms_error``
     - carrier phase, :math:`\mu` and window with the proportional terms,
       phasor copy at the error rotator for the second symbol, sums of the
       first error
   * - 13
     - ``carrier_nco``, ``lms_error``
     - table outputs, ``eq_err_`` of the first symbol, products of the second
   * - 14
     - ``carrier_nco``, ``lms_error``
     - phasor copy at the derotator with the proportional term, sums of the
       second error
   * - 15
     - ``lms_error``
     - ``eq_err_`` of the second symbol

Each stage is started by a valid bit of its own. A pair whose second symbol
arrives later than cycle 2 (after SLIP_PAIR, or with a gap in
``eq_sym_valid``) is processed from the arrival of the second symbol, and all
its step events move by the same delay. The error of the second symbol leaves
13 cycles after its own cycle 0, and that of the first symbol two cycles
before it. The first symbol's error is still rotated back by the phasor that
derotated it, which waits in the queue (section Carrier NCO).

Derotator
---------

A symbol is accepted into the input register when ``eq_sym_valid`` is sampled
high, unless SLIP_PAIR is pending. Accepted symbols alternate between first
and second of a pair, starting with a first symbol after reset, RESTART or
RESYNC.

The phasor at the derotator is :math:`(C, S)`, 12 bits each, the cosine and
sine of the carrier phase at scale 2048, as the derotator's copy holds it in
the symbol's cycle 0. With the input symbol :math:`(y_i, y_q)`:

.. math::

   z_i = \operatorname{sat}_{16}\big((y_i C + y_q S + 1024) \gg 11\big), \qquad
   z_q = \operatorname{sat}_{16}\big((y_q C - y_i S + 1024) \gg 11\big)

The two products of each output and the rounding constant are registered as
a sum word and a carry word of 29 bits, which the next stage adds. The error
rotator is built the same way.

SLIP_PAIR is pending from the edge at which ``slip_pair`` is sampled high,
that edge included, until the next edge at which ``eq_sym_valid`` is sampled
high. The symbol sampled at that edge is discarded and gets no ``eq_err_``
output, but it advances the carrier phase and :math:`\mu` like any other
sampled symbol.

Slicer
------

Nearest point of each parity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each coordinate :math:`x` of :math:`z` (:math:`z_i` with column parity,
:math:`z_q` with row parity) and each index parity :math:`p`, the slicer finds
the nearest coordinate :math:`n\Delta` among the points whose index has parity
:math:`p`, where :math:`n = 2i - M + 1` is odd. With
:math:`v = x + 2^{14} + (1 - 2p)\Delta`:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - condition
     - :math:`n`
     - error :math:`e`
   * - :math:`v < 0`
     - :math:`1 - M + 2p`
     - :math:`\operatorname{sat}_{16}(x + 2^{14} - (1 + 2p)\Delta)`
   * - :math:`v \ge 2^{15}`
     - :math:`M - 3 + 2p`
     - :math:`\operatorname{sat}_{16}(x - 2^{14} + (3 - 2p)\Delta)`
   * - otherwise
     - :math:`4\lfloor v / 4\Delta \rfloor + 2p + 1 - M`
     - :math:`(v \bmod 4\Delta) - 2\Delta`

In each case :math:`e = x - n\Delta` before saturation. A coordinate exactly
half-way between two points of the parity takes the upper point. The 2D subset
of index parities :math:`(p_i, p_j)` is A (0, 0), D (1, 0), C (0, 1) or
B (1, 1), and its nearest point is :math:`(n_i(p_i), n_q(p_j))`, with errors
:math:`(e_i(p_i), e_q(p_j))`.

Squared distances
~~~~~~~~~~~~~~~~~

Each error is quantized to :math:`\Delta/8` and reconstructed at the
interval's midpoint, which gives a squared distance in units of
:math:`\Delta^2/64` less a constant that is the same for every candidate:

.. math::

   \bar e = \min(\max(e \gg (11 - k),\ -32),\ 31), \qquad
   a = \begin{cases} \bar e & \bar e \ge 0 \\ -1 - \bar e & \bar e < 0 \end{cases},
   \qquad D_1 = a(a+1)

The 2D distance of a subset is :math:`D_2 = D_{1,i}(p_i) + D_{1,q}(p_j)` (11
bits, at most 1984). The 4D metric of subset :math:`Y` adds the 2D distances of
the first and second symbol for each of its two pairs (specification, section
4D trellis code) and keeps the smaller sum (12 bits, at most 3968). The pair
select bit :math:`w_Y` is 1 only when the sum of pair 1 is strictly smaller.

Candidate error terms
~~~~~~~~~~~~~~~~~~~~~

The error terms use :math:`z' = z \gg 3` (13 bits). For every 2D subset
:math:`c = (p_i, p_j)` of a symbol the phase term is

.. math::

   P(c) = z'_q\, n_i(p_i) - z'_i\, n_q(p_j)

which is :math:`\operatorname{Im}(z\,d^*)/8\Delta` for the candidate point
:math:`d`. The timing terms pair the first symbol of the step with the second
symbol of the previous step (primed):

.. math::

   T_0(c) = n_i(p_i)\, z'^{\prime}_i + n_q(p_j)\, z'^{\prime}_q, \qquad
   T_{prev} = z'_{0,i}\, n'_i + z'_{0,q}\, n'_q

where :math:`z'^{\prime}` is :math:`z'` of the previous second symbol,
:math:`(n'_i, n'_q)` its tentative decision, and :math:`z'_0` is :math:`z'` of
the first symbol. Both are zero after reset, RESTART or RESYNC. Products are
19 bits and the terms 20 bits.

The two symbols of the step go to the decoder back end as
:math:`z \gg 4` (12 bits).

Add-compare-select
------------------

Path metrics are 15 bits wide and wrap modulo :math:`2^{15}`. The branch
metrics are at most 3968, and any state is reached from any other in two
steps. The metrics in a step therefore differ by at most 11,904, which is
below :math:`2^{14}`. A metric :math:`a` precedes :math:`b` when
:math:`(a - b) \bmod 2^{15} \ge 2^{14}`. All path metrics are zero after reset,
RESTART or RESYNC.

For new state :math:`s = 4s_2 + 2s_1 + s_0` and the branch with survivor
decision :math:`b = 2y_2 + y_1`, the candidate is
:math:`(\mathrm{PM}[\mathrm{pred}(s, b)] + \mathrm{BM}[4y_2 + 2y_1 + s_2])
\bmod 2^{15}`, with the predecessor given in the specification, section 4D
trellis code. The selection is a two-level tree in which a later candidate
wins only when it strictly precedes:

1. :math:`w_{01}` is 1 if candidate 1 precedes candidate 0, else 0.
2. :math:`w_{23}` is 3 if candidate 3 precedes candidate 2, else 2.
3. The survivor is :math:`w_{23}` if its candidate precedes that of
   :math:`w_{01}`, else :math:`w_{01}`.

The best state is found by the same rule on the new path metrics, over the
pairs (0, 1), (2, 3), (4, 5), (6, 7), then over the two winners of 0 to 3 and
of 4 to 7, then over the last two. Ties therefore go to the lower state number.

The hardware forms the same results in a shorter way. A compare of two
candidates takes the difference of their predecessor metrics, registered in
the cycle after the ACS of the previous step. It adds the difference of their
branch metrics modulo :math:`2^{15}` and keeps the top bit. The metrics of a
step lie within :math:`2^{14}` of each other, and the modulo order is then a
total order among them. The best state is therefore also the lowest-numbered
state that no other state strictly precedes, and it is computed that way.

The tentative decision of the step is the subset :math:`Y = 4y_2 + 2y_1 + s_2`
on the surviving branch into the best state (:math:`s_2` is bit 2 of the best
state), with its pair :math:`w_Y`. The pair gives the 2D subsets :math:`c_0`
and :math:`c_1` of the first and second symbol. The ACS registers the terms
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - term
     - value
   * - phase error (21 bits)
     - :math:`E_\varphi = P_0(c_0) + P_1(c_1)`
   * - timing error (21 bits)
     - :math:`E_\tau = T_{prev} - T_0(c_0)`
   * - LMS errors
     - :math:`(e_i, e_q)` of :math:`c_0` for the first symbol and of :math:`c_1` for the second
   * - previous decision
     - :math:`(n_i, n_q)` of :math:`c_1`, kept for the next step's :math:`T_{prev}`

The phase error is formed for every 4D subset with its own pair, and
:math:`T_{prev} - T_0(c)` for every 2D subset :math:`c`, while the ACS runs.
The decision then only selects them.

:math:`E_\tau` is the Mueller-Muller detector
:math:`\operatorname{Re}(d'^{*} z_0 - d_0^{*} z')/8\Delta`. It is negative when
the symbols are sampled late.

Carrier loop
------------

The phase error is scaled to :math:`2^{-24}` turn per unit of phase error,
independent of the constellation size, and filtered with the shifts of
CARRIER_GAIN:

.. math::

   N = E_\varphi \cdot 2^{10-k}, \qquad
   P = \operatorname{sat}_{24}(\operatorname{rnd}(N, \mathrm{KP})), \qquad
   I \leftarrow \operatorname{sat}_{24}(I + \operatorname{rnd}(N, \mathrm{KI}))

:math:`I` is CARRIER_FREQ in :math:`2^{-24}` turn per symbol. It is zero after
reset and CARRIER_FREQ_INIT after restart. :math:`N` is near
:math:`2^{24}\varphi` for a small phase error of :math:`\varphi` turn. The
default shifts 4 and 10 then give a damping near 0.7 and a natural frequency
near 0.044 radian per step.

Carrier NCO
-----------

The 24-bit phase :math:`\theta` (turn :math:`= 2^{24}`) is zero after reset
and restart. It advances by the frequency term for every symbol sampled on
``eq_sym_`` and by the proportional term for every carrier loop update, modulo
:math:`2^{24}`:

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - event
     - edge
     - add
   * - symbol sampled at edge :math:`E`
     - :math:`E+1`, the end of the symbol's cycle 0
     - :math:`\theta \leftarrow \theta + I`
   * - carrier loop update of a pair
     - the end of cycle 11 of the pair
     - :math:`\theta \leftarrow \theta + P`
   * - both at one edge
     -
     - :math:`\theta \leftarrow \theta + I + P`

:math:`I` is the value that CARRIER_FREQ holds in the symbol's cycle 0, the
cycle after edge :math:`E`. It is the integrator after the latest loop update
loaded by then. :math:`P` is the proportional term of the update. Every
sampled symbol counts: accepted ones, the one that SLIP_PAIR discards, and
those that a RESTART or RESYNC flush drops. At a RESTART flush edge
:math:`\theta` becomes zero and no add is made. A symbol sampled at that edge
belongs to the old stream and still adds, at the next edge, the CARRIER_FREQ
that the restart loaded (CARRIER_FREQ_INIT). RESYNC changes neither
:math:`\theta` nor :math:`I`. In regular traffic the phase therefore takes a
frequency term in every odd cycle of a pair and the proportional term in
cycle 12.

The phasor is computed from :math:`q = \theta[23:22]`,
:math:`c = \theta[21:16]` and :math:`f = \theta[15:10] - 32`. The quarter-wave
table has 64 entries at the interval midpoints (generated by
``model/carrier_table.py`` into ``rtl/carrier_table_pkg.sv``):

.. math::

   T[c] = \operatorname{rnd}\big(2048 \sin(2\pi (c + 0.5)/256)\big), \qquad
   G[c] = \operatorname{rnd}\big(16\pi \cos(2\pi (c + 0.5)/256)\big)

with rnd to the nearest integer, half up. The first-order correction and the
quadrant give

.. math::

   s = \operatorname{sat}_{12}\big(T[c] + ((f\,G[c] + 32) \gg 6)\big), \qquad
   u = \operatorname{sat}_{12}\big(T[63-c] - ((f\,G[63-c] + 32) \gg 6)\big)

.. list-table::
   :header-rows: 1

   * - :math:`q`
     - 0
     - 1
     - 2
     - 3
   * - :math:`(C, S)`
     - :math:`(u, s)`
     - :math:`(-s, u)`
     - :math:`(-u, -s)`
     - :math:`(s, -u)`

Phase 0 gives (2047, 0), which is also the reset value of both phasor copies.
The largest error against the exact cosine and sine is 1.25 LSB. The table
is one register stage and the copy at the derotator is loaded in the next
cycle, so the phase of cycle :math:`t` is in the derotator's copy in cycle
:math:`t+2`. The frequency term of a symbol sampled at edge E is first used
for a symbol sampled at edge E+3 or later, the next symbol but one in
regular traffic. The proportional term of a pair is first used for the
symbol at cycle 14.

The copy at the error rotator is loaded from a queue of five entries. In
cycle 0 of each accepted symbol the derotator's copy, which is the phasor
that derotates the symbol, is written into the queue in arrival order. The
entries are read in the same order, a first symbol's in the cycle before its
pair's decision and a second symbol's two cycles later, so each error is
rotated back by the phasor that derotated its symbol, however long a first
symbol waits for its partner. A symbol waits at least nine cycles and
decisions come at least four cycles apart, so at most five phasors are held.
A RESYNC drops the entries of the pairs not yet decided and keeps the
second symbol's entry of a pair whose decision is made, and a RESTART
empties the queue.

LMS error
---------

With the phasor :math:`(C, S)` that derotated the symbol, from the error
rotator's copy, and the selected error :math:`(e_i, e_q)`:

.. math::

   \mathtt{eq\_err\_i} = \operatorname{sat}_{14}\big((e_i C - e_q S + 1024) \gg 11\big), \qquad
   \mathtt{eq\_err\_q} = \operatorname{sat}_{14}\big((e_q C + e_i S + 1024) \gg 11\big)

One rotator serves both symbols, the second two cycles after the first.

Timing loop
-----------

The timing error is scaled to :math:`2^{-16}` sample and filtered with the
shifts of TIMING_GAIN:

.. math::

   N_t = 16 E_\tau, \qquad
   P_t = \operatorname{sat}_{17}(\operatorname{rnd}(N_t, k - 1 + \mathrm{KP})), \qquad
   I_t \leftarrow \operatorname{sat}_{16}(I_t + \operatorname{rnd}(N_t, k - 1 + \mathrm{KI}))

:math:`I_t` is TIMING_FREQ in :math:`2^{-16}` sample per symbol, zero after
reset and restart. The fractional delay :math:`\mu` (16 bits) and the window
offset :math:`W` advance by a step :math:`A` for every symbol sampled on
``eq_sym_`` and for every timing loop update, at the same edges as the carrier
phase (section Carrier NCO):

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - event
     - edge
     - step
   * - symbol sampled at edge :math:`E`
     - :math:`E+1`, the end of the symbol's cycle 0
     - :math:`A = I_t`
   * - timing loop update of a pair
     - the end of cycle 11 of the pair
     - :math:`A = P_t`
   * - both at one edge
     -
     - :math:`A = \operatorname{sat}_{17}(I_t + P_t)`

:math:`I_t` is the value that TIMING_FREQ holds in the symbol's cycle 0.
Every sampled symbol counts, and a RESTART flush edge makes no add, as for
the carrier phase. RESYNC changes neither :math:`\mu`, :math:`W` nor
:math:`I_t`. With :math:`p = \mu + A`, each step gives

.. math::

   \mu \leftarrow p \bmod 2^{16}, \qquad
   \omega = \lfloor p / 2^{16} \rfloor \in \{-1, 0, 1\}, \qquad
   W \leftarrow W - \omega

The window offset :math:`W` is 2 after reset and restart and stays within 0
to 4. A result of -1 sets :math:`W` to 1 and pulses ``history_high``, because
the window ran off the newest end. A result of 5 sets it to 3 and pulses
``history_low``. The pulse is high in the cycle after the edge that made the
step. Either recentring moves the interpolation position by one symbol, and
one symbol is then repeated or skipped.

Interpolator
------------

The history holds ``INTERP_TAPS`` + 4 samples of each component, the newest
first. Output :math:`n` interpolates at :math:`b + \mu_n/2^{16}` with
:math:`b = 2n + 6 - W_n`, where :math:`\mu_n` and :math:`W_n` are the values
in the timing loop's registers in the cycle in which the output's window is
selected. With :math:`W = 2` and :math:`\mu = 0`, output :math:`n` is sample
:math:`2n + 4`. With :math:`N` = ``INTERP_TAPS`` and
:math:`x_j = x[b - N/2 + 1 + j]`, :math:`j = 0 \ldots N-1`:

.. math::

   v_m = \Big(\sum_{j=0}^{N-1} C_m[j]\, x_j\Big) \gg 9, \qquad m = 0 \ldots 3

The coefficients :math:`C_m[j]` are integers at scale :math:`2^{13}`,
generated by ``model/farrow_design.py``, which writes them into
``rtl/farrow_coefficients_pkg.sv``. They are a least-squares fit of the ideal
fractional delay over 0 to 0.32 cycle per sample and over :math:`\mu` in
[0, 1), rounded to integers, and the tables below give the values that the
design uses. In the band up to 0.3125 cycle per sample, the largest error of
the rounded coefficients is -20 dB at 4 taps, -32 dB at 6 taps and -42 dB at
8 taps, at the band edge.

.. list-table:: :math:`C_m[j]` at 4 taps
   :header-rows: 1

   * - :math:`m`
     - :math:`j` = 0
     - 1
     - 2
     - 3
   * - 0
     - 17
     - 8178
     - -6
     - 13
   * - 1
     - -5090
     - -1791
     - 8460
     - -2804
   * - 2
     - 7365
     - -12508
     - 5838
     - 530
   * - 3
     - -2278
     - 6115
     - -6115
     - 2278

.. list-table:: :math:`C_m[j]` at 6 taps
   :header-rows: 1

   * - :math:`m`
     - :math:`j` = 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 0
     - -12
     - 25
     - 8173
     - -6
     - 18
     - -10
   * - 1
     - 1477
     - -6279
     - -991
     - 8334
     - -3290
     - 1060
   * - 2
     - -1888
     - 9246
     - -14221
     - 6878
     - 323
     - -649
   * - 3
     - 413
     - -2974
     - 7033
     - -7033
     - 2974
     - -413

.. list-table:: :math:`C_m[j]` at 8 taps
   :header-rows: 1

   * - :math:`m`
     - :math:`j` = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 5
     - -18
     - 31
     - 8170
     - -7
     - 22
     - -14
     - 4
   * - 1
     - -503
     - 2132
     - -6948
     - -561
     - 8298
     - -3586
     - 1485
     - -400
   * - 2
     - 604
     - -2769
     - 10282
     - -15110
     - 7373
     - 252
     - -847
     - 298
   * - 3
     - -102
     - 641
     - -3344
     - 7494
     - -7494
     - 3344
     - -641
     - 102

The evaluation uses the upper 12 bits :math:`\mu_h = \lfloor \mu / 16 \rfloor`:

.. math::

   t_2 = ((v_3 \mu_h) \gg 12) + v_2, \quad
   t_1 = ((t_2 \mu_h) \gg 12) + v_1, \quad
   y = ((t_1 \mu_h) \gg 12) + v_0, \quad
   \mathtt{eq\_smp} = \operatorname{sat}_{14}((y + 2) \gg 2)

All of :math:`v_m`, :math:`t` and :math:`y` fit in 20 bits. The I and Q
components share one pipeline, with Q one cycle behind I. ``eq_smp_valid`` for
output :math:`n` is high in the cycle after edge :math:`S + N/2 + 14 + 2n`,
where :math:`S` is the edge that samples sample 0. It is therefore high in
alternate cycles without a gap. The window of an output is selected eight
cycles before its ``eq_smp_valid`` cycle. A new :math:`\mu` is used by the
first output whose window is selected in or after the cycle in which the
timing loop register holds it.

Restart
-------

A restart returns the loop state to its reset values, apart from the carrier
loop integrator, which takes CARRIER_FREQ_INIT. This state contains the valid
bits, the slip and pair state, path metrics, the previous-step terms, the
loop integrators, phase, :math:`\mu`, window, phasor copies, the phasor queue and
the output registers. Pipeline data registers and the sample history are not
cleared, because nothing reads them before new values arrive behind a valid
bit.

A RESYNC returns only the part of this state that belongs to the derotator
and the decoder to its reset values. That part is the valid bits, the slip
and pair state, path metrics and the previous-step terms, and the queued
phasors of the pairs not yet decided are discarded. The loop integrators,
phase, :math:`\mu`, window, phasor copies and the LMS error pipeline keep
running. The phase and :math:`\mu` advance by the frequency terms for every
symbol sampled during and after the RESYNC, the dropped ones included, while
no loop update is made. Pair 0 therefore meets the phase and :math:`\mu` that
the running loops would have given it, less the proportional terms of the
discarded steps, and the datapath slices it at the new QAM_K. The gain shifts KP and KI of both loops are the
values in force for the loop update of the step (interface specification,
section Loop gains). They can therefore change between two steps without any
other effect.
