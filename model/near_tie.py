"""Symbols of the testbench's NEAR_TIE_SYMBOLS table.

Six pairs just beyond the outermost points at 4096-QAM are driven into
eq_sym_ from a restart with both carrier shifts at 15. In step 2 the clamped
distance levels bring candidate 2 of state 3 within 2 of candidate 3 in the
ACS compare beats[3][3][2]. In step 5 the best state, whose path runs
through that compare, ties with a state whose path does not, and the two have
different tentative decisions. The mutant that adds 4 to that compare (bit 1
of b & c in difference_sign stuck at 1) therefore changes eq_err_ of step 5.

The search draws from a fixed seed and screens whole batches with numpy. The
pattern found is confirmed step by step with the datapath arithmetic of the
model before it is printed.

    python3 -m model.near_tie
"""

import numpy as np

from . import carrier_table
from .constellation import SUBSET_PARITY, columns, delta
from .datapath import METRIC_BITS, PHASE_TURN, derotate, distance, nearest, precedes, rnd, sat, select, slice_symbol
from .trellis import BRANCH_LABEL, PREDECESSOR, STATES, SUBSET_PAIRS

K = 6
CARRIER_SHIFT = 15
SEED = 1
STEPS = 6
TRIGGER_STEP = 2
BATCH = 40000
MODULUS = 1 << METRIC_BITS
OUTERMOST = (columns(K) - 1) * delta(K)
LOWEST = OUTERMOST - delta(K)
HIGHEST = OUTERMOST + 3 * delta(K)
OFFSET = 1 << 15


def mutant_beats(path, metrics):
    """beats[3][3][2] with bit 1 of b & c forced to 1.

    The compare adds ~difference, plus and ~minus in one carry-save level, so
    the mutant adds 4 whenever the majority of their bit 1 is 0. Works on
    integers and on numpy arrays.
    """
    difference = (path[2] - path[0]) % MODULUS
    plus, minus = metrics[6], metrics[4]
    votes = ((~difference >> 1) & 1) + ((plus >> 1) & 1) + ((~minus >> 1) & 1)
    return precedes(plus + 4 * (votes < 2), minus + difference)


def subset_metrics(distances):
    """4D metrics and pair selects from the 2D distances of both symbols."""
    metrics = []
    pair_select = []
    for label in range(8):
        sums = [distances[0][first] + distances[1][second] for first, second in SUBSET_PAIRS[label]]
        metrics.append(np.minimum(sums[0], sums[1]))
        pair_select.append(sums[1] < sums[0])
    return metrics, pair_select


class Receiver:
    """Symbol side of the loop core at step level, driven straight into eq_sym_."""

    def __init__(self, mutant=False):
        self.mutant = mutant
        self.path = [0] * STATES
        self.phase = 0
        self.carrier_freq = 0
        self.phases = []
        self.candidates = []
        self.decisions = []
        self.best_states = []
        self.tentative = []
        self.paths = []
        self.eq_err = []

    def phasor(self, symbol):
        source = symbol // 2 - 4 + symbol % 2
        return carrier_table.phasor(self.phases[source] if source >= 0 else 0)

    def survivor(self, candidates, state, metrics):
        if not (self.mutant and state == 3):
            return select(candidates, [0, 1, 2, 3])
        low = select(candidates, [0, 1])
        high = 3 if mutant_beats(self.path, metrics) else 2
        return high if precedes(candidates[high], candidates[low]) else low

    def step(self, first, second):
        step = len(self.phases)
        phasors = [self.phasor(2 * step + half) for half in (0, 1)]
        derotated = [derotate(symbol, phasor) for symbol, phasor in zip((first, second), phasors)]
        sliced = [slice_symbol(z, K) for z in derotated]
        metrics, pair_select = subset_metrics([[subset[2] for subset in half] for half in sliced])
        metrics = [int(metric) for metric in metrics]

        candidates = []
        decisions = []
        for state in range(STATES):
            into = [(self.path[PREDECESSOR[state][b]] + metrics[BRANCH_LABEL[state][b]]) % MODULUS for b in range(4)]
            candidates.append(into)
            decisions.append(self.survivor(into, state, metrics))
        self.path = [candidates[state][decisions[state]] for state in range(STATES)]
        best = select(self.path, list(range(STATES)))
        label = BRANCH_LABEL[best][decisions[best]]
        chosen = SUBSET_PAIRS[label][int(pair_select[label])]
        self.candidates.append(candidates)
        self.decisions.append(decisions)
        self.best_states.append(best)
        self.tentative.append(chosen)
        self.paths.append(list(self.path))

        # carrier loop and lms error
        phase_error = 0
        for half in (0, 1):
            (n_i, n_q), (e_i, e_q), _ = sliced[half][chosen[half]]
            phase_error += (derotated[half][1] >> 3) * n_i - (derotated[half][0] >> 3) * n_q
            cosine, sine = phasors[half]
            self.eq_err.append((sat((e_i * cosine - e_q * sine + 1024) >> 11, 14),
                                sat((e_q * cosine + e_i * sine + 1024) >> 11, 14)))
        normalized = phase_error * (1 << (10 - K))
        proportional = sat(rnd(normalized, CARRIER_SHIFT), 24)
        self.carrier_freq = sat(self.carrier_freq + rnd(normalized, CARRIER_SHIFT), 24)
        self.phase = (self.phase + 2 * self.carrier_freq + proportional) % PHASE_TURN
        self.phases.append(self.phase)


def distance_tables():
    """2D distance term of every 16-bit coordinate for each index parity."""
    table = np.empty((2, 2 * OFFSET), dtype=np.int64)
    for parity in (0, 1):
        table[parity] = [distance(nearest(x, parity, K)[1], K) for x in range(-OFFSET, OFFSET)]
    return table


def batch_distances(receiver, symbols, table):
    """2D distances of every subset for a batch of symbol pairs, shaped (N, 2, 2)."""
    step = len(receiver.phases)
    distances = []
    for half in (0, 1):
        phasor = receiver.phasor(2 * step + half)
        z = np.array([derotate(symbol, phasor) for symbol in symbols[:, half].tolist()]) + OFFSET
        distances.append([table[parity_i][z[:, 0]] + table[parity_j][z[:, 1]] for parity_i, parity_j in SUBSET_PARITY])
    return distances


def screen(receiver, symbols, distances):
    """One step of a receiver for a batch of symbol pairs."""
    metrics, pair_select = subset_metrics(distances)
    metrics = np.stack(metrics, axis=1)
    pair_select = np.stack(pair_select, axis=1)

    path = np.array(receiver.path)
    rows = np.arange(len(symbols))
    candidates = np.stack([np.stack([(path[PREDECESSOR[state][b]] + metrics[:, BRANCH_LABEL[state][b]]) % MODULUS
                                     for b in range(4)], axis=1) for state in range(STATES)], axis=1)
    low = np.where(precedes(candidates[:, :, 1], candidates[:, :, 0]), 1, 0)
    high = np.where(precedes(candidates[:, :, 3], candidates[:, :, 2]), 3, 2)
    if receiver.mutant:
        high[:, 3] = np.where(mutant_beats(path, metrics.T), 3, 2)
    winner_high = np.take_along_axis(candidates, high[:, :, None], 2)[:, :, 0]
    winner_low = np.take_along_axis(candidates, low[:, :, None], 2)[:, :, 0]
    decisions = np.where(precedes(winner_high, winner_low), high, low)
    new_path = np.take_along_axis(candidates, decisions[:, :, None], 2)[:, :, 0]

    best = [np.full(len(symbols), state) for state in range(STATES)]
    while len(best) > 1:
        best = [np.where(precedes(new_path[rows, later], new_path[rows, earlier]), later, earlier)
                for earlier, later in zip(best[0::2], best[1::2])]
    best = best[0]
    label = np.array(BRANCH_LABEL)[best, decisions[rows, best]]
    chosen = np.array(SUBSET_PAIRS)[label, pair_select[rows, label].astype(int)]
    return dict(candidates=candidates, high=high, decisions=decisions, path=new_path, best=best, chosen=chosen)


def draw(rng, count):
    magnitude = rng.integers(LOWEST, HIGHEST + 1, size=(count, 2, 2))
    return np.where(rng.integers(0, 2, size=(count, 2, 2)) == 1, -magnitude, magnitude)


def advance(symbols):
    following = (Receiver(False), Receiver(True))
    for receiver in following:
        for first, second in symbols:
            receiver.step(first, second)
    return following


def trigger_score(datapath, mutant):
    margin = (datapath["candidates"][:, 3, 2] - datapath["candidates"][:, 3, 3]) % MODULUS
    usable = ((datapath["high"][:, 3] == 3) & (margin >= 1) & (margin <= 2)
              & (datapath["decisions"][:, 3] != mutant["decisions"][:, 3])
              & (datapath["chosen"] == mutant["chosen"]).all(axis=1))
    return usable, margin


def divergence_score(datapath, mutant):
    """Gap between the best metric of the paths the mutant changed and the best of the others."""
    relative = (datapath["path"] - datapath["path"][:, :1] + (MODULUS >> 1)) % MODULUS
    changed = datapath["path"] != mutant["path"]
    gap = np.abs(np.where(changed, relative, MODULUS).min(axis=1) - np.where(changed, MODULUS, relative).min(axis=1))
    usable = (datapath["chosen"] == mutant["chosen"]).all(axis=1) & changed.any(axis=1) & ~changed.all(axis=1)
    return usable, gap


def tie_score(datapath, mutant):
    rows = np.arange(len(datapath["best"]))
    usable = ((datapath["chosen"] != mutant["chosen"]).any(axis=1)
              & (datapath["path"][rows, datapath["best"]] == datapath["path"][rows, mutant["best"]]))
    return usable, np.zeros(len(rows))


def options(history, rng, table, score_of, limit):
    """Symbol pairs for the next step that pass the screen, best scores first."""
    receivers = advance(history)
    symbols = draw(rng, BATCH)
    distances = batch_distances(receivers[0], symbols, table)
    usable, score = score_of(*[screen(receiver, symbols, distances) for receiver in receivers])
    rows = np.nonzero(usable)[0]
    rows = rows[np.argsort(score[rows], kind="stable")[:limit]]
    return [[tuple(map(int, symbol)) for symbol in symbols[row]] for row in rows]


def holds(receivers, step):
    datapath, mutant = receivers
    if step < TRIGGER_STEP:
        return True
    if step < STEPS - 1:
        return datapath.eq_err == mutant.eq_err and datapath.paths[-1] != mutant.paths[-1]
    best, other = datapath.best_states[-1], mutant.best_states[-1]
    before, after = datapath.paths[-1], mutant.paths[-1]
    return (datapath.eq_err[-2:] != mutant.eq_err[-2:] and before[best] == before[other]
            and before[best] != after[best] and before[other] == after[other])


def extend(history, rng, table):
    """Depth-first completion of the pattern from the given steps."""
    step = len(history)
    if step == STEPS:
        return history
    if step < TRIGGER_STEP:
        choices = [[tuple(map(int, symbol)) for symbol in pair] for pair in draw(rng, 1)]
    elif step == TRIGGER_STEP:
        choices = options(history, rng, table, trigger_score, 4)
    elif step < STEPS - 1:
        choices = options(history, rng, table, divergence_score, 3)
    else:
        choices = options(history, rng, table, tie_score, 4)
    for choice in choices:
        if not holds(advance(history + [choice]), step):
            continue
        found = extend(history + [choice], rng, table)
        if found:
            return found
    return None


def word(symbol):
    return f"32'h{symbol[0] & 0xffff:04x}_{symbol[1] & 0xffff:04x}"


def main():
    rng = np.random.default_rng(SEED)
    table = distance_tables()
    attempts = 0
    history = None
    while history is None:
        attempts += 1
        history = extend([], rng, table)
    symbols = [symbol for pair in history for symbol in pair]
    datapath, mutant = advance(history)

    words = [word(symbol) for symbol in symbols]
    print("  localparam logic [31:0] NEAR_TIE_SYMBOLS [0:11] = '{")
    print("    " + ", ".join(words[:6]) + ",")
    print("    " + ", ".join(words[6:]) + "};")
    print()

    candidates = datapath.candidates[TRIGGER_STEP][3]
    print(f"seed {SEED}, attempt {attempts}")
    print(f"step {TRIGGER_STEP}, state 3: candidates {candidates}, candidate 3 ahead of candidate 2 by "
          f"{(candidates[2] - candidates[3]) % MODULUS}, survivor {datapath.decisions[TRIGGER_STEP][3]} "
          f"(mutant {mutant.decisions[TRIGGER_STEP][3]})")
    last = STEPS - 1
    for name, receiver in (("datapath", datapath), ("mutant", mutant)):
        errors = receiver.eq_err[2 * last:]
        print(f"step {last}, {name}: path metrics {receiver.paths[last]}, best state {receiver.best_states[last]}, "
              f"tentative subsets {receiver.tentative[last]}, eq_err_ {errors[0]} {errors[1]}")
    best, other = datapath.best_states[last], mutant.best_states[last]
    print(f"step {last}: states {best} and {other} tie at {datapath.paths[last][best]} in the datapath, "
          f"and the mutant raises state {best} by {(mutant.paths[last][best] - datapath.paths[last][best]) % MODULUS}")

if __name__ == "__main__":
    main()
