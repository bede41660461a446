#!/usr/bin/env python3
"""Abstract supply pins"""

import re
import sys
from pathlib import Path


def read_straps(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("units "):
        sys.exit(f"abstract_power_pins: {path}: no units line")
    units = int(lines[0].split()[1])
    straps = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"abstract_power_pins: {path}:{number}: cannot read '{line}'")
        straps.setdefault((fields[0], fields[1]), []).append(tuple(int(value) for value in fields[2:]))
    return units, straps


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_power_pins.py ABSTRACT.lef STRAPS.txt")
    lef_path, straps_path = Path(sys.argv[1]), Path(sys.argv[2])
    units, straps = read_straps(straps_path)

    lines = lef_path.read_text().splitlines(keepends=True)
    lef_units = [int(match.group(1)) for line in lines for match in [re.match(r"\s*DATABASE MICRONS (\d+)", line)] if match]
    if lef_units != [units]:
        sys.exit(f"abstract_power_pins: {lef_path} is in {lef_units} units a micron, the straps in {units}")

    # Replace each supply pin rectangle by the strap that holds it
    pin, use, layer = None, None, None
    widened, heights = {}, {}
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["PIN"]:
            pin, use, layer = fields[1], None, None
        elif pin and fields == ["END", pin]:
            pin = None
        elif pin and fields[:1] == ["USE"]:
            use = fields[1]
        elif pin and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif pin and use in ("POWER", "GROUND") and fields[:1] == ["RECT"]:
            box = tuple(round(float(value) * units) for value in fields[1:5])
            holders = [strap for strap in straps.get((pin, layer), [])
                       if strap[0] <= box[0] and strap[1] <= box[1] and strap[2] >= box[2] and strap[3] >= box[3]]
            if not holders:
                sys.exit(f"abstract_power_pins: {pin} rectangle {' '.join(fields[1:5])} on {layer} lies on no strap")
            strap = max(holders, key=lambda holder: (holder[2] - holder[0]) * (holder[3] - holder[1]))
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {' '.join(microns(value, units) for value in strap)} ;\n"
            widened[pin] = widened.get(pin, 0) + 1
            heights.setdefault(pin, set()).add(min(strap[2] - strap[0], strap[3] - strap[1]))

    if not widened:
        sys.exit(f"abstract_power_pins: {lef_path} has no supply pin")
    lef_path.write_text("".join(lines))
    for name, count in sorted(widened.items()):
        sizes = ", ".join(microns(size, units) for size in sorted(heights[name]))
        print(f"abstract_power_pins: {name}: {count} pin shapes widened to their straps ({sizes} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
