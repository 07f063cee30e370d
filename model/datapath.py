"""Loop datapath at symbol level, following the datapath arithmetic.

The interpolator, derotator, slicer, add-compare-select, carrier loop and
NCO, timing loop and LMS error rotator use the specified integer arithmetic.
The model works symbol by symbol and takes the loop latencies as fixed cycle
offsets. Symbol i sits in the eq_sym_ input register in cycle 2i, and step s
holds symbols 2s and 2s + 1. The loop filter registers hold step s's update
from cycle 4s + 11. The NCO phase and mu hold each symbol's integrator add
from cycle 2i + 1, with the integrator value of cycle 2i, and each step's
proportional add from cycle 4s + 12. Symbol i is derotated with the phase of
cycle 2i - 2. Output n is interpolated with the mu and window of cycle
2n - 8 - d, where d is the equalizer's return delay from the eq_smp_valid
cycle to the eq_sym_ input register cycle (17). The equalizer returns eq_smp_
times 4. Samples outside the ADC record read as zero. Gain writes in traffic
are given as the first step whose loop update uses the new shifts. Slips, gaps
in eq_sym_valid, resets in traffic and port timing are not modelled.

A resync is modelled at step level: the loop updates of the steps just before
it are left out, and from its step on the path metrics and the previous-step
terms start from zero and the slicer uses the new size, while the
interpolator, both loop integrators, the NCO and mu run on, and every symbol
makes its integrator adds.
"""

from dataclasses import dataclass, field

import numpy as np

from . import backend, carrier_table, farrow_design
from .constellation import SUBSET_PARITY
from .trellis import BRANCH_LABEL, PREDECESSOR, STATES, SUBSET_PAIRS

METRIC_BITS = 15
PHASE_TURN = 1 << 24
MU_ONE = 1 << 16


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift > 0 else value


@dataclass
class Settings:
    k: int
    taps: int = 6
    carrier_kp: int = 4
    carrier_ki: int = 10
    timing_kp: int = 6
    timing_ki: int = 12
    carrier_freq_init: int = 0
    return_delay: int = 17
    # step -> (carrier_kp, carrier_ki, timing_kp, timing_ki) from that step's loop update on
    gain_changes: dict = field(default_factory=dict)
    resync_step: int = -1
    resync_k: int = 0
    resync_skipped: int = 3


@dataclass
class Trace:
    eq_smp: list = field(default_factory=list)
    derotated: list = field(default_factory=list)
    eq_err: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    best_states: list = field(default_factory=list)
    tentative: list = field(default_factory=list)
    phase: list = field(default_factory=list)
    carrier_freq: list = field(default_factory=list)
    mu: list = field(default_factory=list)
    window: list = field(default_factory=list)
    timing_freq: list = field(default_factory=list)
    history_events: list = field(default_factory=list)


def interpolate(samples, output, mu, window, coefficients):
    taps = coefficients.shape[1]
    base = 2 * output + 6 - window
    first = base - taps // 2 + 1
    result = []
    for component in (0, 1):
        window_samples = [int(samples[first + j, component]) if 0 <= first + j < len(samples) else 0 for j in range(taps)]
        branch = [sum(int(c) * x for c, x in zip(coefficients[m], window_samples)) >> 9 for m in range(4)]
        fraction = mu >> 4
        value = ((branch[3] * fraction) >> 12) + branch[2]
        value = ((value * fraction) >> 12) + branch[1]
        value = ((value * fraction) >> 12) + branch[0]
        result.append(sat((value + 2) >> 2, 14))
    return tuple(result)


def derotate(symbol, phasor):
    cosine, sine = phasor
    y_i, y_q = symbol
    return (sat((y_i * cosine + y_q * sine + 1024) >> 11, 16),
            sat((y_q * cosine - y_i * sine + 1024) >> 11, 16))


def nearest(x, parity, k):
    """Odd coordinate n of the nearest point of index parity, and the error."""
    size = 1 << k
    delta = 1 << (14 - k)
    v = x + (1 << 14) + (1 - 2 * parity) * delta
    if v < 0:
        return 1 - size + 2 * parity, sat(x + (1 << 14) - (1 + 2 * parity) * delta, 16)
    if v >= 1 << 15:
        return size - 3 + 2 * parity, sat(x - (1 << 14) + (3 - 2 * parity) * delta, 16)
    return 4 * (v // (4 * delta)) + 2 * parity + 1 - size, v % (4 * delta) - 2 * delta


def distance(error, k):
    level = min(max(error >> (11 - k), -32), 31)
    magnitude = level if level >= 0 else -1 - level
    return magnitude * (magnitude + 1)


def slice_symbol(z, k):
    """Per 2D subset: (n_i, n_q), (e_i, e_q) and the 2D distance."""
    columns = [nearest(z[0], parity, k) for parity in (0, 1)]
    rows = [nearest(z[1], parity, k) for parity in (0, 1)]
    subsets = []
    for parity_i, parity_j in SUBSET_PARITY:
        (n_i, e_i), (n_q, e_q) = columns[parity_i], rows[parity_j]
        subsets.append(((n_i, n_q), (e_i, e_q), distance(e_i, k) + distance(e_q, k)))
    return subsets


def precedes(a, b):
    return (a - b) % (1 << METRIC_BITS) >= 1 << (METRIC_BITS - 1)


def select(candidates, indices):
    """Tree selection over a power-of-two list: a later index wins only when it strictly precedes."""
    while len(indices) > 1:
        indices = [later if precedes(candidates[later], candidates[earlier]) else earlier
                   for earlier, later in zip(indices[0::2], indices[1::2])]
    return indices[0]


def loop_add(cycle, integrators, initial, proportional):
    """Add into a loop register at the edge that starts the cycle.

    In cycle 2i + 1 it is symbol i's integrator as held in cycle 2i, and in
    cycle 4s + 12 step s's proportional term. The integrators hold step s's
    update from cycle 4s + 11.
    """
    step = (cycle - 12) // 4
    if cycle % 2:
        return integrators[step] if step >= 0 else initial
    if step >= 0 and cycle % 4 == 0:
        return proportional[step]
    return 0


def run(samples, settings, steps):
    """Run the loops over ADC samples (N, 2) for the given number of steps."""
    k = settings.k
    coefficients = farrow_design.quantized(settings.taps)
    trace = Trace()
    path = [0] * STATES
    phase, phase_cycle = 0, 0
    carrier_freq = settings.carrier_freq_init
    carrier_steps = []
    mu, window, timing_cycle = 0, 2, 0
    timing_freq = 0
    timing_steps = []
    previous_scaled = (0, 0)
    previous_decision = (0, 0)
    carrier_kp, carrier_ki = settings.carrier_kp, settings.carrier_ki
    timing_kp, timing_ki = settings.timing_kp, settings.timing_ki

    for step in range(steps):
        if step in settings.gain_changes:
            carrier_kp, carrier_ki, timing_kp, timing_ki = settings.gain_changes[step]
        if step == settings.resync_step:
            k = settings.resync_k
            path = [0] * STATES
            previous_scaled = (0, 0)
            previous_decision = (0, 0)
        skipped = settings.resync_step - settings.resync_skipped <= step < settings.resync_step
        derotated = []
        sliced = []
        phasors = []
        for half in (0, 1):
            output = 2 * step + half

            # mu and window in the output's selection cycle
            # Symbol adds land in odd cycles and step adds in even ones. Each
            # is wrapped and recentred on its own, in cycle order.
            while timing_cycle < 2 * output - 8 - settings.return_delay:
                timing_cycle += 1
                position = mu + loop_add(timing_cycle, trace.timing_freq, 0, timing_steps)
                mu = position % MU_ONE
                window -= position // MU_ONE
                if window == -1:
                    window = 1
                    trace.history_events.append((timing_cycle, "high"))
                elif window == 5:
                    window = 3
                    trace.history_events.append((timing_cycle, "low"))
            sample = interpolate(samples, output, mu, window, coefficients)
            trace.eq_smp.append(sample)
            trace.mu.append(mu)
            trace.window.append(window)
            symbol = (sample[0] * 4, sample[1] * 4)

            # phase two cycles before the input register cycle
            while phase_cycle < 2 * output - 2:
                phase_cycle += 1
                phase += loop_add(phase_cycle, trace.carrier_freq, settings.carrier_freq_init, carrier_steps)
            phase %= PHASE_TURN
            trace.phase.append(phase)
            phasor = carrier_table.phasor(phase)
            z = derotate(symbol, phasor)
            phasors.append(phasor)
            derotated.append(z)
            sliced.append(slice_symbol(z, k))
        trace.derotated += derotated

        metrics = []
        pair_select = []
        for label in range(8):
            sums = [sliced[0][first][2] + sliced[1][second][2] for first, second in SUBSET_PAIRS[label]]
            metrics.append(min(sums))
            pair_select.append(1 if sums[1] < sums[0] else 0)

        decisions = []
        new_path = []
        for state in range(STATES):
            candidates = [(path[PREDECESSOR[state][b]] + metrics[BRANCH_LABEL[state][b]]) % (1 << METRIC_BITS)
                          for b in range(4)]
            survivor = select(candidates, [0, 1, 2, 3])
            decisions.append(survivor)
            new_path.append(candidates[survivor])
        path = new_path
        best = select(path, list(range(STATES)))
        label = BRANCH_LABEL[best][decisions[best]]
        pair = pair_select[label]
        chosen = SUBSET_PAIRS[label][pair]
        trace.decisions.append(decisions)
        trace.best_states.append(best)
        trace.tentative.append((label, pair))

        scaled = [(z[0] >> 3, z[1] >> 3) for z in derotated]
        phase_error = 0
        for half in (0, 1):
            (n_i, n_q), (e_i, e_q), _ = sliced[half][chosen[half]]
            phase_error += scaled[half][1] * n_i - scaled[half][0] * n_q
            cosine, sine = phasors[half]
            trace.eq_err.append((sat((e_i * cosine - e_q * sine + 1024) >> 11, 14),
                                 sat((e_q * cosine + e_i * sine + 1024) >> 11, 14)))

        # skipped steps make no proportional add
        if skipped:
            carrier_steps.append(0)
            timing_steps.append(0)
            trace.carrier_freq.append(carrier_freq)
            trace.timing_freq.append(timing_freq)
            continue
        first_decision = sliced[0][chosen[0]][0]
        timing_error = (scaled[0][0] * previous_decision[0] + scaled[0][1] * previous_decision[1]
                        - first_decision[0] * previous_scaled[0] - first_decision[1] * previous_scaled[1])
        previous_scaled = scaled[1]
        previous_decision = sliced[1][chosen[1]][0]

        normalized = phase_error * (1 << (10 - k))
        carrier_steps.append(sat(rnd(normalized, carrier_kp), 24))
        carrier_freq = sat(carrier_freq + rnd(normalized, carrier_ki), 24)

        normalized = 16 * timing_error
        timing_steps.append(sat(rnd(normalized, k - 1 + timing_kp), 17))
        timing_freq = sat(timing_freq + rnd(normalized, k - 1 + timing_ki), 16)

        trace.carrier_freq.append(carrier_freq)
        trace.timing_freq.append(timing_freq)
    return trace


def decode(trace, k):
    """Delivered bytes from a loop trace, through the bit-exact back end."""
    return backend.decode(trace.decisions, trace.best_states, np.array(trace.derotated), k)
