#!/usr/bin/env python3
"""Add on-chip variation to a partition's timing view.

OpenSTA's write_timing_model sets the design's timing derates aside while it
builds a view, so the setup and hold constraints of the inputs carry none of
the partition's own variation. flow/views.tcl times every input with and
without the derates and passes the difference here, one line a port:
'port setup_delta_ps hold_delta_ps'. Each of the port's setup and recovery
constraints grows by the first, each hold and removal constraint by the
second. A constraint that is not a scalar, or a port that the view lacks,
stops the script.
"""

import re
import sys
from pathlib import Path

CHECKS = {"setup_rising": 0, "recovery_rising": 0, "hold_rising": 1, "removal_rising": 1}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_ocv.py VIEW.lib DELTAS.tsv")
    lib_path, deltas_path = Path(sys.argv[1]), Path(sys.argv[2])
    deltas = {}
    for number, line in enumerate(deltas_path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"view_ocv: {deltas_path}:{number}: cannot read '{line}'")
        deltas[fields[0]] = (float(fields[1]), float(fields[2]))

    text = lib_path.read_text()
    pin_pattern = re.compile(r'(\n(\s*)pin\("([^"]+)"\) \{\n)(.*?)(\n\2\})', re.S)
    timing_pattern = re.compile(r'(timing\(\) \{)(.*?)(\n\s*\})(?=\n\s*timing\(\)|\s*$)', re.S)
    seen, changed = set(), 0

    def patch_timing(match, port):
        nonlocal changed
        body = match.group(2)
        kind = re.search(r"timing_type : (\w+);", body)
        if not kind or kind.group(1) not in CHECKS:
            return match.group(0)
        delta = deltas[port][CHECKS[kind.group(1)]]
        if re.search(r"_constraint\((?!scalar)", body):
            sys.exit(f"view_ocv: {port}: {kind.group(1)} is not a scalar constraint")

        def shift(value):
            return f'values("{float(value.group(1)) + delta:.5f}")'
        body, count = re.subn(r'values\("([-0-9.eE+]+)"\)', shift, body)
        if count == 0:
            sys.exit(f"view_ocv: {port}: {kind.group(1)} has no value")
        changed += count
        return match.group(1) + body + match.group(3)

    def patch_pin(match):
        port = match.group(3)
        if port not in deltas:
            return match.group(0)
        seen.add(port)
        body = timing_pattern.sub(lambda timing: patch_timing(timing, port), match.group(4))
        return match.group(1) + body + match.group(5)

    text = pin_pattern.sub(patch_pin, text)
    missing = sorted(set(deltas) - seen)
    if missing:
        sys.exit(f"view_ocv: {len(missing)} ports not in {lib_path.name}, first {missing[0]}")
    lib_path.write_text(text)
    print(f"view_ocv: {lib_path.name}: {changed} constraint values shifted on {len(seen)} ports")


if __name__ == "__main__":
    main()
