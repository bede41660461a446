#!/usr/bin/env python3
# Flat timing runs

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SRAM_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Time the engine flat, with every partition copy in place, in each mode and corner.")
    for level in ("top", "front", "slice"):
        parser.add_argument(f"--{level}", default=f"build/signoff/tdec_{level}/layout/final.v",
                            help=f"tdec_{level} netlist (default: %(default)s)")
        parser.add_argument(f"--{level}-spef", default=f"build/signoff/tdec_{level}/parasitics/{{corner}}.spef",
                            help="its SPEF, {corner} standing for SS or FF (default: %(default)s)")
    parser.add_argument("--sdc", default="constraints/tdec_top.sdc", help="top constraints (default: %(default)s)")
    parser.add_argument("--modes", default="func,shift", help="default: %(default)s")
    parser.add_argument("--corners", default="SS,FF", help="default: %(default)s")
    parser.add_argument("--no-spef", action="store_true",
                        help="read no parasitics; every result is marked 'ideal wires, not sign-off'")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="leave the clocks ideal, for netlists without a clock tree; not sign-off")
    parser.add_argument("--out", default="build/flat", help="results folder (default: %(default)s)")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session (default: %(default)s)")
    return parser.parse_args()


def project_path(name):
    path = Path(name)
    return path if path.is_absolute() else ROOT / path


def sessions(arguments):
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            yield mode, corner


def input_files(arguments):
    files = {"constraints": project_path(arguments.sdc)}
    for level in ("top", "front", "slice"):
        files[f"{level} netlist"] = project_path(getattr(arguments, level))
    for mode, corner in sessions(arguments):
        if mode not in ("func", "shift"):
            sys.exit(f"flat timing: unknown mode {mode}")
        if corner not in ("SS", "FF"):
            sys.exit(f"flat timing: unknown corner {corner}")
        for vt in ("RVT", "LVT", "SLVT"):
            for group in (f"AO_{vt}_{corner}_nldm_211120.lib.gz", f"INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                          f"OA_{vt}_{corner}_nldm_211120.lib.gz", f"SEQ_{vt}_{corner}_nldm_220123.lib",
                          f"SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"):
                files[f"library {group}"] = LIB_DIR / f"asap7sc7p5t_{group}"
        if not arguments.no_spef:
            for level in ("top", "front", "slice"):
                pattern = getattr(arguments, f"{level}_spef")
                files[f"{level} SPEF {corner}"] = project_path(pattern.format(corner=corner))
    for master in SRAM_MASTERS:
        files[f"SRAM {master}"] = LIB_DIR / f"{master}.lib"
    return files


def run_session(arguments, files, mode, corner, out):
    name = f"{mode}_{corner}"
    environment = {key: value for key, value in os.environ.items() if key != "TDEC_IDEAL_DRIVE"}
    environment["FLAT_SDC"] = str(files["constraints"])
    for level in ("top", "front", "slice"):
        environment[f"FLAT_{level.upper()}"] = str(files[f"{level} netlist"])
        spef = "" if arguments.no_spef else files[f"{level} SPEF {corner}"]
        environment[f"FLAT_{level.upper()}_SPEF"] = str(spef)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_IDEAL_CLOCKS": "1" if arguments.ideal_clocks else "0",
        "FLAT_LIB_DIR": str(LIB_DIR),
        "FLAT_SUMMARY": str(out / f"{name}.tsv"),
        "FLAT_PATHS": str(out / f"{name}.paths"),
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": "slow" if corner == "SS" else "fast",
    })
    command = ["sta", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit",
               str(ROOT / "scripts/flat_timing.tcl")]
    print(f"flat timing: {name} started, log {out / (name + '.log')}", flush=True)
    started = time.monotonic()
    with open(out / f"{name}.log", "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.monotonic() - started
    code = os.waitstatus_to_exitcode(status)
    memory_gb = usage.ru_maxrss / 1024 / 1024
    print(f"flat timing: {name} {'done' if code == 0 else 'FAILED'} in {seconds:.0f} s, "
          f"peak memory {memory_gb:.1f} GB", flush=True)
    if code != 0:
        lines = (out / f"{name}.log").read_text().splitlines()
        errors = [line for line in lines if line.startswith(("Error", "flat timing"))]
        for line in errors[-20:] or lines[-20:]:
            print(f"    {line}")
    return code == 0, seconds, memory_gb


def main():
    arguments = parse_arguments()
    files = input_files(arguments)
    missing = [f"{key}: {path}" for key, path in files.items() if not path.is_file()]
    if missing:
        print("flat timing: missing input files")
        for line in missing:
            print(f"    {line}")
        print("FLAT FAIL")
        return 1

    out = project_path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.tsv")) + list(out.glob("*.paths")) + list(out.glob("*.log")):
        stale.unlink()

    # Run one session a mode and corner, and keep their times
    finished = []
    failed = []
    times = []
    for mode, corner in sessions(arguments):
        passed, seconds, memory_gb = run_session(arguments, files, mode, corner, out)
        times.append(f"{mode}\t{corner}\t{seconds:.0f}\t{memory_gb:.2f}")
        (finished if passed else failed).append(f"{mode}_{corner}")
    (out / "times.tsv").write_text("mode\tcorner\tseconds\tpeak_memory_gb\n" + "\n".join(times) + "\n")

    # Merge the sessions' lines and look for violations
    header = None
    rows = []
    for name in finished:
        header, *lines = (out / f"{name}.tsv").read_text().splitlines()
        rows += lines
    if header:
        (out / "summary.tsv").write_text("\n".join([header] + rows) + "\n")
        print(f"flat timing: summary {out / 'summary.tsv'}, worst paths {out}/MODE_CORNER.paths")
    violations = []
    for row in rows:
        fields = row.split("\t")
        for kind, slack in zip(("setup", "hold"), fields[5:7]):
            if slack != "none" and float(slack) < 0:
                violations.append(f"{' '.join(fields[:5])} {kind} {slack} ps")
    for line in violations:
        print(f"flat timing: violated: {line}")

    if failed or violations:
        print(f"FLAT FAIL{': sessions ' + ', '.join(failed) + ' did not finish' if failed else ''}")
        return 1
    if arguments.no_spef or arguments.ideal_clocks:
        print("FLAT MET, NOT SIGN-OFF (ideal wires or clocks)")
        return 0
    print("FLAT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
