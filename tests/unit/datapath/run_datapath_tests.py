#!/usr/bin/env python3
"""Datapath unit tests"""

import argparse
import collections
import pathlib
import random
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import datapath_ref as ref  # noqa: E402

METRIC_BITS = 10
EXT_BITS = 8
LLR_BITS = 6
STORED_BITS = 8
VALUE_BITS = 7
TAG_BITS = 16
LLR_LATENCY = 4

LLR_CORNERS = (-32, 31, 0, -1)
LU_CORNERS = (-128, 127, -96, 94, 0)
METRIC_CORNERS = (-512, 0, 511, -1, -255)


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def unpack(word, count, bits):
    values = []
    for index in range(count):
        field = (word >> (bits * index)) & ((1 << bits) - 1)
        if field >> (bits - 1):
            field -= 1 << bits
        values.append(field)
    return values


def bits_of(word, count):
    return [(word >> index) & 1 for index in range(count)]


class Bench:
    def __init__(self, root, build):
        self.root = root
        self.build = build

    def compile(self, name, top, sources, parameters):
        directory = self.build / name
        command = [
            "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
            "--build-jobs", "2", "-Mdir", str(directory), "--top-module", top,
        ]
        command += [f"-G{key}={value}" for key, value in parameters.items()]
        command += [str(self.root / source) for source in sources]
        print(f"building {name}", flush=True)
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
        return directory / f"V{top}"

    def run(self, binary, name, lines):
        stimulus = self.build / f"{name}.stim"
        response = self.build / f"{name}.resp"
        stimulus.write_text("\n".join(lines) + "\n")
        subprocess.run([str(binary), f"+stimulus={stimulus}", f"+response={response}"],
                       check=True, stdout=subprocess.DEVNULL)
        return [line.split() for line in response.read_text().splitlines()]


class Checker:
    def __init__(self, name):
        self.name = name
        self.checks = 0
        self.errors = []

    def expect(self, cycle, field, seen, wanted):
        self.checks += 1
        if seen != wanted and len(self.errors) < 5:
            self.errors.append(f"cycle {cycle} {field}: got {seen}, expected {wanted}")
        elif seen != wanted:
            self.errors.append(None)

    def report(self):
        if self.errors:
            print(f"FAIL {self.name}: {len(self.errors)} of {self.checks} checks wrong")
            for line in self.errors[:5]:
                print(f"  {line}")
            return False
        print(f"PASS {self.name}: {self.checks} checks")
        return True


# ACS array vectors

def metric_vector(rng, style):
    if style == "corner":
        return [rng.choice(METRIC_CORNERS) for _ in range(8)]
    if style == "tie":
        return [rng.randint(-2, 0) for _ in range(8)]
    if style == "normal":
        return [rng.randint(-512, 0) for _ in range(8)]
    return [rng.randint(-512, 511) for _ in range(8)]


def signed_value(rng, bits, corners, style):
    if style == "tie":
        return rng.randint(-1, 1)
    if style == "corner" or rng.random() < 0.2:
        return rng.choice(corners)
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def acs_vector(rng, mode, style):
    load = rng.random() < 0.2
    if mode == "mixed":
        tbcc = rng.random() < 0.5
    else:
        tbcc = mode == "tbcc"
    return {
        "rst_n": 0 if rng.random() < 0.002 else 1,
        "enable": 0 if rng.random() < 0.15 else 1,
        "load": int(load),
        "init": metric_vector(rng, style),
        "step": int(rng.random() < 0.8),
        "lu": signed_value(rng, EXT_BITS, LU_CORNERS, style),
        "lp": signed_value(rng, LLR_BITS, LLR_CORNERS, style),
        "tbcc": int(tbcc),
        "pred0": metric_vector(rng, style),
        "pred1": metric_vector(rng, style),
        "gamma0": [signed_value(rng, EXT_BITS, LU_CORNERS, style) for _ in range(8)],
        "gamma1": [signed_value(rng, EXT_BITS, LU_CORNERS, style) for _ in range(8)],
        "offset": signed_value(rng, METRIC_BITS, METRIC_CORNERS, style),
        "tbcc_valid": int(rng.random() < 0.8),
    }


def acs_line(vector):
    fields = [
        vector["rst_n"], vector["enable"], vector["load"], pack(vector["init"], METRIC_BITS),
        vector["step"], vector["lu"] & 0xFF, vector["lp"] & 0x3F, vector["tbcc"],
        pack(vector["pred0"], METRIC_BITS), pack(vector["pred1"], METRIC_BITS),
        pack(vector["gamma0"], EXT_BITS), pack(vector["gamma1"], EXT_BITS),
        vector["offset"] & 0x3FF, vector["tbcc_valid"],
    ]
    return " ".join(f"{field:x}" for field in fields)


def acs_response(fields):
    return {
        "valid": int(fields[0], 16),
        "metrics": unpack(int(fields[1], 16), 8, METRIC_BITS),
        "decisions": bits_of(int(fields[2], 16), 8),
        "entry": unpack(int(fields[3], 16), 8, METRIC_BITS),
    }


def turbo_step(backward, metrics, lu, lp):
    if backward:
        return ref.backward_step(metrics, lu, lp)
    return ref.forward_step(metrics, lu, lp)


def test_acs_random(bench, binary, stages, backward, cycles, seed):
    name = f"acs_random_{'backward' if backward else 'forward'}_{stages}"
    rng = random.Random(seed)
    vectors = []
    while len(vectors) < cycles:
        mode = rng.choice(("turbo", "turbo", "tbcc", "mixed"))
        style = rng.choice(("random", "normal", "corner", "tie"))
        vectors += [acs_vector(rng, mode, style) for _ in range(rng.randint(20, 400))]
    vectors = vectors[:cycles]
    vectors[0]["rst_n"] = 0

    print(f"running {name}: {cycles} cycles", flush=True)
    responses = bench.run(binary, name, [acs_line(vector) for vector in vectors])
    checker = Checker(name)
    checker.expect(0, "response count", len(responses), cycles)

    empty = (0, [0] * 8, [0] * 8)
    ring = collections.deque([empty] * stages)
    for cycle, (vector, fields) in enumerate(zip(vectors, responses)):
        if not vector["rst_n"]:
            ring = collections.deque([empty] * stages)
        valid, metrics, decisions = ring[0]
        entry = vector["init"] if vector["load"] else metrics
        seen = acs_response(fields)
        checker.expect(cycle, "out_valid", seen["valid"], valid)
        checker.expect(cycle, "out_metrics", seen["metrics"], metrics)
        checker.expect(cycle, "out_decisions", seen["decisions"], decisions)
        checker.expect(cycle, "entry_metrics", seen["entry"], entry)
        if not (vector["rst_n"] and vector["enable"]):
            continue
        if vector["tbcc"]:
            result = ref.tbcc_pass(vector["pred0"], vector["pred1"], vector["gamma0"],
                                   vector["gamma1"], vector["offset"])
            entry_result = (vector["tbcc_valid"], result[0], result[1])
        elif vector["step"]:
            result = turbo_step(backward, entry, vector["lu"], vector["lp"])
            entry_result = (1, result[0], result[1])
        else:
            entry_result = (0, entry, [0] * 8)
        ring.popleft()
        ring.append(entry_result)
    return checker.report()


def test_acs_window(bench, binary, stages, backward, seed):
    name = f"acs_window_{'backward' if backward else 'forward'}_{stages}"
    rng = random.Random(seed)
    steps = 32
    threads = stages

    # Start each thread from a different kind of initial metrics
    starts = []
    for thread in range(threads):
        if backward:
            kind = ("zero", "stored", "stored", "stored")[thread % 4]
        else:
            kind = ("block", "stored", "stored", "previous")[thread % 4]
        if kind == "zero":
            starts.append([0] * 8)
        elif kind == "block":
            starts.append([0] + [-255] * 7)
        elif kind == "stored":
            starts.append([-ref.stored_form(rng.randint(-512, 0)) for _ in range(8)])
        else:
            starts.append(ref.normalize([rng.randint(-512, 0) for _ in range(8)]))
    llrs = [[(rng.randint(-96, 94), rng.randint(-32, 31)) for _ in range(steps)]
            for _ in range(threads)]

    # Run each thread's recursion on its own
    chains = []
    for thread in range(threads):
        metrics = [starts[thread]]
        selections = []
        for lu, lp in llrs[thread]:
            new, select = turbo_step(backward, metrics[-1], lu, lp)
            metrics.append(new)
            selections.append(select)
        chains.append((metrics, selections))

    # Interleave the threads cycle by cycle, with stalls
    vectors = [dict(acs_vector(rng, "turbo", "random"), rst_n=0, enable=1)]
    schedule = [None]
    turn = 0
    total = (steps + 1) * threads
    while turn < total:
        vector = acs_vector(rng, "turbo", "random")
        vector["rst_n"] = 1
        vector["enable"] = 0 if rng.random() < 0.1 else 1
        thread = turn % threads
        step = turn // threads
        vector["load"] = int(step == 0)
        vector["init"] = starts[thread] if step == 0 else vector["init"]
        vector["step"] = int(step < steps)
        if step < steps:
            vector["lu"], vector["lp"] = llrs[thread][step]
        vectors.append(vector)
        schedule.append((thread, step) if vector["enable"] else None)
        if vector["enable"]:
            turn += 1

    print(f"running {name}: {threads} threads of {steps} steps", flush=True)
    responses = bench.run(binary, name, [acs_line(vector) for vector in vectors])
    checker = Checker(name)
    checker.expect(0, "response count", len(responses), len(vectors))
    previous = None
    stalled = False
    for cycle, (slot, fields) in enumerate(zip(schedule, responses)):
        seen = acs_response(fields)

        # Outputs after a stalled cycle must not move
        if stalled:
            held = ("valid", "metrics", "decisions")
            checker.expect(cycle, "held outputs", [seen[key] for key in held],
                           [previous[key] for key in held])
        previous = seen
        stalled = slot is None and cycle > 0
        if slot is None:
            continue

        thread, step = slot
        metrics, selections = chains[thread]
        checker.expect(cycle, f"thread {thread} entry {step}", seen["entry"], metrics[step])
        if step > 0:
            checker.expect(cycle, f"thread {thread} out_valid {step}", seen["valid"], 1)
            checker.expect(cycle, f"thread {thread} out_metrics {step}", seen["metrics"], metrics[step])
            checker.expect(cycle, f"thread {thread} out_decisions {step}", seen["decisions"],
                           selections[step - 1])
    return checker.report()


# LLR unit vectors

def llr_vector(rng, style):
    if style == "corner":
        alpha = [rng.choice((0, 255, 1, 128)) for _ in range(8)]
        beta = [rng.choice((-512, 0, -1, 511)) for _ in range(8)]
    elif style == "tie":
        alpha = [rng.randint(0, 1) for _ in range(8)]
        beta = [rng.randint(-1, 0) for _ in range(8)]
    else:
        alpha = [rng.randint(0, 255) for _ in range(8)]
        beta = [rng.randint(-512, 0) if rng.random() < 0.9 else rng.randint(-512, 511)
                for _ in range(8)]
    return {
        "rst_n": 0 if rng.random() < 0.002 else 1,
        "enable": 0 if rng.random() < 0.15 else 1,
        "valid": int(rng.random() < 0.85),
        "interleaved": int(rng.random() < 0.5),
        "alpha": alpha,
        "beta": beta,
        "ls": signed_value(rng, LLR_BITS, LLR_CORNERS, style),
        "la": rng.choice((-64, 63, 0, rng.randint(-64, 63), rng.randint(-128, 127))),
        "lp": signed_value(rng, LLR_BITS, LLR_CORNERS, style),
        "tag": rng.getrandbits(TAG_BITS),
    }


def llr_line(vector):
    fields = [
        vector["rst_n"], vector["enable"], vector["valid"], vector["interleaved"],
        pack(vector["alpha"], STORED_BITS), pack(vector["beta"], METRIC_BITS),
        vector["ls"] & 0x3F, vector["la"] & 0xFF, vector["lp"] & 0x3F, vector["tag"],
    ]
    return " ".join(f"{field:x}" for field in fields)


def test_llr_random(bench, binary, cycles, seed):
    name = "llr_random"
    rng = random.Random(seed)
    vectors = []
    while len(vectors) < cycles:
        style = rng.choice(("random", "random", "corner", "tie"))
        vectors += [llr_vector(rng, style) for _ in range(rng.randint(20, 300))]
    vectors = vectors[:cycles]
    vectors[0]["rst_n"] = 0

    print(f"running {name}: {cycles} cycles", flush=True)
    responses = bench.run(binary, name, [llr_line(vector) for vector in vectors])
    checker = Checker(name)
    checker.expect(0, "response count", len(responses), cycles)

    pipe = collections.deque([(0, None, None, None)] * LLR_LATENCY)
    boundary = 0
    for cycle, (vector, fields) in enumerate(zip(vectors, responses)):
        if not vector["rst_n"]:
            pipe = collections.deque([(0, None, None, None)] * LLR_LATENCY)
        valid, value, decision, tag = pipe[0]
        checker.expect(cycle, "out_valid", int(fields[0], 16), valid)
        if valid:
            checker.expect(cycle, "out_value", unpack(int(fields[1], 16), 1, VALUE_BITS)[0], value)
            checker.expect(cycle, "out_decision", int(fields[2], 16), decision)
            checker.expect(cycle, "out_tag", int(fields[3], 16), tag)
        if not (vector["rst_n"] and vector["enable"]):
            continue
        value, decision = ref.llr_output(vector["alpha"], vector["beta"], vector["ls"], vector["la"],
                                         vector["lp"], vector["interleaved"])
        extrinsic = ref.raw_extrinsic(vector["alpha"], vector["beta"], vector["lp"])
        if not vector["interleaved"] and vector["ls"] + vector["la"] + extrinsic == 0:
            boundary += 1
        pipe.popleft()
        pipe.append((vector["valid"], value, decision, vector["tag"]))
    print(f"  {boundary} natural steps with Ls + La + E exactly 0")
    return checker.report()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=pathlib.Path, default=HERE.parents[2])
    parser.add_argument("--build", type=pathlib.Path)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    build = arguments.build or root / "build" / "unit-datapath"
    build.mkdir(parents=True, exist_ok=True)
    bench = Bench(root, build)
    package = "rtl/common/tdec_pkg.sv"
    array_sources = [package, "rtl/slice/tdec_acs_unit.sv", "rtl/slice/tdec_acs_array.sv",
                     "tests/unit/datapath/tdec_acs_array_tb.sv"]
    llr_sources = [package, "rtl/slice/tdec_llr_unit.sv", "tests/unit/datapath/tdec_llr_unit_tb.sv"]

    results = []
    seed = arguments.seed
    for stages in (4, 3):
        for backward in (0, 1):
            label = f"acs_{'backward' if backward else 'forward'}_{stages}"
            binary = bench.compile(label, "tdec_acs_array_tb", array_sources,
                                   {"BACKWARD": backward, "STAGES": stages})
            results.append(test_acs_random(bench, binary, stages, backward, arguments.cycles, seed))
            results.append(test_acs_window(bench, binary, stages, backward, seed + 1))
            seed += 2

    binary = bench.compile("llr", "tdec_llr_unit_tb", llr_sources, {})
    results.append(test_llr_random(bench, binary, arguments.cycles, seed))

    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} datapath tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
