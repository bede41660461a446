#!/usr/bin/env python3
# Port delays and second budgets

import argparse
import csv
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = ("tdec_front", "tdec_slice")

# The top's part of each bus where the top is not measured, in ps, from the
# first budget (doc/budgets.rst): register clock-to-output 57, setup 23, 300 um
# of repeated M6 216, 12 um across a channel 9, and 30 through the port
# channel. The front end's control runs about 430 um, so its wire is the
# 300 um figure scaled by length.
TOP_CLOCK_TO_OUTPUT = 57.0
TOP_SETUP = 23.0
SLICE_WIRE = 216.0
FRONT_WIRE = round(216.0 * 430 / 300, 1)
CHAIN_WIRE = 9.0
PORT_CHANNEL = 30.0

# Buses: name, sender (level, group) or None for the top, receiver, the
# top's group in a measured top, the top's part where it is not measured,
# and what the world outside the die takes (the demapper's 625 ps and the
# transport-block buffer's 500 ps). On a chain link the two sides that share
# the slack are the partitions; elsewhere they are the partition and the top.
BUSES = (
    ("load, front end to slice", ("tdec_front", "ld_out"), ("tdec_slice", "ld_in"), "ld_front", CHAIN_WIRE, 0.0),
    ("load, slice to slice", ("tdec_slice", "ld_out"), ("tdec_slice", "ld_in"), "ld_slice", CHAIN_WIRE, 0.0),
    ("hard decisions, slice to slice", ("tdec_slice", "hd_out"), ("tdec_slice", "hd_in"), "hd_slice", CHAIN_WIRE, 0.0),
    ("hard decisions, slice to front end", ("tdec_slice", "hd_out"), ("tdec_front", "hd_in"), "hd_front", CHAIN_WIRE,
     0.0),
    ("exchange in", None, ("tdec_slice", "xi"), "xi", TOP_CLOCK_TO_OUTPUT + SLICE_WIRE, 0.0),
    ("exchange ready", None, ("tdec_slice", "xo_ready"), "xo_ready", TOP_CLOCK_TO_OUTPUT + SLICE_WIRE, 0.0),
    ("control to slice", None, ("tdec_slice", "ctl_in"), "ctl_slice", TOP_CLOCK_TO_OUTPUT + SLICE_WIRE, 0.0),
    ("reset to slice", None, ("tdec_slice", "rst_n"), "rst_slice", TOP_CLOCK_TO_OUTPUT + SLICE_WIRE, 0.0),
    ("exchange out", ("tdec_slice", "xo"), None, "xo", SLICE_WIRE + TOP_SETUP, 0.0),
    ("status from slice", ("tdec_slice", "ctl_out"), None, "status_slice", SLICE_WIRE + TOP_SETUP, 0.0),
    ("control to front end", None, ("tdec_front", "ctl_in"), "ctl_front", TOP_CLOCK_TO_OUTPUT + FRONT_WIRE, 0.0),
    ("reset to front end", None, ("tdec_front", "rst_n"), "rst_front", TOP_CLOCK_TO_OUTPUT + FRONT_WIRE, 0.0),
    ("status from front end", ("tdec_front", "ctl_out"), None, "status_front", FRONT_WIRE + TOP_SETUP, 0.0),
    ("demapper stream", None, ("tdec_front", "dm_in"), "dm_in", PORT_CHANNEL, 625.0),
    ("demapper ready", ("tdec_front", "dm_ready"), None, "dm_ready", PORT_CHANNEL, 625.0),
    ("decoded ready", None, ("tdec_front", "dec_ready"), "dec_ready", PORT_CHANNEL, 500.0),
    ("decoded stream", ("tdec_front", "dec_out"), None, "dec_out", PORT_CHANNEL, 500.0),
)

# The slice position is tied at the top, so no path reaches it in the engine.
# It keeps the budget of the control inputs beside it.
FOLLOWERS = {("tdec_slice", "ctl_slice_id"): ("tdec_slice", "ctl_in")}


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Measure the port delays of the routed partitions and derive their second budgets.")
    parser.add_argument("--run", default="routed", help="run folder under build/port_delays (default: %(default)s)")
    parser.add_argument("--estimate", action="append", choices=PARTITIONS, default=[], metavar="LEVEL",
                        help="time this partition's global-route database with estimated parasitics instead of "
                             "final.odb and final.spef; its figures are not the routed ones (repeatable)")
    parser.add_argument("--top-database",
                        help="measure the top's part of the buses on this database (default: build/tdec_top/final.odb "
                             "with final.spef once it exists; until then the first budget's estimates)")
    parser.add_argument("--top-parasitics", choices=("global_routing", "placement"), default="global_routing",
                        help="estimate for a top database other than final.odb (default: %(default)s)")
    parser.add_argument("--top-buses",
                        help="comma-separated buses that take the measured top's part; the others keep the first "
                             "budget's estimate (default: every bus)")
    parser.add_argument("--table-only", action="store_true", help="reuse the run's tables and only derive the budgets")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session, at most 4 (default: %(default)s)")
    return parser.parse_args()


def level_files(level, arguments):
    if level == "tdec_top":
        database = Path(arguments.top_database) if arguments.top_database else ROOT / "build/tdec_top/final.odb"
        database = database if database.is_absolute() else ROOT / database
        if database == ROOT / "build/tdec_top/final.odb":
            return database, ROOT / "build/tdec_top/final.spef"
        return database, None
    if level in arguments.estimate:
        return ROOT / f"build/{level}/12_global_route.odb", None
    return ROOT / f"build/{level}/final.odb", ROOT / f"build/{level}/final.spef"


def session_folder(out, level, corner):
    return out / (level if corner == "SS" else f"{level}_{corner}")


def measure(level, corner, arguments, out):
    database, spef = level_files(level, arguments)
    folder = session_folder(out, level, corner)
    environment = dict(os.environ, LEVEL=level, ODB=str(database), OUT=str(folder), CORNER=corner,
                       THREADS=str(arguments.threads), ESTIMATE=arguments.top_parasitics if level == "tdec_top"
                       else "global_routing")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.pop("TDEC_IDEAL_DRIVE", None)
    environment.pop("SDC", None)
    if spef:
        environment["SPEF"] = str(spef)
    else:
        environment.pop("SPEF", None)
    folder.mkdir(parents=True, exist_ok=True)
    log_path = folder / "log.txt"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
               str(ROOT / "scripts/port_delays.tcl")]
    print(f"port delays: {level} at {corner} started, log {log_path}", flush=True)
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("port delays", "  ", "database", "constraints", "parasitic", "period")):
                print(f"    {line.rstrip()}", flush=True)
        code = process.wait()
    print(f"port delays: {level} at {corner} {'done' if code == 0 else 'FAILED'} in {time.monotonic() - started:.0f} s",
          flush=True)
    return code == 0


def read_groups(out, levels, corner):
    groups = {}
    for level in levels:
        path = session_folder(out, level, corner) / "groups.tsv"
        if not path.is_file():
            sys.exit(f"port delays: missing {path}")
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                groups[(row["level"], row["group"])] = row
    return groups


def number(row, key):
    value = row[key]
    if value == "-":
        sys.exit(f"port delays: {row['level']} {row['group']} has no {key}")
    return float(value)


def derive(groups, fast, top_buses, top_routed):
    first = next(iter(groups.values()))
    available = float(first["period_ps"]) - float(first["setup_uncertainty_ps"])
    hold_uncertainty = float(first["hold_uncertainty_ps"])

    # Share each bus's slack equally between its two sides
    links = []
    proposed = {}
    for name, sender, receiver, top_group, estimate, world in BUSES:
        measured = name in top_buses
        top_part = number(groups[("tdec_top", top_group)], "top_ps") if measured else estimate
        used = top_part + world
        for side in (sender, receiver):
            if side:
                used += number(groups[side], "need_ps")
        slack = available - used
        share = slack / 2
        link = {"bus": name, "sender": sender, "receiver": receiver, "top": top_part, "world": world,
                "measured": measured, "slack": slack, "share": share, "top_budget": None}
        for side in (sender, receiver):
            if side:
                proposed.setdefault(side, []).append(available - number(groups[side], "need_ps") - share)
        if not (sender and receiver):
            link["top_budget"] = available - number(groups[sender or receiver], "need_ps") - share - world

        # Hold at both corners, taking an unmeasured top's shortest delay as
        # zero
        for key, table in (("hold_margin", groups), ("fast_hold_margin", fast)):
            shortest = sum(number(table[side], "shortest_ps") for side in (sender, receiver) if side)
            if measured:
                shortest += number(table[("tdec_top", top_group)], "shortest_ps")
            link[key] = shortest - hold_uncertainty
        links.append(link)

    # A group on several buses takes the largest, so that on each bus the two
    # budgets still cover the whole path
    budgets = {side: max(values) for side, values in proposed.items()}
    # Judge hold only where the top's part is routed or taken as no delay,
    # because the top repairs hold after its own clock tree
    misses = []
    for link in links:
        judged = [link["slack"]]
        if top_routed or not link["measured"]:
            judged += [link["hold_margin"], link["fast_hold_margin"]]
        if min(judged) < 0:
            misses.append(link["bus"])
    for follower, leader in FOLLOWERS.items():
        budgets[follower] = budgets[leader]
        need = number(groups[follower], "need_ps")
        if need + budgets[follower] > available:
            misses.append(f"{follower[1]}, which needs {need:.1f} ps against the "
                          f"{available - budgets[follower]:.1f} ps that the budget of {leader[1]} leaves")
    return available, links, budgets, misses


def main():
    arguments = parse_arguments()
    if arguments.threads > 4:
        sys.exit("port delays: at most 4 threads")
    out = ROOT / "build/port_delays" / arguments.run
    out.mkdir(parents=True, exist_ok=True)

    # Measure the top where a database is given or the routed one exists
    top_database, top_spef = level_files("tdec_top", arguments)
    top_measured = bool(arguments.top_database) or top_database.is_file()
    levels = PARTITIONS + (("tdec_top",) if top_measured else ())
    names = [bus[0] for bus in BUSES]
    top_buses = set()
    if top_measured:
        top_buses = set(names) if not arguments.top_buses else set(arguments.top_buses.split(","))
        unknown = top_buses - set(names)
        if unknown:
            sys.exit(f"port delays: no bus named {', '.join(sorted(unknown))}; the buses are {', '.join(names)}")
    elif arguments.top_buses:
        sys.exit("port delays: --top-buses needs a top database")

    if not arguments.table_only:
        for level in levels:
            database, spef = level_files(level, arguments)
            missing = [str(path) for path in (database, spef) if path and not path.is_file()]
            if missing:
                print(f"port delays: missing {', '.join(missing)}")
                return 1
        for level in levels:
            for corner in ("SS", "FF"):
                if not measure(level, corner, arguments, out):
                    return 1

    groups = read_groups(out, levels, "SS")
    fast = read_groups(out, levels, "FF")
    top_routed = top_database == ROOT / "build/tdec_top/final.odb"
    available, links, budgets, misses = derive(groups, fast, top_buses, top_routed)

    # Write the buses and the budgets
    with open(out / "buses.tsv", "w") as table:
        table.write("bus\tsender\treceiver\ttop_ps\ttop_source\tworld_ps\tsender_need_ps\treceiver_need_ps\t"
                    "slack_ps\tshare_ps\ttop_budget_ps\thold_margin_ps\tfast_hold_margin_ps\n")
        print(f"\n{'bus':36} {'send':>7} {'top':>7} {'recv':>7} {'slack':>7} {'share':>7} {'hold':>7} {'FF':>7}")
        for link in links:
            sender_need = number(groups[link["sender"]], "need_ps") if link["sender"] else None
            receiver_need = number(groups[link["receiver"]], "need_ps") if link["receiver"] else None
            fields = [link["bus"], " ".join(link["sender"]) if link["sender"] else "top",
                      " ".join(link["receiver"]) if link["receiver"] else "top", f"{link['top']:.1f}",
                      "measured" if link["measured"] else "first budget", f"{link['world']:.0f}",
                      "-" if sender_need is None else f"{sender_need:.1f}",
                      "-" if receiver_need is None else f"{receiver_need:.1f}",
                      f"{link['slack']:.1f}", f"{link['share']:.1f}",
                      "-" if link["top_budget"] is None else f"{link['top_budget']:.0f}",
                      f"{link['hold_margin']:.1f}", f"{link['fast_hold_margin']:.1f}"]
            table.write("\t".join(fields) + "\n")
            print(f"{link['bus']:36} {fields[6]:>7} {fields[3]:>7} {fields[7]:>7} {fields[8]:>7} {fields[9]:>7} "
                  f"{fields[11]:>7} {fields[12]:>7}")

    with open(out / "budgets.tsv", "w") as table:
        table.write("level\tgroup\tdirection\tbefore_ps\tneed_ps\tafter_ps\tslack_after_ps\tshortest_ps\t"
                    "fast_shortest_ps\n")
        print(f"\n{'level':11} {'group':13} {'dir':6} {'before':>7} {'need':>7} {'after':>7} {'slack':>7}")
        for (level, group), row in groups.items():
            if level == "tdec_top" or row["budgeted"] != "1":
                continue
            before = number(row, "budget_max_ps")
            need = number(row, "need_ps")
            after = round(budgets[(level, group)])
            fields = [level, group, row["direction"], f"{before:.0f}", f"{need:.1f}", f"{after}",
                      f"{available - need - after:.1f}", row["shortest_ps"], fast[(level, group)]["shortest_ps"]]
            table.write("\t".join(fields) + "\n")
            print(f"{level:11} {group:13} {row['direction']:6} {fields[3]:>7} {fields[4]:>7} {fields[5]:>7} "
                  f"{fields[6]:>7}")

    # Say what the figures rest on
    print(f"\nport delays: wrote {out / 'buses.tsv'} and {out / 'budgets.tsv'}")
    for level in levels:
        row = next(row for key, row in groups.items() if key[0] == level)
        print(f"port delays: {level} from {row['database']}, parasitics {row['parasitics']}")
    if any(row["parasitics"] != "extracted" for row in groups.values()):
        print("port delays: development figures, not the routed ones")
    estimated = [name for name in names if name not in top_buses]
    if estimated:
        print(f"port delays: the top's part of {len(estimated)} buses is the first budget's estimate, not measured")
    if top_buses and not top_routed:
        print("port delays: the measured top is not routed, so hold on its buses is shown but not judged")
    if misses:
        print(f"port delays: no slack left on {', '.join(misses)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
