"""Square QAM constellation, 2D subsets and rotation orbits.

A point is held as its column and row index (i, j), each 0 to M-1, with
M = 2**k. Coordinates are in eq_sym_ LSBs, x = (2i - M + 1) * 2**(14 - k).
The 2D subsets are numbered by their rotation count r: A = 0, D = 1, B = 2,
C = 3.
"""

import numpy as np

SUBSET_NAMES = "ADBC"
SUBSET_PARITY = ((0, 0), (1, 0), (1, 1), (0, 1))
ADC_SCALE_SHIFT = 4


def columns(k):
    return 1 << k


def delta(k):
    return 1 << (14 - k)


def coordinate(index, k):
    return (2 * np.asarray(index) - columns(k) + 1) * delta(k)


def rotate(i, j, k, turns=1):
    """Index of the point rotated by turns * 90 degrees, (x, y) -> (-y, x)."""
    last = columns(k) - 1
    for _ in range(turns % 4):
        i, j = last - j, i
    return i, j


def subset_of(i, j):
    return SUBSET_PARITY.index((i % 2, j % 2))


def point(orbit, subset, k):
    half = columns(k) >> 1
    i = 2 * (orbit % half)
    j = 2 * (orbit // half)
    return rotate(i, j, k, subset)


def orbit_of(i, j, k):
    subset = subset_of(i, j)
    i, j = rotate(i, j, k, 4 - subset)
    half = columns(k) >> 1
    return i // 2 + half * (j // 2)


def nearest_in_subsets(symbols, k):
    """Nearest point of each 2D subset to each symbol, by coordinate.

    Returns indices i and j and squared distances, each shaped (N, 4), the
    last axis being the subset. Distances are in eq_sym_ LSBs squared.
    """
    symbols = np.asarray(symbols)
    size = columns(k)
    step = delta(k)
    index_i = np.empty((len(symbols), 4), dtype=np.int64)
    index_j = np.empty((len(symbols), 4), dtype=np.int64)
    distance = np.empty((len(symbols), 4), dtype=symbols.dtype if symbols.dtype.kind == "f" else np.int64)
    position = (symbols / step + size - 1) / 2
    for subset, (parity_i, parity_j) in enumerate(SUBSET_PARITY):
        for axis, parity, out in ((0, parity_i, index_i), (1, parity_j, index_j)):
            nearest = 2 * np.floor((position[:, axis] - parity) / 2 + 0.5).astype(np.int64) + parity
            out[:, subset] = np.clip(nearest, parity, size - 2 + parity)
        error_x = symbols[:, 0] - coordinate(index_i[:, subset], k)
        error_y = symbols[:, 1] - coordinate(index_j[:, subset], k)
        distance[:, subset] = error_x * error_x + error_y * error_y
    return index_i, index_j, distance
