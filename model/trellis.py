"""Wei's 8-state 4D trellis code: encoder, subset labelling and trellis.

The state number is 4*s2 + 2*s1 + s0 and a subset label is
Y = 4*y2 + 2*y1 + y0. A branch into a state is named by its survivor
decision 2*y2 + y1.
"""

import heapq
import itertools

A, D, B, C = range(4)

SUBSET_PAIRS = (
    ((A, A), (B, B)),
    ((A, C), (B, D)),
    ((A, B), (B, A)),
    ((C, A), (D, B)),
    ((D, C), (C, D)),
    ((A, D), (B, C)),
    ((D, D), (C, C)),
    ((D, A), (C, B)),
)

STATES = 8


def encode_step(state, y2, y1):
    """Subset label of the step and the next encoder state."""
    s2, s1, s0 = state >> 2, (state >> 1) & 1, state & 1
    y0 = s0
    label = 4 * y2 + 2 * y1 + y0
    return label, 4 * y0 + 2 * (s2 ^ y2) + (s1 ^ y1)


def predecessor(state, decision):
    y2, y1 = decision >> 1, decision & 1
    s2, s1, s0 = state >> 2, (state >> 1) & 1, state & 1
    return 4 * (s1 ^ y2) + 2 * (s0 ^ y1) + s2


def branch_label(state, decision):
    """Subset carried by the branch into state with this survivor decision."""
    return 4 * (decision >> 1) + 2 * (decision & 1) + (state >> 2)


PREDECESSOR = tuple(tuple(predecessor(s, d) for d in range(4)) for s in range(STATES))
BRANCH_LABEL = tuple(tuple(branch_label(s, d) for d in range(4)) for s in range(STATES))


def subset_distance_2d(first, second):
    """Squared distance between two 2D subsets in units of (2*delta)**2."""
    parity = ((0, 0), (1, 0), (1, 1), (0, 1))
    return sum(a != b for a, b in zip(parity[first], parity[second]))


def subset_distance_4d(label, other, pairs=SUBSET_PAIRS):
    """Least squared distance between two 4D subsets, or inside one when equal."""
    if label == other:
        within_pair = 4
        between_pairs = sum(subset_distance_2d(a, b) for a, b in zip(*pairs[label]))
        return min(within_pair, between_pairs)
    return min(
        sum(subset_distance_2d(a, b) for a, b in zip(first, second))
        for first in pairs[label]
        for second in pairs[other]
    )


def free_distance(pairs=SUBSET_PAIRS):
    """Squared free distance in units of (2*delta)**2.

    Returns the distance over parallel branches, the distance over paths
    that split and merge again, and the length in steps of the shortest
    such path that attains it.
    """
    parallel = min(subset_distance_4d(label, label, pairs) for label in range(8))
    best = None
    queue = []
    for state in range(STATES):
        for first, second in itertools.combinations(range(4), 2):
            label_a, next_a = encode_step(state, first >> 1, first & 1)
            label_b, next_b = encode_step(state, second >> 1, second & 1)
            heapq.heappush(queue, (subset_distance_4d(label_a, label_b, pairs), 1, next_a, next_b))
    settled = set()
    while queue:
        distance, length, state_a, state_b = heapq.heappop(queue)
        if state_a == state_b:
            best = (distance, length)
            break
        if (state_a, state_b) in settled:
            continue
        settled.add((state_a, state_b))
        for first, second in itertools.product(range(4), repeat=2):
            label_a, next_a = encode_step(state_a, first >> 1, first & 1)
            label_b, next_b = encode_step(state_b, second >> 1, second & 1)
            heapq.heappush(queue, (distance + subset_distance_4d(label_a, label_b, pairs), length + 1, next_a, next_b))
    return parallel, best[0], best[1]
