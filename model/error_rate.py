# Error rate of the windowed decoder against the reference

import argparse
import sys
import time

import numpy as np

from . import reference, turbo
from .codes import interleaver, turbo_encode
from .engine import LTE, channel, quantize

ITERATIONS = 6

# (K, Eb/N0 in dB, blocks); K below 512 is one sub-block
POINTS = (
    (40, 1.5, 400), (40, 2.5, 400),
    (504, 0.5, 64), (504, 1.0, 64),
    (1024, 0.5, 48), (1024, 0.8, 48),
    (6144, 0.4, 8), (6144, 0.6, 8),
)


def run_point(k, ebn0_db, count, seed):
    rng = np.random.RandomState(seed)
    permutation = interleaver(LTE, k)
    rate = 1 / 3
    sigma2 = 1 / (2 * rate * 10 ** (ebn0_db / 10))

    # encode and transmit a batch of blocks
    bits = rng.randint(0, 2, (count, k))
    samples = []
    for row in bits:
        coded = turbo_encode(row, permutation)
        stream = np.concatenate([coded["sys"], coded["par1"], coded["par2"],
                                 *coded["tail1"], *coded["tail2"]])
        samples.append(channel(stream, ebn0_db, rng, rate))
    samples = np.array(samples)

    # split a stream array into the decoder inputs
    def fields(values):
        tails = values[:, 3 * k:].reshape(count, 4, 3)
        return (values[:, :k], values[:, k:2 * k], values[:, 2 * k:3 * k],
                (tails[:, 0], tails[:, 1]), (tails[:, 2], tails[:, 3]))

    fixed, _ = turbo.decode(*fields(quantize(samples)), permutation, ITERATIONS)
    ideal = reference.decode(*fields(2 * samples / sigma2), permutation, ITERATIONS)

    errors = []
    for decisions in (fixed, ideal):
        wrong = decisions != bits
        errors.append((wrong.mean(), wrong.any(axis=1).mean()))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Compare the windowed fixed-point decoder "
                                                 "with the floating-point max-log-MAP reference.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies every block count")
    args = parser.parse_args()

    print(f"LTE turbo, BPSK over AWGN, {ITERATIONS} iterations, extrinsic scale 0.75 in both")
    print("decoders, reference without windows or sub-blocks on unquantized LLRs")
    rows = []
    for k, ebn0_db, count in POINTS:
        count = max(1, round(count * args.scale))
        start = time.time()
        (fixed_ber, fixed_bler), (ideal_ber, ideal_bler) = run_point(k, ebn0_db, count, args.seed)
        rows.append((k, ebn0_db, count, fixed_ber, fixed_bler, ideal_ber, ideal_bler))
        print(f"  K={k} at {ebn0_db} dB, {count} blocks, {time.time() - start:.1f} s", flush=True)

    print()
    print(f"{'K':>5} {'sub-blocks':>10} {'Eb/N0':>6} {'blocks':>6} {'BER':>9} {'BLER':>7}"
          f" {'ref BER':>9} {'ref BLER':>8}")
    for k, ebn0_db, count, fixed_ber, fixed_bler, ideal_ber, ideal_bler in rows:
        sub_blocks = len(turbo.sub_block_bounds(k))
        print(f"{k:>5} {sub_blocks:>10} {ebn0_db:>6.1f} {count:>6} {fixed_ber:>9.2e}"
              f" {fixed_bler:>7.3f} {ideal_ber:>9.2e} {ideal_bler:>8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
