"""Closed-loop acquisition at static carrier phase and timing offsets.

    python3 -m model.acquisition --k 6 --phase 0.0024 --tau 0.016 --seeds 1 2 3

Every combination of the offsets' signs is run at each tap count and seed on
a two-frame case from the case generator, and a run counts as decoded when
every byte of the second frame is right.
"""

import argparse
import itertools
from multiprocessing import Pool

import numpy as np

from . import backend, datapath, generate, transmit


def second_frame_errors(job):
    k, phase, tau, taps, seed = job
    case = generate.Case("acquisition", k, 2, tau=tau, phase=phase % 1.0, seed=seed)
    parts, symbols, samples, _ = generate.build(case)
    trace = datapath.run(samples, datapath.Settings(k, taps=taps), len(symbols) // 2)
    delivered = backend.decode(trace.decisions, trace.best_states, np.array(trace.derotated), k)
    expected = parts[0].delivered_bytes()
    frame = transmit.FRAME_BYTES
    second = delivered[frame:2 * frame]
    if len(second) < frame:
        return frame
    return int(np.count_nonzero(second != expected[frame:2 * frame]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, required=True)
    parser.add_argument("--phase", type=float, required=True, help="carrier phase offset in turn")
    parser.add_argument("--tau", type=float, required=True, help="timing offset in samples")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--taps", type=int, nargs="+", default=[4, 8])
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()

    jobs = [(args.k, phase_sign * args.phase, tau_sign * args.tau, taps, seed)
            for taps, phase_sign, tau_sign, seed in itertools.product(args.taps, (1, -1), (1, -1), args.seeds)]
    with Pool(args.processes) as pool:
        errors = pool.map(second_frame_errors, jobs)

    for job, wrong in zip(jobs, errors):
        if wrong:
            k, phase, tau, taps, seed = job
            print(f"not decoded: k={k} phase={phase:+.4f} tau={tau:+.4f} taps={taps} seed={seed}, {wrong} wrong bytes")
    decoded = sum(1 for wrong in errors if wrong == 0)
    print(f"{decoded} of {len(jobs)} runs decoded the second frame")


if __name__ == "__main__":
    main()
