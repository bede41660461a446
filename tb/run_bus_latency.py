#!/usr/bin/env python3
# Bus latency runs of the engine bench

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# The kit's fakeram models OR a write into the old word, so the bench's own models stand in
MODELS = [
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeram7_128x64.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
]
MONITOR = "tb/tdec_bus_monitor.sv"

BUS_LINE = re.compile(r"^BUS (.{80}) (.*)$")
MEASURED = re.compile(r"^(\d+)\s+samples\s+min\s+(-?\d+)\s+max\s+(-?\d+)\s+(.*?)\s+bound (.*)$")


def build(design, out, jobs):
    bench = design["bench"]
    files = MODELS + design["files"] + bench["files"] + [MONITOR]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench"] + files
    print(f"bus latency: building {bench['top']} with {MONITOR} in {out}", flush=True)
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run(binary, plusargs, period, out, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\ntime-out after {timeout} s\n"
    (out / f"run.{name}.log").write_text(text)
    return name, text, time.time() - start


def verdict(text):
    lines = text.splitlines()
    if any(line.startswith("BENCH FAIL") or line.startswith("%Error") for line in lines):
        return False
    return "BENCH PASS" in lines


def merge(table, text):
    for line in text.splitlines():
        match = BUS_LINE.match(line)
        if not match:
            continue
        name = match.group(1).rstrip()
        rest = match.group(2).strip()
        row = table.setdefault(name, {"samples": 0, "low": None, "high": None, "unit": "", "bound": "",
                                      "note": "", "runs": 0})
        measured = MEASURED.match(rest)
        if measured:
            samples, low, high = (int(value) for value in measured.group(1, 2, 3))
            row["samples"] += samples
            row["low"] = low if row["low"] is None else min(row["low"], low)
            row["high"] = high if row["high"] is None else max(row["high"], high)
            row["unit"] = measured.group(4)
            row["bound"] = measured.group(5)
            row["runs"] += 1
        elif rest.startswith("not measured"):
            row["note"] = rest


def main():
    parser = argparse.ArgumentParser(description="Run every bench run with the bus monitor bound in, "
                                                 "and merge their bus latency tables.")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "tb" / "bus_latency")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.loads((ROOT / "designs" / "tdec_top.json").read_text())
    period = design["clocks"][0]["period_ns"]
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not build(design, out, args.jobs):
        print(f"bus latency: the bench does not build, see {out / 'build.log'}")
        print("BUS LATENCY FAIL")
        return 1

    # Run the bench's own runs
    failures = []
    table = {}
    runs = design["bench"]["plusargs"]
    print(f"bus latency: {len(runs)} runs, {args.jobs} at a time", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, out / "obj" / "bench", plusargs, period, out, args.timeout) for plusargs in runs]
        for future in concurrent.futures.as_completed(futures):
            name, text, seconds = future.result()
            passed = verdict(text)
            print(f"bus latency: run {name} {'passes' if passed else 'FAILS'} in {seconds:.1f} s", flush=True)
            if not passed:
                failures.append(f"run {name} fails, see {out / ('run.' + name + '.log')}")
            merge(table, text)

    # Merge the tables; a bus that no run measured fails unless the bench says why it cannot
    if not table:
        failures.append("no run printed a bus table")
    print(f"{'bus':80s} {'samples':>9s} {'min':>4s} {'max':>4s}  unit, bound")
    for name, row in table.items():
        if row["runs"] > 0:
            print(f"{name:80s} {row['samples']:9d} {row['low']:4d} {row['high']:4d}  {row['unit']}, "
                  f"bound {row['bound']}")
        elif row["note"]:
            print(f"{name:80s} {row['note']}")
        else:
            print(f"{name:80s} no sample in any run")
            failures.append(f"{name}: no sample in any run")

    for failure in failures:
        print(f"bus latency: {failure}")
    print("BUS LATENCY FAIL" if failures else "BUS LATENCY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
