#!/usr/bin/env python3
# Flow stage runner

import argparse
import hashlib
import re
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
THREADS = "8"

# Flops without a scan twin and the platform's own bars; the platform
# overwrites DONT_USE_CELLS, so it goes on make's command line
DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

COMMON = ["flow/load.tcl", "flow/settings.tcl"]
ROUTE_COMMON = ["flow/load_corners.tcl", "flow/settings.tcl", "flow/route_settings.tcl"]
ROUTE_STAGES = ["cts", "global_route", "detail_route", "eco", "final"]
# The ECO stage's repair, route and timing steps, each in a session of its own
ECO_SCRIPTS = ["flow/eco.tcl", "flow/eco_lib.tcl", "flow/eco_route.tcl", "flow/eco_finish.tcl", "flow/vt_swap.tcl"]
PARTITION_STAGES = [
    ("1_synth", None),
    ("2_scan", ["flow/scan.tcl"]),
    ("3_floorplan", ["flow/floorplan.tcl"]),
    ("4_macros", ["flow/{level}/macros.tcl"]),
    ("5_pins", ["flow/{level}/pins.tcl"]),
    ("6_tapcell", ["flow/tapcell.tcl"]),
    ("7_pdn", ["flow/pdn.tcl"]),
    ("8_global_place", ["flow/global_place.tcl", "flow/scan_stitch.tcl", "flow/scan_chains.tcl"]),
    ("9_resize", ["flow/resize.tcl"]),
    ("10_detail_place", ["flow/detail_place.tcl"]),
    ("11_cts", ["flow/cts.tcl", "flow/scan_chains.tcl"]),
    ("12_global_route", ["flow/global_route.tcl"]),
    ("13_detail_route", ["flow/detail_route.tcl"]),
    ("14_eco", ECO_SCRIPTS),
    # A second round of the same ECO on the first round's routed and
    # extracted result, which times the first round's new wires: R21's
    # slice left hold at FF at -6.8 ps after its reroute (runs/r21)
    ("14_eco2", ECO_SCRIPTS),
    ("15_final", ["flow/final.tcl", "flow/gds.py", "flow/vt_swap.tcl"]),
    ("16_views", ["flow/views.tcl", "scripts/view_ocv.py", "scripts/abstract_power_pins.py"]),
]
STAGES = {
    "tdec_slice": PARTITION_STAGES,
    "tdec_front": PARTITION_STAGES,
    "tdec_top": [
        ("1_synth", None),
        ("2_scan", ["flow/scan.tcl"]),
        ("3_floorplan", ["flow/tdec_top/floorplan.tcl"]),
        ("4_pins", ["flow/tdec_top/pins.tcl"]),
        ("5_tapcell", ["flow/tapcell.tcl"]),
        ("6_pdn", ["flow/tdec_top/pdn.tcl"]),
        ("7_global_place", ["flow/tdec_top/global_place.tcl", "flow/tdec_top/scan_stitch.tcl", "flow/scan_chains.tcl"]),
        ("8_resize", ["flow/tdec_top/resize.tcl"]),
        ("9_detail_place", ["flow/detail_place.tcl"]),
        ("10_cts", ["flow/cts.tcl", "flow/tdec_top/partition_clocks.tcl"]),
        ("11_global_route", ["flow/tdec_top/global_route.tcl", "flow/tdec_top/partition_clocks.tcl"]),
        ("12_detail_route", ["flow/detail_route.tcl"]),
        ("13_eco", ["flow/tdec_top/eco.tcl"] + ECO_SCRIPTS + ["flow/tdec_top/partition_clocks.tcl"]),
        # A second and a third round of the same ECO, each on the last
        # round's routed and extracted result. Each round times the cells
        # that it adds without wires until it routes them: in R17 the first
        # round's delay chains on the register ring's clock leaves and its
        # slew buffers on the ring clock's long branches came out of routing
        # with hold at FF at -48.3 ps, the second's at -0.8 ps, and the third
        # round, with nothing left to pad, at +5.1 ps.
        ("14_eco2", ["flow/tdec_top/eco.tcl"] + ECO_SCRIPTS + ["flow/tdec_top/partition_clocks.tcl"]),
        ("14_eco3", ["flow/tdec_top/eco.tcl"] + ECO_SCRIPTS + ["flow/tdec_top/partition_clocks.tcl"]),
        ("15_final", ["flow/final.tcl", "flow/gds.py", "flow/vt_swap.tcl"]),
        ("16_views", ["flow/views.tcl", "scripts/view_ocv.py", "scripts/abstract_power_pins.py"]),
    ],
}
# Abstract and timing views, one corner a session
VIEW_CORNERS = ["SS", "TT", "FF"]
RTL = {
    "tdec_slice": ["rtl/slice/*.sv", "rtl/common/*.sv"],
    "tdec_front": ["rtl/front/*.sv", "rtl/common/*.sv"],
    "tdec_top": ["rtl/top/*.sv", "rtl/slice/*.sv", "rtl/front/*.sv", "rtl/common/*.sv"],
}


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def verilog_files(level):
    if os.environ.get("VERILOG_FILES"):
        return [Path(name) for name in os.environ["VERILOG_FILES"].split()]
    found = list(dict.fromkeys(path for pattern in RTL[level] for path in sorted(ROOT.glob(pattern))))
    # Packages go first, the engine-wide one ahead of the partitions' own
    packages = sorted((path for path in found if path.name.endswith("_pkg.sv")), key=lambda path: path.parent.name != "common")
    return packages + [path for path in found if path not in packages]


def run_logged(command, log, env):
    print(f"  $ {' '.join(str(part) for part in command)}", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode


def synthesize(level, build, env):
    work = build / "orfs"
    shutil.rmtree(work, ignore_errors=True)
    files = " ".join(str(path) for path in verilog_files(level))
    command = ["make", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
               f"WORK_HOME={work}", f"NUM_CORES={THREADS}", f"DONT_USE_CELLS={DONT_USE}",
               f"VERILOG_FILES={files}", str(work / "results" / "asap7" / level / "base" / "1_2_yosys.v")]
    code = run_logged(command, build / "logs" / "1_synth.log", env)
    if code == 0:
        results = work / "results" / "asap7" / level / "base"
        netlist = (results / "1_2_yosys.v").read_text()
        # Slang keeps a black box's parameters on its instances, which the
        # netlist readers of OpenROAD and OpenSTA cannot parse
        netlist = re.sub(r"^(\s*(?:tdec_slice|tdec_front)) #\(.*?^\s*\) (\\?\w+)", r"\1 \2", netlist, flags=re.M | re.S)
        (build / "1_synth.v").write_text(netlist)
        shutil.copy(work / "reports" / "asap7" / level / "base" / "synth_stat.txt", build / "reports" / "synth_stat.txt")
    return code


def eco_stage(name, build, command, env):
    """The ECO stage: the repair step writes NAME_unrouted.odb, or the stage's
    output where it has nothing to repair; the route step routes it, and is
    started again with the net of a pin without access point (DRT-1231) freed
    of its wire, at most four times; the last step times and swaps."""
    unrouted, routed = build / f"{name}_unrouted.odb", build / f"{name}_routed.odb"
    marker = build / f"{name}_drt1231.txt"
    for path in (unrouted, routed, marker):
        path.unlink(missing_ok=True)
    code = run_logged(command, build / "logs" / f"{name}.log", env)
    output = Path(env["STAGE_OUT"])
    if code != 0 or output.exists():
        return code
    if not unrouted.exists():
        print(f"  {name}: the repair step wrote neither {output.name} nor {unrouted.name}", flush=True)
        return 1
    freed = []
    route = [command[0], *command[1:-1], str(ROOT / "flow/eco_route.tcl")]
    for attempt in range(5):
        marker.unlink(missing_ok=True)
        code = run_logged(route, build / "logs" / f"{name}_route{attempt}.log",
                          dict(env, STAGE_IN=str(unrouted), STAGE_OUT=str(routed), ECO_FREE_NETS=" ".join(freed)))
        if code == 3 and marker.exists() and attempt < 4:
            net, pin = marker.read_text().split()
            print(f"  {name}: DRT-1231 at {pin}; routing again from {unrouted.name} without the wire of {net}", flush=True)
            freed.append(net)
            continue
        break
    if code != 0 or not routed.exists():
        return code or 1
    finish = [command[0], *command[1:-1], str(ROOT / "flow/eco_finish.tcl")]
    return run_logged(finish, build / "logs" / f"{name}_finish.log", dict(env, STAGE_IN=str(routed)))


def main():
    parser = argparse.ArgumentParser(description="Run the flow stages of one level, skipping those whose inputs are unchanged")
    parser.add_argument("level", choices=sorted(STAGES))
    parser.add_argument("--to", help="last stage to run, e.g. 8_global_place")
    parser.add_argument("--force", help="rerun from this stage on")
    parser.add_argument("--dry", action="store_true", help="say which stages would run, and run nothing")
    parser.add_argument("--keep", help="keep this stage and every earlier one whose database exists, even where "
                        "their inputs changed (for a top built on a partition's early views), and say so")
    parser.add_argument("--skip", help="pass this ECO stage's input database on unchanged, and say so; its stamp "
                        "is marked as skipped, so that a later run without --skip runs the stage")
    parser.add_argument("--swap-eco", action="store_true",
                        help="run the ECO stage as threshold-voltage swaps only (flow/eco_swap.tcl), which needs no "
                             "routing, and say so; a later run without it runs the level's own ECO stage")
    parser.add_argument("--early-views", action="store_true",
                        help="write a partition's views from its global route, with estimated parasitics, so that "
                        "the top can start before the partition's detailed routing ends")
    args = parser.parse_args()

    build = ROOT / "build" / args.level
    for folder in (build, build / "logs", build / "reports"):
        folder.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, LEVEL=args.level, BUILD=str(build), FLOW_HOME=str(FLOW_HOME))

    if args.early_views:
        return early_views(args.level, build, env)

    previous, forced = None, False
    keeping = args.keep is not None
    for name, scripts in STAGES[args.level]:
        if args.swap_eco and name.endswith("_eco") and scripts[0] != "flow/eco_swap.tcl":
            print(f"{args.level} {name}: threshold-voltage swaps only, on request (--swap-eco)", flush=True)
            scripts = ["flow/eco_swap.tcl", "flow/vt_swap.tcl"]
        forced = forced or name == args.force
        if args.dry and forced:
            print(f"{args.level} {name}: would run", flush=True)
            if name == args.to:
                break
            continue
        if name == "1_synth":
            output = build / "1_synth.v"
            inputs = verilog_files(args.level) + [ROOT / f"flow/{args.level}/config.mk", ROOT / "flow/synth.mk"]
            key = digest(inputs, DONT_USE)
        else:
            output = build / (f"views/{args.level}.lef" if name.endswith("_views") else f"{name}.odb")
            common = ROUTE_COMMON if name.split("_", 1)[1] in ROUTE_STAGES else COMMON
            inputs = [ROOT / script.format(level=args.level) for script in common + scripts] + [previous]
            inputs += [ROOT / f"flow/{args.level}/settings.tcl", ROOT / f"constraints/{args.level}.sdc"]
            if args.level == "tdec_top":
                # The partitions' views only: the top's own views come after its last stage
                inputs += [path for partition in ("tdec_front", "tdec_slice")
                           for path in sorted(ROOT.glob(f"build/{partition}/views/*.l*"))]
            key = digest(inputs)
        stamp = build / f"{name}.hash"
        if name == args.skip:
            if not name.endswith("_eco"):
                print(f"{args.level} {name}: only an ECO stage can be skipped", flush=True)
                return 1
            if args.dry:
                print(f"{args.level} {name}: would be skipped", flush=True)
                forced = True
                previous = output
                continue
            later = [stage for stage, _ in STAGES[args.level]]
            for stage in later[later.index(name):]:
                (build / f"{stage}.hash").unlink(missing_ok=True)
            shutil.copyfile(previous, output)
            stamp.write_text(f"skipped {key}\n")
            print(f"{args.level} {name}: SKIPPED on request (--skip): {previous.name} passed on unchanged", flush=True)
            previous = output
            if name == args.to:
                break
            continue
        if not forced and output.exists() and stamp.exists() and stamp.read_text().strip() == key:
            print(f"{args.level} {name}: inputs unchanged, kept", flush=True)
        elif keeping and not forced and output.exists() and stamp.exists():
            print(f"{args.level} {name}: inputs changed, kept on request (--keep {args.keep}); "
                  f"its stamp still names the inputs it was built from", flush=True)
        elif args.dry:
            print(f"{args.level} {name}: would run", flush=True)
            forced = True
            previous = output
            continue
        else:
            print(f"{args.level} {name}: running", flush=True)
            started = time.time()
            # Drop this stage's results and every later one, so that no stale
            # database stands in for a stage that fails
            later = [stage for stage, _ in STAGES[args.level]]
            for stage in later[later.index(name):]:
                (build / f"{stage}.hash").unlink(missing_ok=True)
                (build / f"{stage}.odb").unlink(missing_ok=True)
            output.unlink(missing_ok=True)
            if name == "1_synth":
                code = synthesize(args.level, build, env)
            else:
                stage_env = dict(env, STAGE=name, STAGE_IN=str(previous), STAGE_OUT=str(output))
                command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS,
                           str(ROOT / scripts[0].format(level=args.level))]
                if name.endswith("_views"):
                    code = 0
                    for corner in VIEW_CORNERS:
                        code = code or run_logged(command, build / "logs" / f"{name}_{corner}.log",
                                                  dict(stage_env, CORNER=corner, TDEC_IDEAL_DRIVE="1"))
                    if code == 0:
                        (build / "views" / "EARLY").unlink(missing_ok=True)
                elif "_eco" in name and scripts[0] != "flow/eco_swap.tcl":
                    code = eco_stage(name, build, command, stage_env)
                else:
                    code = run_logged(command, build / "logs" / f"{name}.log", stage_env)
            minutes = (time.time() - started) / 60
            if code != 0 or not output.exists():
                print(f"{args.level} {name}: FAILED after {minutes:.1f} min, see {build / 'logs' / (name + '.log')}", flush=True)
                return 1
            stamp.write_text(key + "\n")
            print(f"{args.level} {name}: done in {minutes:.1f} min", flush=True)
        previous = output
        if name == args.keep:
            keeping = False
        if name == args.to:
            break
    return 0


def early_views(level, build, env):
    """Views from the global route stage, one corner a session, in the folder
    of the final views; the final views stage loses its stamp, so that it runs
    again and replaces them"""
    if level == "tdec_top":
        print("early views are written for partitions only", flush=True)
        return 1
    source = build / "12_global_route.odb"
    if not source.exists():
        print(f"{level}: no {source.name} to write early views from", flush=True)
        return 1
    views = [stage for stage, _ in STAGES[level] if stage.endswith("_views")][0]
    (build / f"{views}.hash").unlink(missing_ok=True)
    started = time.time()
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(ROOT / "flow/early_views.tcl")]
    for corner in VIEW_CORNERS:
        stage_env = dict(env, STAGE="early_views", STAGE_IN=str(source), CORNER=corner, TDEC_IDEAL_DRIVE="1")
        code = run_logged(command, build / "logs" / f"early_views_{corner}.log", stage_env)
        if code != 0:
            print(f"{level} early views: FAILED at {corner}", flush=True)
            return 1
    (build / "views" / "EARLY").write_text(f"views written from {source.name} with parasitics estimated from its global routes\n")
    print(f"{level} early views: done in {(time.time() - started) / 60:.1f} min", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
