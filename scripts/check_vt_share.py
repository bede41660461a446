#!/usr/bin/env python3
# SLVT share of a netlist's logic cells
#
# Usage: scripts/check_vt_share.py NETLIST.v [NETLIST.v ...]
# Fails when SLVT cells are more than 25% of a netlist's logic cells, the
# specification's limit. Taps, fillers and decaps come in every flavour and
# hold no logic, so they are left out of both counts, as the utilization
# figure of scripts/level_report.py leaves them out.

import re
import sys
from pathlib import Path

LIMIT_PERCENT = 25.0
CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(L|R|SL)\s+\\?[\w.$\[\]]+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

failed = 0
if len(sys.argv) < 2:
    print("usage: check_vt_share.py NETLIST.v ...")
    sys.exit(2)
for name in sys.argv[1:]:
    path = Path(name)
    if not path.is_file():
        print(f"FAIL {name}: no such netlist")
        failed += 1
        continue
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    for match in CELL.finditer(path.read_text()):
        if match.group(1).startswith(PHYSICAL):
            physical += 1
        else:
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {name}: no ASAP7 logic cell found")
        failed += 1
        continue
    share = 100.0 * counts["SL"] / total
    verdict = "pass" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict} {name}: {total} logic cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} "
          f"({share:.1f}%, limit {LIMIT_PERCENT:.0f}%); {physical} taps, fillers and decaps left out")
    if verdict == "FAIL":
        failed += 1
sys.exit(1 if failed else 0)
