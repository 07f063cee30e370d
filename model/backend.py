"""Decoder back end, bit-exact from the step inputs to the delivered bytes.

This follows the decoder back end specification at step level: the 32-step
traceback over three survivor banks with its decoding delay of exactly 96
steps, the re-slice of the 12-bit stored symbols, demapping, differential
decoding, byte packing with byte slips, and the deinterleaver's frame order.
Given the same survivor decisions, best states and derotated symbols as the
block's tcm_acs, it gives the same subsets, bits and bytes. Cycle timing is
not modelled, and neither is a frame dropped on overflow, which depends on
rs_ready. The deinterleaver here assumes that every completed frame finds
the draining bank empty.
"""

import numpy as np

from . import constellation
from .transmit import CODEWORD_BYTES, CODEWORDS, FRAME_BYTES, join_step
from .trellis import BRANCH_LABEL, PREDECESSOR, SUBSET_PAIRS

BLOCK = 32
DECODING_DELAY = 3 * BLOCK
STORED_BITS = 12


def stored(derotated):
    """16-bit derotated values to the 12-bit values of the symbol store."""
    return np.asarray(derotated, dtype=np.int64) >> (16 - STORED_BITS)


def traceback(decisions, best_states):
    """Decoded subsets in step order, as many as leave within the given steps.

    Block q is decoded by tracing back from the best state after the last
    step of block q + 1, so the subset of step m leaves at step m + 96.
    """
    steps = len(decisions)
    decoded = max(0, steps - DECODING_DELAY)
    labels = np.empty(decoded, dtype=np.int64)
    for block in range(-(-decoded // BLOCK)):
        first = BLOCK * block
        state = int(best_states[first + 2 * BLOCK - 1])
        for step in range(first + 2 * BLOCK - 1, first + BLOCK - 1, -1):
            state = PREDECESSOR[state][int(decisions[step][state])]
        for step in range(first + BLOCK - 1, first - 1, -1):
            decision = int(decisions[step][state])
            if step < decoded:
                labels[step] = BRANCH_LABEL[state][decision]
            state = PREDECESSOR[state][decision]
    return labels


def nearest_index(value, k, parity):
    size = constellation.columns(k)
    scaled = (value >> (10 - k)) + size - 1
    half = (scaled + 2) >> 2 if parity == 0 else scaled >> 2
    return 2 * min(max(half, 0), size // 2 - 1) + parity


def reslice(symbols, label, k):
    """Pair and chosen points of one step from its four stored values.

    symbols is ((x0, y0), (x1, y1)). Returns the pair w and the indices
    (i, j) of both chosen points.
    """
    step = 1 << (10 - k)
    size = constellation.columns(k)
    costs = []
    points = []
    for pair in (0, 1):
        cost = 0
        chosen = []
        for (x, y), subset in zip(symbols, SUBSET_PAIRS[label][pair]):
            parity_i, parity_j = constellation.SUBSET_PARITY[subset]
            i = nearest_index(x, k, parity_i)
            j = nearest_index(y, k, parity_j)
            cost += (x - (2 * i - size + 1) * step) ** 2 + (y - (2 * j - size + 1) * step) ** 2
            chosen.append((i, j))
        costs.append(cost)
        points.append(chosen)
    pair = 1 if costs[1] < costs[0] else 0
    return pair, points[pair]


def demap(stored_symbols, labels, k, byte_slips=()):
    """Information bits of the decoded steps.

    byte_slips lists the steps whose first bit is dropped by a byte slip.
    """
    bits = []
    previous = 0
    slips = set(byte_slips)
    for step, label in enumerate(labels):
        first = tuple(int(v) for v in stored_symbols[2 * step])
        second = tuple(int(v) for v in stored_symbols[2 * step + 1])
        pair, points = reslice((first, second), int(label), k)
        orbits = [constellation.orbit_of(i, j, k) for i, j in points]
        y2 = (label >> 2) & 1
        y1 = (label >> 1) & 1
        quadrant = 2 * pair + y2
        step_bits = join_step((quadrant - previous) % 4, y1 ^ y2, orbits[0], orbits[1], k)
        previous = quadrant
        if step in slips:
            step_bits = step_bits[1:]
        bits += step_bits
    return np.array(bits, dtype=np.uint8)


def pack(bits):
    whole = len(bits) - len(bits) % 8
    return np.packbits(np.asarray(bits[:whole], dtype=np.uint8), bitorder="little")


def deinterleave(stream, frame_slips=()):
    """Whole frames of the byte stream in delivery order.

    frame_slips lists byte positions in the stream. The first byte at or
    after each of them that would start a frame is dropped.
    """
    kept = []
    pending = sorted(frame_slips)
    position = 0
    for index, value in enumerate(stream):
        if pending and index >= pending[0] and position % FRAME_BYTES == 0:
            while pending and pending[0] <= index:
                pending.pop(0)
            continue
        kept.append(value)
        position += 1
    frames = len(kept) // FRAME_BYTES
    data = np.array(kept[:frames * FRAME_BYTES], dtype=np.uint8).reshape(frames, CODEWORD_BYTES, CODEWORDS)
    return data.transpose(0, 2, 1).reshape(-1)


def decode(decisions, best_states, derotated, k, byte_slips=(), frame_slips=()):
    """Delivered bytes from the step inputs of tcm_acs and the 16-bit derotated symbols."""
    labels = traceback(decisions, best_states)
    bits = demap(stored(derotated), labels, k, byte_slips)
    return deinterleave(pack(bits), frame_slips)
