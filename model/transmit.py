"""Transmit chain from codeword bytes to symbols."""

from dataclasses import dataclass

import numpy as np

from . import constellation
from .trellis import SUBSET_PAIRS, encode_step

CODEWORDS = 8
CODEWORD_BYTES = 255
FRAME_BYTES = CODEWORDS * CODEWORD_BYTES
FRAME_BITS = 8 * FRAME_BYTES


def bits_per_step(k):
    return 4 * k - 1


def interleave(codewords):
    """Frames of codewords (F, 8, 255) to frame byte order (F, 2040)."""
    codewords = np.asarray(codewords, dtype=np.uint8)
    return codewords.transpose(0, 2, 1).reshape(len(codewords), FRAME_BYTES)


def deinterleave(frames):
    """Frame byte order (F, 2040) to delivery order (F, 8, 255)."""
    frames = np.asarray(frames, dtype=np.uint8)
    return frames.reshape(len(frames), CODEWORD_BYTES, CODEWORDS).transpose(0, 2, 1)


def bytes_to_bits(data):
    return np.unpackbits(np.asarray(data, dtype=np.uint8).ravel(), bitorder="little")


def bits_to_bytes(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    whole = len(bits) - len(bits) % 8
    return np.packbits(bits[:whole], bitorder="little")


def split_step(bits, k):
    """Fields of one step: quadrant change, orbit type, both orbit indices."""
    width = 2 * k - 2
    weights = 1 << np.arange(width)
    change = int(bits[0]) + 2 * int(bits[1])
    orbit_type = int(bits[2])
    first = int(np.dot(bits[3:3 + width], weights))
    second = int(np.dot(bits[3 + width:3 + 2 * width], weights))
    return change, orbit_type, first, second


def join_step(change, orbit_type, first, second, k):
    width = 2 * k - 2
    fields = [change & 1, change >> 1, orbit_type]
    fields += [(first >> n) & 1 for n in range(width)]
    fields += [(second >> n) & 1 for n in range(width)]
    return fields


def map_bits(bits, k, pairs=SUBSET_PAIRS):
    """Information bits to symbol indices (2*steps, 2) and step labels.

    The bit count must be a whole number of steps. The encoder state and the
    quadrant value start at zero.
    """
    width = bits_per_step(k)
    steps = len(bits) // width
    if steps * width != len(bits):
        raise ValueError("bit count is not a whole number of steps")
    indices = np.empty((2 * steps, 2), dtype=np.int64)
    labels = np.empty((steps, 2), dtype=np.int64)
    state = 0
    quadrant = 0
    for step in range(steps):
        change, orbit_type, first, second = split_step(bits[step * width:(step + 1) * width], k)
        quadrant = (quadrant + change) % 4
        y2 = quadrant & 1
        y1 = y2 ^ orbit_type
        pair = quadrant >> 1
        label, state = encode_step(state, y2, y1)
        labels[step] = label, pair
        for half, orbit in enumerate((first, second)):
            indices[2 * step + half] = constellation.point(orbit, pairs[label][pair][half], k)
    return indices, labels


def symbols_from_indices(indices, k):
    """Symbol coordinates at the eq_sym_ scale, (N, 2) integers."""
    return constellation.coordinate(np.asarray(indices), k).astype(np.int64)


def adc_scale(symbols):
    return np.asarray(symbols) >> constellation.ADC_SCALE_SHIFT


@dataclass
class Transmission:
    k: int
    codewords: np.ndarray
    bits: np.ndarray
    indices: np.ndarray
    symbols: np.ndarray

    @property
    def frames(self):
        return len(self.codewords)

    def delivered_bytes(self):
        return self.codewords.reshape(-1)


def transmit(k, frames, extra_steps, rng, pairs=SUBSET_PAIRS):
    """Random codewords for whole frames, then random bits for extra steps.

    The frames' bits are followed by random bits up to the next step
    boundary and by extra_steps further steps, which stand for the start of
    the next frame.
    """
    codewords = rng.integers(0, 256, size=(frames, CODEWORDS, CODEWORD_BYTES), dtype=np.uint8)
    frame_bits = bytes_to_bits(interleave(codewords))
    width = bits_per_step(k)
    steps = -(-len(frame_bits) // width) + extra_steps
    tail = rng.integers(0, 2, size=steps * width - len(frame_bits), dtype=np.uint8)
    bits = np.concatenate([frame_bits, tail])
    indices, _ = map_bits(bits, k, pairs)
    return Transmission(k, codewords, bits, indices, symbols_from_indices(indices, k))
