#!/usr/bin/env python3
"""Slice exchange check against the model"""

# Run the engine bench with tdec_slice_monitor.sv bound in and +slice_trace, then:
#   check_exchange.py CASE BLOCK TRACE
# Every message that each slice sends in each half-iteration of the block is compared,
# in production order, with the value and destination that the model gives.

import collections
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import engine, turbo  # noqa: E402
from model.codes import interleaver  # noqa: E402


def read_block(case, index):
    beats = []
    for line in open(ROOT / "tests" / "cases" / f"{case}.beats"):
        line = line.strip()
        if line and not line.startswith("//"):
            beats.append(int(line.split()[0], 16))
    return engine.parse_beats(beats)[index]


def owner(bounds, position):
    for block, (start, stop) in enumerate(bounds):
        if start <= position < stop:
            if len(bounds) == 1:
                return 0, 0, position
            return block // 4, block % 4, position - start
    raise ValueError(position)


def expected_messages(block):
    k = block.k
    permutation = np.array(interleaver(block.code, k))
    inverse = np.argsort(permutation)
    llrs = block.llrs
    systematic = np.atleast_2d(llrs["sys"])
    parity1 = np.atleast_2d(llrs["par1"])
    parity2 = np.atleast_2d(llrs["par2"])
    tail1 = turbo.tail_metrics(*llrs["tail1"])
    tail2 = turbo.tail_metrics(*llrs["tail2"])
    count = len(turbo.sub_block_bounds(k)) + 1
    natural = [np.zeros((1, count, 8), dtype=np.int64) for _ in range(2)]
    interleaved = [np.zeros((1, count, 8), dtype=np.int64) for _ in range(2)]
    apriori = np.zeros((1, k), dtype=np.int64)
    bounds = turbo.sub_block_bounds(k)
    length = bounds[0][1] - bounds[0][0]
    messages = collections.defaultdict(list)

    # Order each slice's messages by window, then descending step, then thread, which is
    # the order of the real backward recursion
    def record(half, values, destinations):
        for position in range(k):
            slice_index, thread, step = owner(bounds, position)
            key = (step // 32, 31 - step % 32, thread)
            target = owner(bounds, destinations[position])
            messages[(half, slice_index)].append(key + (int(values[position]),) + target)

    for iteration in range(1, block.max_iter + 1):
        extrinsic, *natural = turbo.half_iteration(systematic + apriori, parity1, tail1, *natural)
        sent = turbo.sat7(systematic + ((3 * extrinsic) >> 2))
        record(2 * iteration - 2, sent[0], inverse)
        if iteration == block.max_iter:
            break
        extrinsic, *interleaved = turbo.half_iteration(sent[:, permutation], parity2, tail2, *interleaved)
        values = turbo.sat7((3 * extrinsic) >> 2)
        record(2 * iteration - 1, values[0], permutation)
        apriori = np.zeros((1, k), dtype=np.int64)
        apriori[:, permutation] = values

    for key in messages:
        messages[key] = [entry[3:] for entry in sorted(messages[key])]
    return messages, length


def traced_messages(trace, length):
    messages = collections.defaultdict(list)
    half = {}
    for line in open(trace):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "SLICE":
            continue
        slice_index = int(fields[1])

        # The CONFIG line of the block follows the start of its first half-iteration
        if fields[2] == "CONFIG" and slice_index not in half:
            if fields[fields.index("length") + 1] == str(length):
                half[slice_index] = 0
        elif fields[2] == "START" and slice_index in half:
            half[slice_index] += 1
        elif fields[2] == "MSG" and slice_index in half:
            value, target_slice, thread, step = (int(fields[i]) for i in (4, 6, 8, 10))
            messages[(half[slice_index], slice_index)].append((value, target_slice, thread, step))
    return messages


def main():
    case, index, trace = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    block = read_block(case, index)
    print(f"checking {case} block {index}: k {block.k}, {block.max_iter} iterations")
    expected, length = expected_messages(block)
    traced = traced_messages(trace, length)
    failures = 0
    for key in sorted(expected):
        got = traced.get(key, [])
        want = expected[key]
        if got == want:
            print(f"half {key[0]} slice {key[1]}: {len(want)} messages match")
            continue
        failures += 1
        first = next((i for i, pair in enumerate(zip(want, got)) if pair[0] != pair[1]),
                     min(len(want), len(got)))
        print(f"half {key[0]} slice {key[1]}: FAIL, {len(got)} of {len(want)} messages, first "
              f"difference at {first}")
    print("PASS" if failures == 0 else f"FAIL: {failures} half-iterations differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
