#!/usr/bin/env python3
# Physical report of each level

import argparse
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("tdec_slice", "tdec_front", "tdec_top")
THREADS = 4

# The outline is fixed from the scan netlist at 56%. Allow 5 points more, 12
# to 14% more cell area in either partition, for the repair, hold and clock
# tree buffers added after that. A partition beyond it has outgrown its outline.
UTILIZATION_TARGET = 0.56
UTILIZATION_TOLERANCE = 0.05

# Physical cells that hold no logic
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Netlist and register clock arrivals at the slow corner, with the libraries
# and constraints that the flow reads
TIMING_SCRIPT = """\
source {root}/flow/load.tcl
set_thread_count {threads}
write_verilog {netlist}
set out [open {arrivals} w]
if {{[llength [get_nets -quiet clknet_*]] > 0}} {{
  set_propagated_clock [all_clocks]
  if {{[file exists {spef}]}} {{
    read_spef {spef}
  }} else {{
    estimate_parasitics -placement
  }}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ tdec_*"] -filter "lib_pin_name == clk"] {{
    puts $out "slew [get_full_name $pin] [get_property $pin slew_max]"
  }}
  foreach clock [all_clocks] {{
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {{
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set kind [expr {{$master in [concat $sram_masters tdec_slice tdec_front] ? "macro" : "register"}}]
      puts $out "[get_name $clock] $kind [get_full_name $pin] [get_property $pin arrival_max_rise]"
    }}
  }}
}}
close $out
"""


def progress(text):
    print(text, flush=True)


def physical_checks(level, odb):
    """Utilization of a partition, or the channels of the top, from the database alone."""
    import odb as odb_module

    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan

    database = odb_module.dbDatabase.create()
    odb_module.read_db(database, odb)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def area(inst):
        master = inst.getMaster()
        return master.getWidth() / units * master.getHeight() / units

    core = block.getCoreArea()
    core_area = core.dx() / units * core.dy() / units
    insts = list(block.getInsts())
    block_area = sum(area(inst) for inst in insts if inst.isBlock())
    cell_area = sum(area(inst) for inst in insts
                    if not inst.isBlock() and not inst.getMaster().getName().startswith(PHYSICAL))

    progress("Utilization")
    if level == "tdec_top":
        channels = core_area - block_area
        progress(f"  info  top cells: {cell_area:.0f} um2 in the {channels:.0f} um2 of core outside the partitions "
                 f"({100 * cell_area / channels:.1f}%), no limit at the top")
        check_floorplan.check_top(block, {})
    else:
        utilization = (cell_area + block_area) / core_area
        limit = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
        check_floorplan.report("utilization", utilization <= limit,
                               f"{100 * utilization:.1f}% ({cell_area:.0f} um2 of cells and {block_area:.0f} um2 of SRAMs "
                               f"in a {core_area:.0f} um2 core; target {100 * UTILIZATION_TARGET:.0f}%, "
                               f"at most {100 * limit:.0f}%)")
    return 1 if check_floorplan.failures else 0


def report_level(level, odb, work):
    failed = []

    # Check utilization and channels in an OpenROAD Python session
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", str(THREADS), __file__, "--inside", level, odb]
    if subprocess.run(command, cwd=ROOT).returncode != 0:
        failed.append("outline" if level == "tdec_top" else "utilization")

    # Write the netlist and clock arrivals in an OpenROAD Tcl session
    progress("Timing session")
    netlist = work / f"{level}.v"
    arrivals = work / f"{level}.arrivals"
    for path in (netlist, arrivals):
        path.unlink(missing_ok=True)
    script = work / f"{level}.tcl"
    # Routed databases are timed with their extracted parasitics
    spef = Path(odb).with_suffix(".spef") if Path(odb).name == "final.odb" else Path("/nonexistent")
    progress(f"  info  parasitics: {spef if spef.is_file() else 'estimated from placement'}")
    script.write_text(TIMING_SCRIPT.format(root=ROOT, threads=THREADS, netlist=netlist, arrivals=arrivals, spef=spef))
    environment = dict(os.environ, LEVEL=level, BUILD=str(ROOT / "build" / level), STAGE_IN=odb)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = work / f"{level}.log"
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), str(script)],
                                cwd=ROOT, env=environment, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file() or not arrivals.is_file():
        progress(f"  FAIL  timing session stopped, see {log}:")
        for line in log.read_text().splitlines()[-5:]:
            progress(f"        {line}")
        return ["timing"] + failed

    # Count threshold flavours with the netlist check
    progress("Threshold flavours")
    result = subprocess.run(["python3", str(ROOT / "scripts" / "check_vt_share.py"), str(netlist)], capture_output=True, text=True)
    line = (result.stdout.strip().splitlines() or ["no output"])[-1]
    progress(f"  {'pass' if result.returncode == 0 else 'FAIL'}  slvt: {line.split(': ', 1)[-1]}")
    if result.returncode != 0:
        failed.append("slvt")

    # Sum up the arrivals of each clock
    progress("Clock tree")
    rows = [line.split() for line in arrivals.read_text().splitlines()]
    if not rows:
        progress("  info  no clock tree yet (no clknet_ nets): skew and insertion delay not reported")
    clocks = {}
    for row in rows:
        if row[0] == "slew":
            continue
        clock, kind, pin, arrival = row
        clocks.setdefault((clock, kind), []).append(float(arrival))
    for (clock, kind), values in sorted(clocks.items(), key=lambda item: (item[0][0], item[0][1] != "register")):
        if kind == "register":
            progress(f"  info  clock/{clock}: {len(values)} register clock pins at SS with propagated clocks, late insertion "
                     f"min {min(values):.1f}, mean {statistics.mean(values):.1f}, max {max(values):.1f} ps, "
                     f"skew {max(values) - min(values):.1f} ps")
        else:
            progress(f"  info  clock/{clock}: {len(values)} SRAM and partition clock pins, "
                     f"arrival {min(values):.1f} to {max(values):.1f} ps")

    # Hold each partition's clock pin to the slew that its constraints assume
    slews = [row for row in rows if row[0] == "slew"]
    if level == "tdec_top" and any(clock == "clk" and kind == "macro" for clock, kind in clocks):
        if not slews:
            progress("  FAIL  clock_pin_slew: no partition clock pin found")
            failed.append("clock_pin_slew")
        for _, pin, slew in slews:
            partition = "tdec_front" if pin.startswith("u_front/") else "tdec_slice"
            budget = clock_pin_budget(partition)
            passed = float(slew) <= budget
            progress(f"  {'pass' if passed else 'FAIL'}  clock_pin_slew/{pin}: {float(slew):.1f} ps at SS, "
                     f"budget {budget:.0f} ps (constraints/{partition}.sdc)")
            if not passed:
                failed.append(f"clock_pin_slew/{pin}")
    return failed


def clock_pin_budget(partition):
    """The clk slew that a partition's constraints give its clock pin."""
    text = (ROOT / "constraints" / f"{partition}.sdc").read_text()
    match = re.search(r"^set clock_pin_slew\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        raise SystemExit(f"constraints/{partition}.sdc sets no clock_pin_slew")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Report utilization, channels, SLVT share and clock arrival of each level")
    parser.add_argument("pairs", nargs="*", help="LEVEL ODB pairs, e.g. tdec_slice build/tdec_slice/10_detail_place.odb")
    parser.add_argument("--work", default=str(ROOT / "build" / "level_report"), help="folder for the netlists and logs")
    parser.add_argument("--inside", nargs=2, metavar=("LEVEL", "ODB"), help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.inside:
        return physical_checks(*args.inside)
    if not args.pairs or len(args.pairs) % 2:
        parser.error("give LEVEL ODB pairs")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failed = []
    for level, odb in zip(args.pairs[0::2], args.pairs[1::2]):
        progress(f"=== {level}: {odb}")
        if level not in LEVELS:
            progress(f"  FAIL  unknown level {level}")
            failed.append(level)
        elif not Path(odb).is_file():
            progress(f"  FAIL  missing database {odb}")
            failed.append(level)
        else:
            misses = report_level(level, str(Path(odb).resolve()), work)
            progress(f"{level}: {'FAIL ' + ', '.join(misses) if misses else 'pass'}")
            if misses:
                failed.append(level)
    progress(f"level report: {'FAIL ' + ' '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
