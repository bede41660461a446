#!/usr/bin/env python3
"""Build the front-end unit testbench with Verilator, run each case and check
its log against the reference functions in front_model.py."""

import os
import random
import subprocess
import sys

import front_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit-front")

SOURCES = ["rtl/common/tdec_pkg.sv", "rtl/common/tdec_sram_256x64.sv"]
SOURCES += sorted("rtl/front/" + f for f in os.listdir(os.path.join(ROOT, "rtl", "front")) if f.endswith(".sv"))
SOURCES += ["tests/unit/front/fakeram_256x64.sv", "tests/unit/front/tb_front.sv"]


def lint():
    print("lint: verilator -Wall", flush=True)
    rtl = [f for f in SOURCES if f.startswith("rtl/")]
    command = ["verilator", "--lint-only", "-Wall", "--top-module", "tdec_front",
               "tests/unit/front/lint.vlt", "tests/unit/front/fakeram_256x64.sv"] + rtl
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        sys.exit("FAIL lint")


def build():
    print("build: verilator", flush=True)
    command = ["verilator", "--binary", "-j", "2", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_front", "-Mdir", os.path.join(BUILD, "obj")] + SOURCES
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        sys.exit("FAIL build")


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.beats = []
        self.plan = []
        self.blocks = []

    def turbo(self, code, k, crc, max_iter, run, together=False):
        rng = self.rng
        region_a, tail, region_b, llrs = model.turbo_beats(k, rng)
        self.beats += [model.header(code, k, crc, max_iter)] + region_a + [tail] + region_b
        final_bits = model.block_with_crc(k, crc, rng)
        passes = []
        self.plan.append("READY %d %d" % (code, int(together)))
        for n in range(1, run + 1):
            bits = final_bits if n == run else [rng.randrange(2) for _ in range(k)]
            if crc:
                passes.append(model.crc_pass(bits, crc))
            self.plan.append("WAIT 200" if (together and n == 1) else "NAT 200")
            lanes = model.lane_words(k, bits)
            lines = []
            for start in range(0, max(len(l) for l in lanes), 4):
                for offset in range(4):
                    for lane in range(4):
                        if start + offset < len(lanes[lane]):
                            lines.append("%d %08x" % (lane, lanes[lane][start + offset]))
                    lines.append("4 0")
                for _ in range(20):
                    lines.append("4 0")
            self.plan.append("EDGE 1")
            self.plan.append("WORDS %d" % len(lines))
            self.plan += lines
            self.plan.append("EDGE 2")
            self.plan.append("WAIT 300")
            self.plan.append("P2")
            if n == run:
                self.plan.append("AFREE")
            self.plan.append("WAIT 2000")
        self.plan.append("FINAL %d" % run)
        self.blocks.append(dict(code=code, k=k, crc=crc, max_iter=max_iter, run=run, region_a=region_a,
                                region_b=region_b, llrs=llrs, bits=final_bits, passes=passes))

    def tbcc(self, k, crc):
        rng = self.rng
        beats = []
        for w in range((k + 6) // 7):
            beat = 0
            for m in range(min(7, k - 7 * w)):
                beat |= rng.getrandbits(18) << (18 * m)
            beats.append(beat)
        self.beats += [model.header(2, k, crc, 1)] + beats
        bits = model.block_with_crc(k, crc, rng)
        slice_index = sum(1 for b in self.blocks if b["code"] == 2) % 4
        self.plan.append("READY 2 0")
        self.plan.append("BUSY %d 1" % slice_index)
        self.plan.append("WAIT %d" % rng.randrange(10, 400))
        words = []
        for w in range((k + 31) // 32):
            value = 0
            for n, b in enumerate(bits[32 * w:32 * w + 32]):
                value |= b << n
            # bits of the last word beyond k carry noise, which the front end must mask
            if 32 * w + 32 > k:
                value |= (rng.getrandbits(32) << (k - 32 * w)) & 0xFFFFFFFF
            words.append(value)
        lines = []
        for value in reversed(words):
            lines.append("%d %08x" % (slice_index, value))
            lines.append("4 0")
        self.plan.append("WORDS %d" % len(lines))
        self.plan += lines
        self.plan.append("BUSY %d 0" % slice_index)
        self.blocks.append(dict(code=2, k=k, crc=crc, max_iter=1, run=0, region_a=beats, region_b=[],
                                bits=bits, passes=[], slice=slice_index))

    def run(self, gap=0, stall=0):
        folder = os.path.join(BUILD, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "beats.hex"), "w") as f:
            for beat in self.beats:
                f.write("%032x\n" % (beat & ((1 << 128) - 1)))
        with open(os.path.join(folder, "plan.txt"), "w") as f:
            f.write("\n".join(self.plan) + "\n")
        binary = os.path.join(BUILD, "obj", "Vtb_front")
        subprocess.run([binary, "+dir=" + folder, "+gap=%d" % gap, "+stall=%d" % stall, "+limit=2000000"],
                       cwd=folder, capture_output=True, text=True, check=True)
        with open(os.path.join(folder, "log.txt")) as f:
            return [line.split() for line in f if line.strip()]


def check(case, log):
    errors = []

    def expect(condition, message):
        if not condition and len(errors) < 20:
            errors.append(message)

    if any(line[0] == "TIMEOUT" for line in log):
        errors.append("timeout at cycle %s" % log[-1][1])
    loads = [(int(l[1]), int(l[2]), int(l[3]), int(l[4]), int(l[5], 16)) for l in log if l[0] == "LD"]

    # Load bus rules
    for a, b in zip(loads, loads[1:]):
        if b[0] == a[0] + 1 and a[1] in (0, 2) and b[1] in (0, 2):
            expect(a[2] != b[2], "two words to slice %d in cycles %d and %d" % (a[2], a[0], b[0]))
    cycles = sorted(l[0] for l in loads)
    busy = set(cycles)
    for c in cycles:
        expect(any((c - n) not in busy for n in range(16)), "no idle cycle in the 16 up to %d" % c)

    # Channel words in stream order
    expected = []
    for block in case.blocks:
        steps = model.slice_steps(block["k"]) if block["code"] != 2 else None
        if block["code"] == 2:
            expected += [(block["slice"], w, beat) for w, beat in enumerate(block["region_a"])]
            continue
        index = 0
        for s, q in enumerate(steps):
            for w in range((q + 9) // 10):
                expected.append((s, w, block["region_a"][index]))
                index += 1
        index = 0
        for s, q in enumerate(steps):
            for w in range((q + 20) // 21):
                expected.append((s, 154 + w, block["region_b"][index]))
                index += 1
    chan = [(l[2], l[3], l[4]) for l in loads if l[1] == 0]
    expect(len(chan) == len(expected), "%d CHAN words, expected %d" % (len(chan), len(expected)))
    for n, (got, want) in enumerate(zip(chan, expected)):
        expect(got == want, "CHAN word %d: got slice %d addr %d, expected slice %d addr %d" % (n, got[0], got[1], want[0], want[1]))

    # Block order: region A after the running block frees it, region B after it ends,
    # and the configuration after its first natural half-iteration has started
    chan_cycles = [l[0] for l in loads if l[1] == 0]
    events = [l for l in log if l[0] in ("READY", "NAT", "AFREE", "FINAL")]
    if all(b["code"] != 2 for b in case.blocks):
        timeline, block = [], None
        for e in events:
            if e[0] == "READY":
                block = {"ready": int(e[1])}
                timeline.append(block)
            elif e[0] == "NAT":
                block.setdefault("nat", int(e[1]))
            else:
                block[e[0].lower()] = int(e[1])
        position = 0
        for n, b in enumerate(case.blocks):
            count_a = len(b["region_a"])
            first_a = chan_cycles[position] if position < len(chan_cycles) else None
            first_b = chan_cycles[position + count_a] if position + count_a < len(chan_cycles) else None
            position += count_a + len(b["region_b"])
            if n > 0 and n - 1 < len(timeline) and first_a is not None:
                before = timeline[n - 1]
                expect(first_a > before.get("afree", 1 << 40) or first_a > before.get("final", 1 << 40),
                       "region A of block %d at %d before the running block freed it" % (n, first_a))
                expect(first_b is None or first_b > before.get("final", 1 << 40),
                       "region B of block %d at %d before the running block ended" % (n, first_b))
                config = [l for l in loads if l[1] == 3][n]
                expect(config[0] > before.get("nat", 1 << 40), "CFG of block %d at %d before the first natural start" % (n, config[0]))

    # Configuration and tail words
    configs = [l for l in loads if l[1] == 3]
    tails = [l for l in loads if l[1] == 4]
    expect(len(configs) == len(case.blocks), "%d CFG words for %d blocks" % (len(configs), len(case.blocks)))
    turbo = [b for b in case.blocks if b["code"] != 2]
    expect(len(tails) == len(turbo), "%d TAIL words for %d turbo blocks" % (len(tails), len(turbo)))
    for block, config in zip(case.blocks, configs):
        data = config[4]
        k = block["k"]
        f1, f2 = model.QPP.get(k, (0, 0)) if block["code"] == 0 else (0, 0)
        want = block["code"] | (k << 2) | (f1 << 15) | (f2 << 24)
        if block["code"] != 2:
            want |= (int(k < 512) << 34) | (1 << 35)
        expect(data == want, "CFG of block k=%d: %x, expected %x" % (k, data, want))
        if block["code"] == 2:
            expect(config[2] == block["slice"], "TBCC CFG to slice %d" % config[2])
    for block, tail in zip(turbo, tails):
        want = model.tail_metrics(block["llrs"])
        expect(tail[4] == want, "TAIL of k=%d: %032x, expected %032x" % (block["k"], tail[4], want))
        expect(tail[2] == (0 if block["k"] < 512 else 3), "TAIL to slice %d" % tail[2])

    # Interleaver lists, written between the blocks that change size or code
    entries = [l for l in loads if l[1] == 2]
    current = None
    episodes = []
    for block in case.blocks:
        if block["code"] == 2:
            continue
        key = (block["code"], block["k"])
        if key != current:
            episodes.append(key)
            current = key
    config_cycles = [c[0] for c, b in zip(configs, case.blocks) if b["code"] != 2]
    position = 0
    for code, k in episodes:
        block_index = next(n for n, b in enumerate(turbo) if (b["code"], b["k"]) == (code, k))
        limit = config_cycles[block_index]
        got = {}
        while position < len(entries) and entries[position][0] < limit:
            _, _, s, addr, data = entries[position]
            position += 1
            form, lane, value = data & 3, (data >> 8) & 63, data >> 16
            if form == 0:
                key = (s, addr * 8 + lane)
            elif form == 1:
                key = (s, "nat", addr * 11 + lane) if addr < 117 else (s, "int", (addr - 117) * 11 + lane)
            else:
                key = (s, "natslice", (addr - 216) * 64 + lane) if addr < 236 else (s, "intslice", (addr - 236) * 64 + lane)
            expect(key not in got, "entry %s written twice" % (key,))
            got[key] = value
        if got:
            span = [e[0] for e in entries[:position] if e[0] < limit]
            print("  lists code %d k=%d: %d entries in %d cycles" % (code, k, len(got), limit - min(span[-len(got):] or [limit])), flush=True)
        want = model.lte_lists(k) if code == 0 else model.prime_lists(k)
        expect(got == want, "lists of code %d k=%d: %d entries, %d expected, %d differ" % (
            code, k, len(got), len(want), sum(1 for key in want if got.get(key) != want[key])))
    expect(position == len(entries), "%d ENTRY words outside list episodes" % (len(entries) - position))

    # CRC reports and ready fields
    reports = [int(l[2]) for l in log if l[0] == "CRC"]
    want = [p for b in case.blocks for p in b["passes"]]
    expect(reports == want, "CRC reports %s, expected %s" % (reports, want))
    readies = [tuple(int(x) for x in l[2:6]) for l in log if l[0] == "READY"]
    for block, ready in zip(case.blocks, readies):
        want = (block["code"], block["max_iter"], int(block["crc"] != 0), block.get("slice", 0))
        expect(ready == want, "READY fields %s, expected %s" % (ready, want))

    # Output words
    outputs = [(int(l[2], 16), int(l[3]), int(l[4]), int(l[5])) for l in log if l[0] == "DEC"]
    want = []
    for block in case.blocks:
        words = model.output_words(block["bits"])
        ok = int(block["crc"] != 0 and model.crc_pass(block["bits"], block["crc"]))
        for n, w in enumerate(words):
            last = n == len(words) - 1
            want.append((w, int(last), ok if last else 0, block["run"] if last else 0))
    expect(len(outputs) == len(want), "%d output words, expected %d" % (len(outputs), len(want)))
    for n, (got, exp) in enumerate(zip(outputs, want)):
        expect(got == exp, "output word %d: %s, expected %s" % (n, got, exp))
    return errors


def main():
    os.makedirs(BUILD, exist_ok=True)
    lint()
    build()
    cases = []

    case = Case("lte", 1)
    case.turbo(0, 40, 1, 2, 2, together=True)
    case.turbo(0, 40, 0, 1, 1)
    case.turbo(0, 6144, 2, 3, 2)
    case.turbo(0, 528, 1, 2, 2)
    case.turbo(0, 504, 2, 1, 1)
    cases.append((case, 0, 0))

    case = Case("prime", 2)
    case.turbo(1, 40, 1, 2, 2)
    case.turbo(1, 5114, 2, 2, 1)
    case.turbo(1, 500, 2, 1, 1, together=True)
    case.turbo(1, 4710, 1, 1, 1)
    case.turbo(1, 160, 1, 1, 1)
    cases.append((case, 10, 30))

    case = Case("tbcc", 3)
    for k, crc in [(40, 1), (256, 0), (24, 0), (100, 2), (64, 0), (200, 1)]:
        case.tbcc(k, crc)
    case.turbo(0, 1056, 1, 2, 2)
    case.tbcc(77, 0)
    cases.append((case, 20, 50))

    failed = 0
    for case, gap, stall in cases:
        print("case %s: %d blocks, %d beats" % (case.name, len(case.blocks), len(case.beats)), flush=True)
        log = case.run(gap, stall)
        errors = check(case, log)
        end = [l for l in log if l[0] in ("END", "TIMEOUT")]
        for e in errors:
            print("  " + e)
        print("%s %s (%s cycles)" % ("PASS" if not errors else "FAIL", case.name, end[-1][1] if end else "?"), flush=True)
        failed += bool(errors)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
