"""Channel from symbols at the ADC scale to 12-bit ADC samples.

Symbol n is a raised-cosine pulse (roll-off 0.25, cut at 8 symbols either
side) whose peak lies at sample 2n + 4 + tau + n * drift. The signal is then
rotated by the carrier phase phase + frequency * (s - 4) / 2 turn at sample
s, so the phase is the given one at sample 4 and advances by frequency per
symbol. White Gaussian noise of the given sigma is added to each of I and Q,
and the sum is rounded half up and saturated to 12 bits.
"""

import numpy as np

ROLLOFF = 0.25
SPAN = 8
SAMPLES_PER_SYMBOL = 2
FIRST_PEAK = 4
ADC_BITS = 12


def raised_cosine(t, rolloff=ROLLOFF):
    t = np.asarray(t, dtype=float)
    edge = np.isclose(np.abs(2 * rolloff * t), 1.0)
    denominator = np.where(edge, 1.0, 1.0 - (2 * rolloff * t) ** 2)
    pulse = np.sinc(t) * np.cos(np.pi * rolloff * t) / denominator
    pulse = np.where(edge, np.pi / 4 * np.sinc(1 / (2 * rolloff)), pulse)
    return np.where(np.abs(t) <= SPAN, pulse, 0.0)


def sample_count(symbols, tau=0.0, drift=0.0):
    """Samples from sample 0 to the end of the last pulse."""
    last = FIRST_PEAK + tau + (len(symbols) - 1) * (SAMPLES_PER_SYMBOL + drift)
    return int(np.floor(last)) + SAMPLES_PER_SYMBOL * SPAN + 1


def adc_samples(symbols, tau=0.0, drift=0.0, phase=0.0, frequency=0.0, sigma=0.0, rng=None, count=None):
    """ADC samples (count, 2) from symbols (N, 2) at the ADC scale.

    tau and drift are in samples and samples per symbol, phase in turns,
    frequency in turns per symbol, sigma in ADC LSBs.
    """
    symbols = np.asarray(symbols, dtype=float)
    values = symbols[:, 0] + 1j * symbols[:, 1]
    if count is None:
        count = sample_count(symbols, tau, drift)
    peaks = FIRST_PEAK + tau + np.arange(len(symbols)) * (SAMPLES_PER_SYMBOL + drift)
    signal = np.zeros(count, dtype=complex)
    reach = SAMPLES_PER_SYMBOL * SPAN + 1
    base = np.floor(peaks).astype(np.int64)
    for offset in range(-reach, reach + 1):
        sample = base + offset
        inside = (sample >= 0) & (sample < count)
        pulse = raised_cosine((sample[inside] - peaks[inside]) / SAMPLES_PER_SYMBOL)
        np.add.at(signal, sample[inside], values[inside] * pulse)
    turns = phase + frequency * (np.arange(count) - FIRST_PEAK) / SAMPLES_PER_SYMBOL
    signal = signal * np.exp(2j * np.pi * turns)
    samples = np.stack([signal.real, signal.imag], axis=1)
    if sigma > 0:
        samples = samples + rng.normal(0.0, sigma, size=samples.shape)
    limit = 1 << (ADC_BITS - 1)
    return np.clip(np.floor(samples + 0.5), -limit, limit - 1).astype(np.int64)
