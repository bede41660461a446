# Bus tracks through channels and feedthroughs

import argparse
import bisect
import os
import re
import sys
import time
from collections import defaultdict

import odb

PARTITIONS = ["u_front", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
HORIZONTAL_LAYERS = ["M2", "M4", "M6"]
VERTICAL_LAYERS = ["M3", "M5", "M7"]
REPEATER = re.compile(r"^(BUF|INV|HB)")
SUPPLIES = ("POWER", "GROUND")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Count the routed wires of each inter-partition bus across cut lines through the top's "
                    "channels, or through a slice's SRAM columns, against the free tracks of each layer there.")
    parser.add_argument("odb", help="routed database of tdec_top or tdec_slice, e.g. build/tdec_top/final.odb")
    return parser.parse_args()


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# Cut lines of the top

def top_cuts(block, dbu):
    """Each cut is (name, axis, position, low, high): a vertical cut ('x') at
    x = position from y = low to high, or a horizontal one ('y')."""
    boxes = {name: box_of(block.findInst(name)) for name in PARTITIONS}
    core = block.getCoreArea()
    die = block.getDieArea()
    bottom = boxes["u_slice0"][1]
    top = boxes["u_slice0"][3]
    middle_height = (bottom + top) // 2
    middle_west, middle_east = boxes["u_slice1"][2], boxes["u_slice2"][0]
    cuts = []

    # Name the vertical gaps, west to east
    gaps = [("port channel", core.xMin(), boxes["u_front"][0])]
    for west, east in zip(PARTITIONS, PARTITIONS[1:]):
        kind = "middle channel" if (west, east) == ("u_slice1", "u_slice2") else f"gap {west}-{east}"
        gaps.append((kind, boxes[west][2], boxes[east][0]))

    # Cross each gap above the south channel, and the port channel on both
    # sides of its port buffers
    die_west = die.xMin()
    front_west = boxes["u_front"][0]
    cuts.append(("port channel, pin side", "x", die_west + (front_west - die_west) // 4, bottom, top))
    cuts.append(("port channel, partition side", "x", die_west + 3 * (front_west - die_west) // 4, bottom, top))
    for kind, west, east in gaps[1:]:
        cuts.append((kind, "x", (west + east) // 2, bottom, top))

    # Cross the south channel under each gap, and at both edges of the middle channel
    for kind, west, east in gaps:
        if kind == "middle channel":
            cuts.append(("south channel at the middle channel's west edge", "x", west, die.yMin(), bottom))
            cuts.append(("south channel at the middle channel's east edge", "x", east, die.yMin(), bottom))
        else:
            cuts.append((f"south channel under the {kind}", "x", (west + east) // 2, die.yMin(), bottom))

    # Enter the middle channel from the south channel, and cross it half way up
    cuts.append(("middle channel, entry from the south channel", "y", bottom + dbu // 2, middle_west, middle_east))
    cuts.append(("middle channel, half way up", "y", middle_height, middle_west, middle_east))

    # Run along the north edge above the slices' obstructions, beside the middle channel
    master = block.findInst("u_slice1").getMaster()
    strip = bottom + max(shape.yMax() for shape in master.getObstructions()
                         if shape.getTechLayer().getType() == "ROUTING")
    cuts.append(("north strip over u_slice1, beside the middle channel", "x", middle_west - dbu // 2, strip,
                 die.yMax()))
    cuts.append(("north strip over u_slice2, beside the middle channel", "x", middle_east + dbu // 2, strip,
                 die.yMax()))

    # Leave each partition at its south edge, and pass over it
    for name in PARTITIONS:
        x_min, y_min, x_max, _ = boxes[name]
        cuts.append((f"south edge of {name}", "y", y_min - dbu // 10, x_min, x_max))
    for name in PARTITIONS:
        x_min, _, x_max, _ = boxes[name]
        cuts.append((f"over {name}, half way up", "y", middle_height, x_min, x_max))
        cuts.append((f"over {name}, half way across", "x", (x_min + x_max) // 2, bottom, die.yMax()))
    return cuts


# Cut lines of the slice

def slice_cuts(block):
    """Cross the SRAM column at each side edge, where the load and
    hard-decision chains pass over the SRAMs, and the middle of the slice."""
    core = block.getCoreArea()
    srams = [box_of(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    west = min(box[0] for box in srams)
    east = max(box[2] for box in srams)
    west_column = [box for box in srams if box[0] == west]
    east_column = [box for box in srams if box[2] == east]
    west_centre = (west + max(box[2] for box in west_column)) // 2
    east_centre = (min(box[0] for box in east_column) + east) // 2
    middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) // 2
    return [
        ("west SRAM column", "x", west_centre, core.yMin(), core.yMax()),
        ("middle of the slice", "x", middle, core.yMin(), core.yMax()),
        ("east SRAM column", "x", east_centre, core.yMin(), core.yMax()),
    ]


def crosses(cut, wire):
    """A wire box crosses a cut when it spans the line and its centre lies in
    the cut's range."""
    _, axis, position, low, high = cut
    x_min, y_min, x_max, y_max = wire
    if axis == "x":
        return x_min < position < x_max and low <= (y_min + y_max) // 2 <= high
    return y_min < position < y_max and low <= (x_min + x_max) // 2 <= high


# Bus of each net

def neighbour(name, step):
    index = PARTITIONS.index(name) + step
    return PARTITIONS[index] if 0 <= index < len(PARTITIONS) else None


def chain_bus(instance, pin):
    """The chain link of a partition pin of the top."""
    if pin.startswith("ld_out_"):
        return f"load {instance}>{neighbour(instance, 1)}"
    if pin.startswith("ld_in_"):
        return f"load {neighbour(instance, -1)}>{instance}"
    if pin.startswith("hd_out_"):
        return f"hard decisions {instance}>{neighbour(instance, -1)}"
    if pin.startswith("hd_in_"):
        if neighbour(instance, 1) is None:
            return f"hard decisions, tied inputs of {instance}"
        return f"hard decisions {neighbour(instance, 1)}>{instance}"
    return None


def port_bus(port, instance=None):
    """The bus of a partition pin or a die pin."""
    if port.startswith(("ld_", "hd_")):
        if instance is not None:
            return chain_bus(instance, port)
        for prefix, bus in (("ld_in_", "load in"), ("ld_out_", "load out"), ("hd_in_", "hard decisions in"),
                            ("hd_out_", "hard decisions out")):
            if port.startswith(prefix):
                return bus
    if port.startswith(("xo_valid", "xo_data")):
        return f"exchange out {instance}" if instance else "exchange out"
    if port.startswith("xi_"):
        return f"exchange in {instance}" if instance else "exchange in"
    # The crossbar's ready and the control lines fan out to every slice
    if port.startswith("xo_ready"):
        return "exchange ready"
    if port.startswith("ctl_"):
        return "control and status"
    for prefix, bus in (("ring_", "register ring"), ("dm_", "demapper stream"), ("dec_", "decoded stream"),
                        ("scan_", "scan"), ("test_mode", "scan"), ("rst_n", "reset"), ("clk", "clock")):
        if port.startswith(prefix):
            return bus
    return None


def label_nets(block, top_level):
    labels = {}
    conflicts = []

    def give(net, bus):
        if net is None or net.getSigType() in SUPPLIES:
            return False
        if net.getName() in labels:
            if labels[net.getName()] != bus:
                conflicts.append((net.getName(), labels[net.getName()], bus))
            return False
        labels[net.getName()] = bus
        return True

    # Seed from the partition pins and the die pins
    if top_level:
        for name in PARTITIONS:
            for iterm in block.findInst(name).getITerms():
                bus = port_bus(iterm.getMTerm().getName(), name)
                if bus:
                    give(iterm.getNet(), bus)
    for bterm in block.getBTerms():
        bus = port_bus(bterm.getName())
        if bus:
            give(bterm.getNet(), bus)

    # Follow each bus through repeaters, both ways
    repeaters = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isSequential() or not REPEATER.match(master.getName()):
            continue
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLIES]
        if len(nets) == 2 and all(nets):
            repeaters[nets[0].getName()].append(nets[1])
            repeaters[nets[1].getName()].append(nets[0])

    def follow(names):
        frontier = list(names)
        while frontier:
            name = frontier.pop()
            for other in repeaters.get(name, []):
                if give(other, labels[name]):
                    frontier.append(other.getName())

    follow(list(labels))
    if not top_level:
        return labels, conflicts

    # Name the top's other nets after the module whose cell drives them,
    # where synthesis kept the hierarchy in the cell's name
    named = []
    for net in block.getNets():
        if net.getName() in labels or net.getSigType() in SUPPLIES:
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and "." in iterm.getInst().getName():
                if give(net, f"top's own nets, {iterm.getInst().getName().split('.')[0]}"):
                    named.append(net.getName())
                break
    follow(named)

    # Then after the module of the registers that a net's fanout reaches,
    # where they all lie in one
    outputs = defaultdict(list)
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                outputs[inst.getName()].append(iterm.getNet())
    reached = []
    for net in block.getNets():
        if net.getName() in labels or net.getSigType() in SUPPLIES:
            continue
        modules = set()
        queue = [net]
        visited = {net.getName()}
        while queue and len(visited) < 2000:
            for iterm in queue.pop().getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isSequential() or inst.getMaster().isBlock():
                    if "." in inst.getName():
                        modules.add(inst.getName().split(".")[0])
                    continue
                for following in outputs[inst.getName()]:
                    if following.getName() not in visited:
                        visited.add(following.getName())
                        queue.append(following)
        if len(modules) == 1:
            reached.append((net, modules.pop()))
    for net, module in reached:
        give(net, f"top's own nets, {module}")
    return labels, conflicts


# Tracks and blockages

def blocking_shapes(block):
    """Supply wires, their vias and every obstruction, by layer."""
    shapes = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in SUPPLIES:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer() is not None:
                        shapes[part.getTechLayer().getName()].append(
                            (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
    for inst in block.getInsts():
        transform = inst.getTransform()
        for obstruction in inst.getMaster().getObstructions():
            layer = obstruction.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            corners = [odb.Point(obstruction.xMin(), obstruction.yMin()),
                       odb.Point(obstruction.xMax(), obstruction.yMax())]
            for point in corners:
                transform.apply(point)
            xs = sorted(point.x() for point in corners)
            ys = sorted(point.y() for point in corners)
            shapes[layer.getName()].append((xs[0], ys[0], xs[1], ys[1]))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None:
            shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def free_tracks(block, cut, layer, shapes):
    """Tracks of the layer that cross the cut, and how many of them a
    blocking shape takes at the cut line, within a wire's half width and the
    layer's spacing."""
    _, axis, position, low, high = cut
    positions = []
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == layer.getName():
            positions = grid.getGridY() if axis == "x" else grid.getGridX()
    if not positions:
        sys.exit(f"bus tracks: layer {layer.getName()} has no track grid")
    tracks = [track for track in positions if low <= track <= high]
    reach = layer.getWidth() // 2 + layer.getSpacing()
    spans = []
    for x_min, y_min, x_max, y_max in shapes.get(layer.getName(), []):
        if axis == "x" and x_min <= position <= x_max:
            spans.append((y_min - reach, y_max + reach))
        elif axis == "y" and y_min <= position <= y_max:
            spans.append((x_min - reach, x_max + reach))
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    starts = [start for start, _ in merged]
    blocked = 0
    for track in tracks:
        index = bisect.bisect_right(starts, track) - 1
        if index >= 0 and track < merged[index][1]:
            blocked += 1
    return len(tracks), blocked


# Routed wires

def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                box = shape.shape
                yield shape.layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main():
    arguments = parse_arguments()
    started = time.monotonic()
    if not os.path.isfile(arguments.odb):
        sys.exit(f"bus tracks: no database {arguments.odb}")
    print(f"bus tracks: reading {arguments.odb}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()

    # Choose the cut lines of the level
    top_level = block.findInst("u_slice0") is not None
    if top_level:
        missing = [name for name in PARTITIONS if block.findInst(name) is None]
        if missing:
            sys.exit(f"bus tracks: no instance {', '.join(missing)} in {arguments.odb}")
        cuts = top_cuts(block, dbu)
    elif block.getName() == "tdec_slice":
        cuts = slice_cuts(block)
    else:
        sys.exit(f"bus tracks: {block.getName()} is neither the top nor the slice")
    print(f"bus tracks: {block.getName()}, {len(cuts)} cut lines", flush=True)

    labels, conflicts = label_nets(block, top_level)
    own = "top's own nets, other" if top_level else "slice's own nets"
    print(f"bus tracks: {len(labels)} nets named, {len(conflicts)} reached from two buses", flush=True)
    for net, first, second in conflicts:
        print(f"bus tracks: net {net} reached from {first} and {second}, kept as {first}")

    # Count every signal wire that crosses a cut, once a track
    used = defaultdict(int)
    totals = defaultdict(int)
    crossing_nets = defaultdict(set)
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in SUPPLIES:
            continue
        if net.getWire() is None:
            if net.getName() in labels and len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        bus = labels.get(net.getName(), own)
        seen = set()
        for layer, wire in wire_boxes(net):
            for index, cut in enumerate(cuts):
                if not crosses(cut, wire):
                    continue
                track = (wire[1] + wire[3]) // 2 if cut[1] == "x" else (wire[0] + wire[2]) // 2
                if (index, layer, track) in seen:
                    continue
                seen.add((index, layer, track))
                used[index, layer, bus] += 1
                totals[index, layer] += 1
                crossing_nets[index, bus].add(net.getName())
    print(f"bus tracks: wires counted after {time.monotonic() - started:.0f} s", flush=True)
    if unrouted:
        print(f"bus tracks: {len(unrouted)} bus nets have no routed wire, the first {unrouted[0]}")

    # Report each cut layer by layer, with the buses in it
    shapes = blocking_shapes(block)
    print()
    print("cut\tline_um\tlayer\ttracks\tblocked\tfree\tsignal_wires\tby_bus")
    for index, cut in enumerate(cuts):
        name, axis, position, low, high = cut
        across = "y" if axis == "x" else "x"
        line = f"{axis} {position / dbu:.3f}, {across} {low / dbu:.3f}-{high / dbu:.3f}"
        preferred = HORIZONTAL_LAYERS if axis == "x" else VERTICAL_LAYERS
        layers = preferred + sorted({layer for (cut_index, layer, _) in used
                                     if cut_index == index and layer not in preferred})
        for layer in layers:
            if layer in preferred:
                tracks, blocked = free_tracks(block, cut, tech.findLayer(layer), shapes)
                capacity = f"{tracks}\t{blocked}\t{tracks - blocked}"
            else:
                capacity = "wrong way\t-\t-"
            parts = [f"{bus} {count}" for (cut_index, wire_layer, bus), count in sorted(used.items())
                     if cut_index == index and wire_layer == layer]
            print(f"{name}\t{line}\t{layer}\t{capacity}\t{totals.get((index, layer), 0)}\t{', '.join(parts) or '-'}")

    # Sum each bus over the layers of each cut
    print()
    print("bus\tcut\tnets\twires\tby_layer")
    for bus in sorted(set(labels.values())) + [own]:
        for index, cut in enumerate(cuts):
            counts = {layer: count for (cut_index, layer, name), count in used.items()
                      if cut_index == index and name == bus}
            if counts:
                layers = ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts))
                print(f"{bus}\t{cut[0]}\t{len(crossing_nets[index, bus])}\t{sum(counts.values())}\t{layers}")
    print()
    print(f"bus tracks: done in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
