"""Reference receiver at symbol level.

Exact squared distances, unbounded path metrics and a traceback over the
whole stream from the best final state. It decides as the code requires but
is not bit-exact with the block, which quantizes its distances, wraps its
path metrics, traces back 32 steps at a time and re-slices 12-bit symbols
(modules datapath and backend).
"""

import numpy as np

from . import constellation
from .transmit import FRAME_BITS, bits_to_bytes, deinterleave, join_step
from .trellis import BRANCH_LABEL, PREDECESSOR, STATES, SUBSET_PAIRS


def subset_metrics(symbols, k, pairs=SUBSET_PAIRS):
    """4D subset metrics (steps, 8) and the nearer pair of each subset (steps, 8)."""
    _, _, distance = constellation.nearest_in_subsets(symbols, k)
    first = distance[0::2]
    second = distance[1::2]
    pairs = np.asarray(pairs)
    by_pair = first[:, pairs[:, :, 0]] + second[:, pairs[:, :, 1]]
    nearer = (by_pair[:, :, 1] < by_pair[:, :, 0]).astype(np.int64)
    return by_pair.min(axis=2), nearer


def add_compare_select(metrics):
    """Survivor decisions (steps, 8) and best state after every step.

    Path metrics start equal, so the decoder works from any starting state.
    Ties go to the smaller decision and the smaller state number.
    """
    steps = len(metrics)
    predecessor = np.array(PREDECESSOR)
    branch_label = np.array(BRANCH_LABEL)
    decisions = np.empty((steps, STATES), dtype=np.int64)
    best = np.empty(steps, dtype=np.int64)
    path = np.zeros(STATES, dtype=metrics.dtype)
    for step in range(steps):
        candidates = path[predecessor] + metrics[step][branch_label]
        decisions[step] = candidates.argmin(axis=1)
        path = candidates[np.arange(STATES), decisions[step]]
        best[step] = path.argmin()
        path = path - path[best[step]]
    return decisions, best


def viterbi(metrics):
    """Decided subset label of every step, tracing back from the best final state."""
    decisions, best = add_compare_select(metrics)
    steps = len(metrics)
    labels = np.empty(steps, dtype=np.int64)
    state = int(best[-1])
    for step in range(steps - 1, -1, -1):
        decision = int(decisions[step, state])
        labels[step] = BRANCH_LABEL[state][decision]
        state = PREDECESSOR[state][decision]
    return labels


def demap(symbols, labels, k, pairs=SUBSET_PAIRS):
    """Re-slice in the decided subsets, demap and decode the quadrant differentially."""
    index_i, index_j, distance = constellation.nearest_in_subsets(symbols, k)
    bits = []
    previous = 0
    for step, label in enumerate(labels):
        costs = [distance[2 * step, pairs[label][w][0]] + distance[2 * step + 1, pairs[label][w][1]] for w in (0, 1)]
        pair = 1 if costs[1] < costs[0] else 0
        orbits = []
        for half in (0, 1):
            subset = pairs[label][pair][half]
            n = 2 * step + half
            orbits.append(constellation.orbit_of(int(index_i[n, subset]), int(index_j[n, subset]), k))
        y2 = (label >> 2) & 1
        y1 = (label >> 1) & 1
        quadrant = 2 * pair + y2
        bits += join_step((quadrant - previous) % 4, y1 ^ y2, orbits[0], orbits[1], k)
        previous = quadrant
    return np.array(bits, dtype=np.uint8)


def decode_bits(symbols, k, pairs=SUBSET_PAIRS):
    metrics, _ = subset_metrics(symbols, k, pairs)
    return demap(symbols, viterbi(metrics), k, pairs)


def deliver(bits, frames=None):
    """Bytes of the whole frames in the bit stream, in delivery order."""
    whole = len(bits) // FRAME_BITS if frames is None else frames
    data = bits_to_bytes(bits[:whole * FRAME_BITS]).reshape(whole, -1)
    return deinterleave(data).reshape(-1)


def rotate_symbols(symbols, turns):
    symbols = np.asarray(symbols)
    for _ in range(turns % 4):
        symbols = np.stack([-symbols[:, 1], symbols[:, 0]], axis=1)
    return symbols
