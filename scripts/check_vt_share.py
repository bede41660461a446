#!/usr/bin/env python3
# SLVT share of a netlist's cells
#
# Usage: scripts/check_vt_share.py NETLIST.v [NETLIST.v ...]
# Counts kit cell instances by threshold flavour and fails when SLVT cells are
# more than 25% of a netlist's cells, the specification's limit.

import re
import sys
from pathlib import Path

LIMIT_PERCENT = 25.0
CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(L|R|SL)\s+\\?[\w.$\[\]]+\s*\(", re.M)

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
    for match in CELL.finditer(path.read_text()):
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {name}: no ASAP7 cell found")
        failed += 1
        continue
    share = 100.0 * counts["SL"] / total
    verdict = "pass" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict} {name}: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%, limit {LIMIT_PERCENT:.0f}%)")
    if verdict == "FAIL":
        failed += 1
sys.exit(1 if failed else 0)
