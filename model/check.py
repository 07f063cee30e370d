"""Round trip of the code at every size and rotation, and of the test cases.

    python3 -m model.check [--flip-subset]

Every case is decoded from its symbols by the reference receiver and the
back end, from its ADC samples with the channel known, and through the loop
datapath, which may deliver wrong bytes only in the case's acquisition frames.
Exits non-zero on any mismatch. --flip-subset makes the transmitter use a
subset table with the labels 2 and 3 exchanged (y0 flipped), which must make
the round trips fail. The check also keeps that case as a negative test that
expects the failure.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

from . import backend, channel, constellation, datapath, generate, receive, transmit, trellis

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
ROUND_TRIP_STEPS = 600

FLIPPED_PAIRS = list(trellis.SUBSET_PAIRS)
FLIPPED_PAIRS[2], FLIPPED_PAIRS[3] = FLIPPED_PAIRS[3], FLIPPED_PAIRS[2]
FLIPPED_PAIRS = tuple(FLIPPED_PAIRS)


def bit_errors(sent_bits, decoded_bits, turns):
    """Positions that differ, leaving out the first step's quadrant change when rotated."""
    errors = np.nonzero(sent_bits != decoded_bits)[0]
    if turns % 4:
        errors = errors[errors >= 2]
    return errors


def round_trip(k, turns, sigma, seed, pairs=trellis.SUBSET_PAIRS):
    """Bit errors of the reference receiver and of the back end.

    The noisy symbols are rounded to 16-bit integers, as they reach the
    block. The back end is fed the reference receiver's survivor decisions
    and loses the last 96 steps to its decoding delay.
    """
    rng = np.random.default_rng([seed, k, turns])
    width = transmit.bits_per_step(k)
    bits = rng.integers(0, 2, size=ROUND_TRIP_STEPS * width, dtype=np.uint8)
    indices, _ = transmit.map_bits(bits, k, pairs)
    symbols = transmit.symbols_from_indices(indices, k)
    if sigma:
        noise = rng.normal(0.0, sigma * constellation.delta(k), size=symbols.shape)
        symbols = np.clip(np.rint(symbols + noise), -32768, 32767).astype(np.int64)
    symbols = receive.rotate_symbols(symbols, turns)
    reference = bit_errors(bits, receive.decode_bits(symbols, k), turns)
    metrics, _ = receive.subset_metrics(symbols, k)
    decisions, best = receive.add_compare_select(metrics)
    labels = backend.traceback(decisions, best)
    decoded = backend.demap(backend.stored(symbols), labels, k)
    return reference, bit_errors(bits[:len(decoded)], decoded, turns)


def reslice_rule():
    """The back end's integer nearest index against the exact nearest point."""
    values = np.arange(-2048, 2048)
    problems = []
    for k in range(1, 7):
        scaled = values * (1 << 4)
        nearest, _, _ = constellation.nearest_in_subsets(np.stack([scaled, scaled], axis=1), k)
        for subset, parity in ((0, 0), (1, 1)):
            rule = np.array([backend.nearest_index(int(v), k, parity) for v in values])
            wrong = np.nonzero(rule != nearest[:, subset])[0]
            if len(wrong):
                problems.append(f"k={k} parity {parity}: {len(wrong)} values differ, first {values[wrong[0]]}")
    return problems


def slicer_rule():
    """The slicer's nearest coordinate of each parity against the exact nearest point."""
    values = np.arange(-32768, 32768, 3)
    problems = []
    for k in range(1, 7):
        nearest, _, _ = constellation.nearest_in_subsets(np.stack([values, values], axis=1), k)
        size = constellation.columns(k)
        for subset, parity in ((0, 0), (1, 1)):
            rule = np.array([datapath.nearest(int(v), parity, k)[0] for v in values])
            wrong = np.nonzero(rule != 2 * nearest[:, subset] - size + 1)[0]
            if len(wrong):
                problems.append(f"k={k} parity {parity}: {len(wrong)} values differ, first {values[wrong[0]]}")
    return problems


def interpolate(samples, instants, half_width=24):
    """Windowed-sinc interpolation of the band-limited ADC signal."""
    base = np.floor(instants).astype(np.int64)
    result = np.zeros((len(instants), samples.shape[1]))
    for offset in range(-half_width + 1, half_width + 1):
        index = base + offset
        inside = (index >= 0) & (index < len(samples))
        distance = index - instants
        weight = np.sinc(distance) * (0.5 + 0.5 * np.cos(np.pi * distance / half_width))
        result[inside] += weight[inside, None] * samples[index[inside]]
    return result


def read_hex(path):
    lines = path.read_text().splitlines()
    return np.array([int(line, 16) for line in lines if line and not line.startswith("//")], dtype=np.int64)


def signed(values, bits):
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def streams(info):
    """(QAM_K, first symbol, first frame, frames) of each stream of a case."""
    k, _, frames, symbol_total = (int(v) for v in info[:4])
    if len(info) <= 10:
        return [(k, 0, 0, frames)]
    second_k, switch, first_frames = (int(v) for v in info[10:13])
    return [(k, 0, 0, first_frames), (second_k, switch, first_frames, frames - first_frames)]


def decode_streams(symbols, info, decoder):
    """Delivered bytes of every stream, each decoded on its own symbols."""
    parts = streams(info)
    bounds = [first for _, first, _, _ in parts[1:]] + [len(symbols)]
    return np.concatenate([decoder(symbols[first:end], k, frames)
                           for (k, first, _, frames), end in zip(parts, bounds)])


def check_case(name):
    """Decode a case's symbols, and its ADC samples with the channel known."""
    info = signed(read_hex(CASES / f"{name}.info.hex"), 32)
    k, sample_total, frames, symbol_total = (int(v) for v in info[:4])
    tau = info[4] / 256
    phase = info[5] / 65536
    frequency = info[6] / 2**24
    drift = info[8] / 2**32
    expected = read_hex(CASES / f"{name}.bytes.hex")
    words = read_hex(CASES / f"{name}.sym.hex")
    symbols = np.stack([signed(words >> 16, 16), signed(words & 0xFFFF, 16)], axis=1)
    adc = read_hex(CASES / f"{name}.adc.hex")
    samples = np.stack([signed(adc >> 12, 12), signed(adc & 0xFFF, 12)], axis=1)
    problems = []
    if len(symbols) != symbol_total or len(samples) != sample_total:
        problems.append("counts in .info.hex disagree with the files")
    if len(expected) != frames * transmit.FRAME_BYTES:
        problems.append("byte count is not the expected frames")
    from_symbols = decode_streams(symbols, info, reference_bytes)
    if not np.array_equal(from_symbols, expected):
        problems.append(f"symbols decode with {np.count_nonzero(from_symbols != expected)} byte errors")
    from_back_end = decode_streams(symbols, info, back_end_bytes)
    if not np.array_equal(from_back_end, expected):
        problems.append(f"back end delivers {len(from_back_end)} bytes, "
                        f"{np.count_nonzero(from_back_end[:len(expected)] != expected[:len(from_back_end)])} wrong")
    instants = channel.FIRST_PEAK + tau + np.arange(symbol_total) * (channel.SAMPLES_PER_SYMBOL + drift)
    received = interpolate(samples.astype(float), instants)
    turns = phase + frequency * (instants - channel.FIRST_PEAK) / channel.SAMPLES_PER_SYMBOL
    rotation = np.exp(-2j * np.pi * turns)
    derotated = (received[:, 0] + 1j * received[:, 1]) * rotation
    scaled = np.stack([derotated.real, derotated.imag], axis=1) * (1 << constellation.ADC_SCALE_SHIFT)
    worst = float(np.abs(scaled - symbols).max() / constellation.delta(max(part[0] for part in streams(info))))
    from_samples = decode_streams(scaled, info, reference_bytes)
    if not np.array_equal(from_samples, expected):
        problems.append(f"ADC samples decode with {np.count_nonzero(from_samples != expected)} byte errors")
    return problems, worst


def reference_bytes(symbols, k, frames):
    return receive.deliver(receive.decode_bits(symbols, k), frames)


def back_end_bytes(symbols, k, frames):
    metrics, _ = receive.subset_metrics(symbols, k)
    decisions, best = receive.add_compare_select(metrics)
    return backend.decode(decisions, best, symbols, k)[:frames * transmit.FRAME_BYTES]


def check_loops(name):
    """Run the datapath model on a case's ADC samples and decode through the back end.

    In a case with a second stream the loops are resynchronized at its first
    step, and its frames must all be right because the loops keep their lock.
    """
    info = signed(read_hex(CASES / f"{name}.info.hex"), 32)
    k, _, frames, symbol_total = (int(v) for v in info[:4])
    acquisition = int(info[9])
    adc = read_hex(CASES / f"{name}.adc.hex")
    samples = np.stack([signed(adc >> 12, 12), signed(adc & 0xFFF, 12)], axis=1)
    expected = read_hex(CASES / f"{name}.bytes.hex").reshape(frames, -1)
    parts = streams(info)
    settings = datapath.Settings(k)
    if len(parts) > 1:
        settings.resync_k = parts[1][0]
        settings.resync_step = parts[1][1] // 2
    trace = datapath.run(samples, settings, symbol_total // 2)
    problems = []
    delivered = []
    bounds = [first // 2 for _, first, _, _ in parts[1:]] + [symbol_total // 2]
    for (part_k, first, _, part_frames), end in zip(parts, bounds):
        steps = slice(first // 2, end)
        part = backend.decode(trace.decisions[steps], trace.best_states[steps],
                              np.array(trace.derotated[2 * steps.start:2 * steps.stop]), part_k)
        if len(part) < part_frames * transmit.FRAME_BYTES:
            problems.append(f"{len(part) // transmit.FRAME_BYTES} of {part_frames} frames delivered at k={part_k}")
        delivered.append(np.resize(part, part_frames * transmit.FRAME_BYTES))
    delivered = np.concatenate(delivered).reshape(frames, -1)
    wrong = np.count_nonzero(delivered != expected, axis=1)
    if wrong[acquisition:].any():
        problems.append(f"wrong bytes per frame {wrong.tolist()} with {acquisition} for acquisition")
    return problems, wrong.tolist()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--flip-subset", action="store_true", help="transmit with a wrong subset table")
    args = parser.parse_args()
    pairs = FLIPPED_PAIRS if args.flip_subset else trellis.SUBSET_PAIRS
    failures = 0

    def report(name, problems, note=""):
        nonlocal failures
        failures += bool(problems)
        status = "FAIL" if problems else "PASS"
        print(f"{status} {name}{note}" + "".join(f"\n     {p}" for p in problems))

    parallel, path, length = trellis.free_distance()
    report("free distance", [] if (parallel, path) == (4, 4) else [f"parallel {parallel}, path {path}"],
           f": d2free {min(parallel, path)} (2*delta)^2, parallel {parallel}, path {path} in {length} steps")

    report("re-slice nearest index rule", reslice_rule())
    report("slicer nearest point rule", slicer_rule())

    for k in range(1, 7):
        for turns in range(4):
            for sigma in (0.0, 0.2):
                for receiver, errors in zip(("reference", "back end"), round_trip(k, turns, sigma, 7, pairs)):
                    problems = [f"{len(errors)} bit errors, first at bit {errors[0]}"] if len(errors) else []
                    report(f"{receiver} k={k} rotation {90 * turns} sigma {sigma} delta", problems)

    reference, back_end = round_trip(3, 0, 0.0, 11, FLIPPED_PAIRS)
    detected = len(reference) and len(back_end)
    report("flipped subset label is detected", [] if detected else ["round trip passed with a wrong subset table"],
           f": {len(reference)} and {len(back_end)} bit errors")

    if not args.flip_subset:
        for case in generate.CASES:
            if not (CASES / f"{case.name}.info.hex").exists():
                report(f"case {case.name}", ["files missing, run python3 -m model.generate"])
                continue
            problems, worst = check_case(case.name)
            report(f"case {case.name}", problems, f": interpolated ADC error up to {worst:.3f} delta")
            problems, wrong = check_loops(case.name)
            report(f"loops {case.name}", problems, f": wrong bytes per frame {wrong}")

    print("FAILED" if failures else "PASSED", f"({failures} failing)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
