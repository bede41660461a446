# Floorplan and scan check

import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# Expected pin sides by port prefix, and SRAM orientations with the side that
# their pins must face
PIN_SIDES = {
    "tdec_slice": [("ld_in_", "west"), ("hd_out_", "west"), ("clk", "south"), ("ld_out_", "east"), ("hd_in_", "east"),
                   ("xo_", "south"), ("xi_", "south"), ("ctl_", "south")],
    "tdec_front": [("dm_", "west"), ("dec_", "west"), ("clk", "west"), ("ld_out_", "east"), ("hd_in_", "east"),
                   ("ctl_", "south")],
}
SRAMS = {
    "tdec_slice": {"u_chan": ("MY", "west edge"), "u_ext0": ("MY", "west edge"), "u_addr": ("R0", "east edge"),
                   "u_ext1": ("R0", "east edge"), "u_stk0": ("R0", "inside"), "u_stk1": ("MY", "inside")},
    "tdec_front": {"u_stage0": ("MY", "west edge"), "u_stage1": ("MY", "west edge")},
}
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.72
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def report(name, passed, detail):
    print(f"  {'pass' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def tcl_settings(*paths):
    values = {}
    for path in paths:
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", Path(path).read_text(), re.M):
            values[match[1]] = match[2].strip("{}")
    return values


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def side_of(box, die, block):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_utilization(block, level, settings):
    print("Utilization", flush=True)
    numbers = dict(line.split() for line in (ROOT / "build" / level / "reports" / "floorplan.txt").read_text().splitlines())
    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    used = float(numbers["cell_area_um2"]) + float(numbers["macro_area_um2"])
    target = float(settings["target_utilization"])
    floorplan = used / core_area
    report("utilization/floorplan", abs(floorplan - target) <= UTILIZATION_TOLERANCE,
           f"{100 * floorplan:.1f}% of a {core_area:.0f} um2 core from the scan netlist (target {100 * target:.0f}%)")
    placed = sum(microns(inst.getMaster().getWidth(), block) * microns(inst.getMaster().getHeight(), block)
                 for inst in block.getInsts()) / core_area
    report("utilization/placed", placed <= PLACED_UTILIZATION_MAX,
           f"{100 * placed:.1f}% with taps and buffers (at most {100 * PLACED_UTILIZATION_MAX:.0f}%)")
    height = microns(core.dy(), block)
    report("outline/height", abs(height - float(settings["partition_core_height"])) < 0.01,
           f"core {height:.2f} um tall, the common partition height {float(settings['partition_core_height']):.2f} um")


def check_macros(block, level, settings, legalized):
    print("Macros", flush=True)
    die, core = block.getDieArea(), block.getCoreArea()
    halo = round(float(settings["sram_halo"]) * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    expected = SRAMS[level]
    for wrapper, (orientation, place) in expected.items():
        found = [inst for inst in macros if inst.getName().startswith(wrapper + ".")]
        if len(found) != 1:
            report(f"macros/{wrapper}", False, f"{len(found)} SRAM instances under {wrapper}")
            continue
        inst = found[0]
        box = inst.getBBox()
        report(f"macros/{wrapper}/orientation", inst.getOrient() == orientation,
               f"{inst.getOrient()} (pins on the {'east' if inst.getOrient() == 'MY' else 'west'} side), wanted {orientation}")
        if place == "west edge":
            report(f"macros/{wrapper}/place", box.xMin() == core.xMin(), f"west side at {microns(box.xMin(), block):.3f} um, core edge {microns(core.xMin(), block):.3f} um")
        elif place == "east edge":
            report(f"macros/{wrapper}/place", box.xMax() == core.xMax(), f"east side at {microns(box.xMax(), block):.3f} um, core edge {microns(core.xMax(), block):.3f} um")
        else:
            inside = box.xMin() > core.xMin() + halo and box.xMax() < core.xMax() - halo
            report(f"macros/{wrapper}/place", inside, f"x {microns(box.xMin(), block):.2f} to {microns(box.xMax(), block):.2f} um, clear of the core edges")
    legal = all(die.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= die.xMax() and
                die.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= die.yMax() for inst in macros)
    report("macros/inside", legal, f"{len(macros)} SRAMs inside the die")
    grid = block.getTech().getManufacturingGrid()
    report("macros/grid", all(inst.getLocation()[0] % grid == 0 and inst.getLocation()[1] % grid == 0 for inst in macros),
           f"origins on the {grid} nm manufacturing grid")
    overlaps = [f"{one.getName()}/{two.getName()}" for index, one in enumerate(macros) for two in macros[index + 1:]
                if min(one.getBBox().xMax(), two.getBBox().xMax()) > max(one.getBBox().xMin(), two.getBBox().xMin()) and
                min(one.getBBox().yMax(), two.getBBox().yMax()) > max(one.getBBox().yMin(), two.getBBox().yMin())]
    report("macros/overlap", not overlaps, ", ".join(overlaps) or "no two SRAMs overlap")
    report("macros/fixed", all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in macros), "every SRAM is fixed")

    # Rows in a keep-out would let the legalizer put cells there
    crossing = [row.getName() for row in block.getRows()
                if any(within_halo(row.getBBox(), macro.getBBox(), halo) for macro in macros)]
    report("macros/keep_out_rows", not crossing,
           f"{len(crossing)} rows within {float(settings['sram_halo']):.2f} um of an SRAM" + (f", e.g. {crossing[0]}" if crossing else ""))

    # Judge the cells only once they are legalized, because global placement
    # leaves some of them between the rows
    if not legalized:
        print("  note  macros/keep_out: cells not judged before detailed placement, the rows above keep them out", flush=True)
        return
    intruders = [inst.getName() for inst in block.getInsts() if not inst.isBlock() and
                 any(within_halo(inst.getBBox(), macro.getBBox(), halo) for macro in macros)]
    report("macros/keep_out", not intruders,
           f"{len(intruders)} cells within {float(settings['sram_halo']):.2f} um of an SRAM" + (f", e.g. {intruders[0]}" if intruders else ""))


def within_halo(box, keep_out, halo):
    return (box.xMax() > keep_out.xMin() - halo and box.xMin() < keep_out.xMax() + halo and
            box.yMax() > keep_out.yMin() - halo and box.yMin() < keep_out.yMax() + halo)


def check_supplies(block):
    print("Supplies", flush=True)
    # Apply the stored connection rules in memory, as detailed placement does,
    # because global placement adds buffers after the power grid stage
    block.globalConnect(False, False)
    pins, unconnected = 0, []
    for inst in block.getInsts():
        for term in inst.getITerms():
            if term.getSigType() not in ("POWER", "GROUND"):
                continue
            pins += 1
            net = term.getNet()
            if net is None or net.getSigType() != term.getSigType() or not net.getSWires():
                unconnected.append(f"{inst.getName()}/{term.getMTerm().getName()}")
    report("supplies/connected", pins > 0 and not unconnected,
           f"{pins - len(unconnected)} of {pins} supply pins on a grid net of their type" + (f", e.g. {unconnected[0]} is not" if unconnected else ""))


def check_pins(block, level):
    print("Pins", flush=True)
    die = block.getDieArea()
    rules = PIN_SIDES[level]
    wrong, counted = [], 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((side for prefix, side in rules if term.getName().startswith(prefix)), None)
        if wanted is None:
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{term.getName()} (unplaced)")
            continue
        counted += 1
        if side_of(boxes[0], die, block) != wanted:
            wrong.append(f"{term.getName()} on the {side_of(boxes[0], die, block)} edge, wanted {wanted}")
    report("pins/sides", not wrong, f"{counted} pins on their edges" + (f"; {len(wrong)} wrong, e.g. {wrong[0]}" if wrong else ""))


def check_layers(block, level, settings):
    print("Layers", flush=True)
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    top = limits["routing"]["top_layer"]
    report("layers/setting", settings["partition_top_layer"] == top, f"flow top layer {settings['partition_top_layer']}, specification {top}")
    highest = LAYER_ORDER.index(top)
    above = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if LAYER_ORDER.index(box.getTechLayer().getName()) > highest:
                    above.append(term.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and LAYER_ORDER.index(layer.getName()) > highest:
                    above.append(net.getName())
    report("layers/above_top", not above, f"no pin or supply wire above {top}" if not above else f"{len(above)} above {top}, e.g. {above[0]}")
    supply_pins = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")
                   for pin in term.getBPins() for box in pin.getBoxes()}
    report("layers/supply_pins", supply_pins == {limits["routing"]["top_supply_layer"]},
           f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}")


def next_stage(net, seen):
    """The scan cells and ports that a net reaches past repair buffers."""
    cells, ports = [], [term.getName() for term in net.getBTerms()]
    for term in net.getITerms():
        inst = term.getInst()
        name = term.getMTerm().getName()
        master = inst.getMaster().getName()
        if inst.isBlock() and name.startswith("scan_in"):
            ports.append(f"{inst.getName()}/{name}")
        elif master.startswith("SDFH") and name == "SI":
            cells.append(inst)
        elif inst.getName().endswith("_scan_mux") and name == "A2":
            cells.append(inst)
        elif master.startswith("BUF") and name == "A" and inst.getName() not in seen:
            seen.add(inst.getName())
            more_cells, more_ports = next_stage(inst.findITerm("Y").getNet(), seen)
            cells += more_cells
            ports += more_ports
    return cells, ports


def trace(block, net, goal):
    """Follow a chain from a net to the goal port or pin; gives (cells, reached)."""
    seen, count = set(), 0
    while net is not None:
        cells, reached = next_stage(net, seen)
        if goal in reached:
            return count, True
        if len(cells) != 1:
            return count, f"{len(cells)} scan inputs on net {net.getName()}"
        flop = cells[0]
        if flop.getName().endswith("_scan_mux"):
            flop = block.findInst(flop.getName()[:-len("_scan_mux")])
        count += 1
        net = flop.findITerm("QN").getNet()
    return count, "no net"


def check_top_scan(block):
    print("Scan", flush=True)
    order = ["u_front", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
    for chain in range(4):
        # The chain enters u_front straight from its port, links the
        # partitions as the RTL does, and takes the top's own flops between
        # u_slice3 and its scan_out port
        entry = trace(block, block.findBTerm(f"scan_in[{chain}]").getNet(), f"u_front/scan_in[{chain}]")
        links = [trace(block, block.findInst(one).findITerm(f"scan_out[{chain}]").getNet(), f"{two}/scan_in[{chain}]")
                 for one, two in zip(order, order[1:])]
        tail = trace(block, block.findInst(order[-1]).findITerm(f"scan_out[{chain}]").getNet(), f"scan_out[{chain}]")
        joined = all(link == (0, True) for link in [entry] + links) and tail[1] is True and tail[0] > 0
        report(f"scan/chain{chain}", joined,
               f"u_front, u_slice0, u_slice1, u_slice2, u_slice3, {tail[0]} top cells" if joined else
               f"port to u_front: {entry}; partition links: {links}; u_slice3 to scan_out: {tail}")
    count, reached = trace(block, block.findBTerm("scan_in[4]").getNet(), "scan_out[4]")
    report("scan/chain4", reached is True, f"{count} ring cells" if reached is True else str(reached))


def check_scan(block, settings):
    print("Scan", flush=True)
    chains = int(settings["scan_chains"])
    ports = [term for term in block.getBTerms() if term.getName().startswith("scan_in[")]
    report("scan/ports", len(ports) == chains, f"{len(ports)} scan inputs for {chains} chains")
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQN", inst.getMaster().getName())]
    report("scan/replaced", not plain, f"{len(plain)} plain flops left" + (f", e.g. {plain[0]}" if plain else ""))
    lengths, stitched = [], 0
    for chain in range(chains):
        term = block.findBTerm(f"scan_in[{chain}]")
        net, seen, count, end = term.getNet() if term else None, set(), 0, None
        while net is not None:
            cells, reached = next_stage(net, seen)
            if f"scan_out[{chain}]" in reached:
                end = True
                break
            if len(cells) != 1:
                end = f"{len(cells)} scan inputs on net {net.getName()}"
                break
            flop = cells[0]
            if flop.getName().endswith("_scan_mux"):
                flop = block.findInst(flop.getName()[:-len("_scan_mux")])
            count += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(count)
        stitched += count
        report(f"scan/chain{chain}", end is True, f"{count} cells from scan_in[{chain}] to scan_out[{chain}]" if end is True else str(end))
    flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "DFFASRHQN")))
    report("scan/coverage", stitched == flops, f"{stitched} of {flops} flops on a chain")
    if lengths and min(lengths) > 0:
        report("scan/balance", max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")


def check_top(block, settings):
    print("Top outline", flush=True)
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    report("outline/aspect", abs(ratio - 3.0) <= 0.15, f"die {microns(die.dx(), block):.2f} x {microns(die.dy(), block):.2f} um, {ratio:.2f}:1 against 3:1")
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in ("tdec_slice", "tdec_front")),
                        key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in partitions]
    report("partitions/order", names == ["u_front", "u_slice0", "u_slice1", "u_slice2", "u_slice3"], " ".join(names))
    report("partitions/orientation", {inst.getOrient() for inst in partitions} == {"R0"},
           ", ".join(sorted({inst.getOrient() for inst in partitions})) + " for every partition")
    # The specification allows channels of at most 12 um
    limit = 12.0
    widths = [microns(partitions[0].getBBox().xMin() - die.xMin(), block)]
    widths += [microns(two.getBBox().xMin() - one.getBBox().xMax(), block) for one, two in zip(partitions, partitions[1:])]
    widths += [microns(min(inst.getBBox().yMin() for inst in partitions) - die.yMin(), block)]
    report("channels/width", max(widths) <= limit, f"port, neighbour and middle gaps and the south channel: {' '.join(f'{width:.2f}' for width in widths)} um (at most {limit:.2f})")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets")
    parser.add_argument("level", choices=sorted(PIN_SIDES) + ["tdec_top"])
    parser.add_argument("odb", help="placed database, e.g. build/tdec_slice/10_detail_place.odb")
    parser.add_argument("--global", dest="global_placement", action="store_true",
                        help="the database is from global placement, before legalization")
    args = parser.parse_args()

    settings = tcl_settings(ROOT / "flow" / "settings.tcl", ROOT / "flow" / args.level / "settings.tcl")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    print(f"Checking {args.odb} as {args.level}", flush=True)

    if args.level == "tdec_top":
        check_top(block, settings)
        check_top_scan(block)
        print(f"{len(failures)} checks failed" if failures else "every check passed", flush=True)
        return 1 if failures else 0

    check_utilization(block, args.level, settings)
    check_macros(block, args.level, settings, not args.global_placement)
    check_supplies(block)
    check_pins(block, args.level)
    check_layers(block, args.level, settings)
    check_scan(block, settings)

    print(f"{len(failures)} checks failed" if failures else "every check passed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
