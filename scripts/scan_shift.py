#!/usr/bin/env python3
# Scan shift simulation

import argparse
import fnmatch
import gzip
import itertools
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIB_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
              "SEQ_{vt}_SS_nldm_220123.lib", "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
THREADS = 4
EXTRA_BITS = 100

# Shift holds these inputs at 1, every other input but the clocks at 0. With
# test_mode at 1 the raw resets reach the flops, so they must stay released.
SHIFT_HOLD = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
CLOCK_PORTS = ("clk", "ring_clk")


class Failure(Exception):
    pass


def progress(text):
    print(text, flush=True)


# Liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []


LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", re.sub(r"\\\r?\n", " ", text), flags=re.S)
    tokens = LIB_TOKEN.findall(text)
    root = Group("root", [])
    stack, index = [root], 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1].attrs[token] = tokens[index + 2].strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [part.strip('"') for part in tokens[index + 2:close] if part != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(token, args)
        else:
            raise Failure(f"Liberty syntax near '{' '.join(tokens[index:index + 6])}'")
    return root


def cell_text(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.end()]
    raise Failure("unterminated Liberty cell")


# Boolean functions of the Liberty, as trees of tuples

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!*&+|^()'])")


def parse_function(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1

    # Liberty binds NOT tightest, then XOR, AND and OR. Operands side by side are ANDed.
    def parse_or(index):
        left, index = parse_and(index)
        while index < len(tokens) and tokens[index] in "+|":
            right, index = parse_and(index + 1)
            left = ("or", left, right)
        return left, index

    def parse_and(index):
        left, index = parse_xor(index)
        while index < len(tokens) and (tokens[index] in "*&" or tokens[index] not in "+|^)'"):
            if tokens[index] in "*&":
                index += 1
            right, index = parse_xor(index)
            left = ("and", left, right)
        return left, index

    def parse_xor(index):
        left, index = parse_not(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = parse_not(index + 1)
            left = ("xor", left, right)
        return left, index

    def parse_not(index):
        if index >= len(tokens):
            raise Failure(f"cannot read the function '{text}'")
        token = tokens[index]
        if token == "!":
            inner, index = parse_not(index + 1)
            node = ("not", inner)
        elif token == "(":
            node, index = parse_or(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise Failure(f"unbalanced function '{text}'")
            index += 1
        elif token in ("0", "1"):
            node, index = ("const", int(token)), index + 1
        elif token in names:
            node, index = ("var", token), index + 1
        else:
            raise Failure(f"function '{text}' names {token}, which is no pin of the cell")
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    tree, index = parse_or(0)
    if index != len(tokens):
        raise Failure(f"cannot read the function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_expression(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(child) for child in tree[1:] if isinstance(child, tuple)))


class Cell:
    """A library cell or macro with its pin directions and behaviour."""

    def __init__(self, name, group, types):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.flop = None
        self.gate = None
        self.macro = group.attrs.get("is_macro_cell") == "true" or any(child.kind == "bus" for child in group.groups) \
            or any(child.kind == "memory" for child in group.groups)
        for child in group.groups:
            if child.kind == "pin":
                for pin in child.args:
                    direction = child.attrs.get("direction")
                    if direction in ("input", "output", "inout"):
                        self.directions[pin] = direction
                        self.widths[pin] = None
            elif child.kind == "bus":
                bus_type = types.get(child.attrs.get("bus_type"))
                if bus_type is None:
                    raise Failure(f"{name}: bus {child.args[0]} has no known bus_type")
                self.directions[child.args[0]] = child.attrs.get("direction")
                self.widths[child.args[0]] = bus_type
        if self.macro:
            return

        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        kinds = {child.kind for child in group.groups}
        if "latch" in kinds or ("statetable" in kinds and "clock_gating_integrated_cell" not in group.attrs):
            raise Failure(f"{name}: latches and state tables other than a clock gate are not modelled")
        if "clock_gating_integrated_cell" in group.attrs:
            style = group.attrs["clock_gating_integrated_cell"]
            if style not in ("latch_posedge_precontrol", "latch_posedge"):
                raise Failure(f"{name}: clock gate style {style} is not modelled")
            roles = {}
            for child in group.groups:
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                    if child.kind == "pin" and child.attrs.get(role) == "true":
                        roles[role] = child.args[0]
            self.gate = (roles.get("clock_gate_clock_pin"), roles.get("clock_gate_enable_pin"),
                         roles.get("clock_gate_test_pin"), roles.get("clock_gate_out_pin"))
            if None in self.gate[:2] or self.gate[3] is None:
                raise Failure(f"{name}: clock gate pins not marked")
            return

        state = []
        for child in group.groups:
            if child.kind == "ff":
                state = child.args
                clocked = child.attrs.get("clocked_on", "")
                match = re.fullmatch(r"(!?)\s*(\w+)", clocked)
                if not match or match.group(2) not in inputs:
                    raise Failure(f"{name}: clocked_on '{clocked}' is not modelled")
                flop = {"edge": "negedge" if match.group(1) else "posedge", "clock": match.group(2), "state": state,
                        "next": parse_function(child.attrs["next_state"], inputs)}
                for key in ("clear", "preset"):
                    if key in child.attrs:
                        flop[key] = parse_function(child.attrs[key], inputs)
                both = child.attrs.get("clear_preset_var1", "L")
                if "clear" in flop and "preset" in flop and both not in ("L", "H"):
                    raise Failure(f"{name}: clear_preset_var1 {both} is not modelled")
                flop["both"] = 1 if both == "H" else 0
                self.flop = flop
        for child in group.groups:
            if child.kind == "pin" and child.attrs.get("direction") == "output":
                if "function" not in child.attrs:
                    raise Failure(f"{name}: output {child.args[0]} has no function")
                self.functions[child.args[0]] = parse_function(child.attrs["function"], inputs + list(state))

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_combinational(self):
        return not self.macro and self.flop is None and self.gate is None

    def verilog(self):
        ports = list(self.directions)
        lines = [f"module {self.name} ({', '.join(ports)});"]
        for pin, direction in self.directions.items():
            width = self.widths[pin]
            lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{pin};")
        if self.macro:
            # Shift never reads an SRAM, so its outputs are held low
            for pin in self.outputs():
                lines.append(f"  assign {pin} = '0;")
        elif self.gate:
            clock, enable, test, out = self.gate
            lines.append("  reg enable_latched;")
            lines.append("  always_latch begin")
            lines.append(f"    if (!{clock}) enable_latched = {enable}{f' | {test}' if test else ''};")
            lines.append("  end")
            lines.append(f"  assign {out} = {clock} & enable_latched;")
        else:
            if self.flop:
                flop = self.flop
                first = flop["state"][0]
                lines.append(f"  reg {first};")
                if len(flop["state"]) > 1:
                    lines.append(f"  wire {flop['state'][1]} = ~{first};")
                events = [f"{flop['edge']} {flop['clock']}"]
                for key in ("clear", "preset"):
                    if key in flop:
                        lines.append(f"  wire {key} = {verilog_expression(flop[key])};")
                        events.append(f"posedge {key}")
                lines.append(f"  always @({' or '.join(events)})")
                if "clear" in flop and "preset" in flop:
                    lines.append(f"    if (clear & preset) {first} <= 1'b{flop['both']};")
                    lines.append(f"    else if (clear) {first} <= 1'b0;")
                    lines.append(f"    else if (preset) {first} <= 1'b1;")
                    lines.append(f"    else {first} <= {verilog_expression(flop['next'])};")
                elif "clear" in flop or "preset" in flop:
                    key = "clear" if "clear" in flop else "preset"
                    lines.append(f"    if ({key}) {first} <= 1'b{0 if key == 'clear' else 1};")
                    lines.append(f"    else {first} <= {verilog_expression(flop['next'])};")
                else:
                    lines.append(f"    {first} <= {verilog_expression(flop['next'])};")
            for pin, tree in self.functions.items():
                lines.append(f"  assign {pin} = {verilog_expression(tree)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def assignment_cell():
    """A buffer that stands for one bit of a continuous assignment."""
    group = Group("cell", [ASSIGN])
    for pin, attributes in (("A", {"direction": "input"}), ("Y", {"direction": "output", "function": "A"})):
        child = Group("pin", [pin])
        child.attrs.update(attributes)
        group.groups.append(child)
    return Cell(ASSIGN, group, {})


def read_cells(masters, sram_masters):
    """Find and model every library master that the netlists use."""
    files = [LIB_DIR / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in ("LVT", "RVT", "SLVT") for group in LIB_GROUPS]
    files += [LIB_DIR / f"{master}.lib" for master in sram_masters]
    cells = {}
    wanted = set(masters)
    for path in files:
        if not path.is_file():
            raise Failure(f"missing Liberty file {path}")
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        if path.stem in sram_masters:
            library = parse_liberty(text).groups[0]
            types = {group.args[0]: (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
                     for group in library.groups if group.kind == "type"}
            for group in library.groups:
                if group.kind == "cell" and group.args[0] in wanted:
                    cells[group.args[0]] = Cell(group.args[0], group, types)
            continue
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in cells:
                group = parse_liberty(cell_text(text, match.start())).groups[0]
                cells[match.group(1)] = Cell(match.group(1), group, {})
    return cells


# Netlist reading

ASSIGN = "assign"

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name, path):
        self.name, self.path = name, path
        self.ports = {}
        self.order = []
        self.instances = []

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            raise Failure(f"{path}: expected '{token}' but found '{' '.join(tokens[index:index + 8])}'")
        index += 1

    def expression(stop, ranges):
        """The bits of a net expression, most significant first, up to a stop token."""
        nonlocal index
        bits, depth = [], 0
        while depth > 0 or tokens[index] != stop:
            token = tokens[index]
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            elif token == ",":
                pass
            elif "'" in token:
                bits += constant_bits(token)
            elif tokens[index + 1] == "[" and not token.startswith("\\"):
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
                    index += 5
                else:
                    bits.append(f"{token}[{tokens[index + 2]}]")
                    index += 3
            elif token in ranges and ranges[token][0] is not None:
                high, low = ranges[token]
                step = -1 if high >= low else 1
                bits += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(token)
            index += 1
        index += 1
        return bits

    while index < len(tokens):
        expect("module")
        module = Module(tokens[index], path)
        index += 1
        ranges = {}
        expect("(")
        while tokens[index] != ")":
            if tokens[index] != ",":
                module.order.append(tokens[index])
            index += 1
        index += 1
        expect(";")
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                msb = lsb = None
                if tokens[index] == "[":
                    msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        ranges[tokens[index]] = (msb, lsb)
                        if keyword != "wire":
                            module.ports[tokens[index]] = (keyword, msb, lsb)
                    index += 1
                index += 1
                continue

            # Take a continuous assignment as one buffer for each bit
            if keyword == "assign":
                index += 1
                targets = expression("=", ranges)
                sources = expression(";", ranges)
                if len(targets) != len(sources):
                    raise Failure(f"{path}: an assignment to {targets[0]} has {len(sources)} bits for {len(targets)}")
                for target, source in zip(targets, sources):
                    module.instances.append((ASSIGN, f"assign {display(target)}", {"A": [source], "Y": [target]}))
                continue
            if keyword in ("always", "initial", "reg", "parameter", "localparam"):
                raise Failure(f"{path}: '{keyword}' statements are not expected in a placed netlist")

            master, name = keyword, tokens[index + 1].lstrip("\\")
            index += 2
            expect("(")
            connections = {}
            while tokens[index] != ")":
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                connections[pin] = expression(")", ranges)
                if tokens[index] == ",":
                    index += 1
            index += 1
            expect(";")
            module.instances.append((master, name, connections))
        index += 1
        modules[module.name] = module
    return modules


def display(net):
    return net.lstrip("\\")


# Chain tracing

class Level:
    """One module of the hierarchy with its connectivity and shift constants."""

    def __init__(self, module, cells, partitions):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.loads = {}
        self.driver = {}
        self.pins = []
        for index, (master, name, connections) in enumerate(module.instances):
            pins = {}
            for pin, bits in connections.items():
                if master in partitions:
                    if pin not in partitions[master].ports:
                        raise Failure(f"{name}: {master} has no port {pin}")
                    names = partitions[master].port_bits(pin)
                    direction = partitions[master].ports[pin][0]
                else:
                    cell = cells[master]
                    if pin not in cell.directions:
                        raise Failure(f"{name}: {master} has no pin {pin}")
                    width = cell.widths[pin]
                    if width is None:
                        names = [pin]
                    else:
                        step = -1 if width[0] >= width[1] else 1
                        names = [f"{pin}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                    direction = cell.directions[pin]
                if not bits:
                    continue
                if len(names) != len(bits):
                    raise Failure(f"{name}: pin {pin} has {len(bits)} bits connected, {len(names)} expected")
                for pin_bit, net in zip(names, bits):
                    pins[pin_bit] = net
                    if direction == "output":
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
            self.pins.append(pins)
        self.outputs = set()
        for port, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(port):
                if direction == "input":
                    self.driver[bit] = (None, bit)
                else:
                    self.outputs.add(bit)
        self.constants = {}
        self.transfers = {}
        self.clock_roots = {}

    def cell(self, index):
        return self.cells.get(self.module.instances[index][0])

    def known_inputs(self, index):
        cell = self.cell(index)
        pins = self.pins[index]
        return {pin: self.constants[pins[pin]] for pin in cell.inputs() if pins.get(pin) in self.constants}

    def propagate(self, hold):
        """Find the nets that shift holds constant."""
        work = []
        for net in ("1'b0", "1'b1"):
            self.constants[net] = int(net[-1])
            work.append(net)
        for port, value in hold.items():
            if port in self.module.ports and self.module.ports[port][0] == "input":
                self.constants[port] = value
                work.append(port)
        for index in range(len(self.pins)):
            cell = self.cell(index)
            if cell is not None and cell.is_combinational() and not cell.inputs():
                self.settle(index, work)
        while work:
            net = work.pop()
            for index, _ in self.loads.get(net, []):
                cell = self.cell(index)
                if cell is not None and cell.is_combinational():
                    self.settle(index, work)

    def settle(self, index, work):
        cell = self.cell(index)
        known = self.known_inputs(index)
        unknown = [pin for pin in cell.inputs() if pin not in known]
        for pin, tree in cell.functions.items():
            net = self.pins[index].get(pin)
            if net is None or net in self.constants:
                continue
            needed = [name for name in unknown if name in variables(tree)]
            results = {evaluate(tree, dict(known, **dict(zip(needed, values))))
                       for values in itertools.product((0, 1), repeat=len(needed))}
            if len(results) == 1:
                self.constants[net] = results.pop()
                work.append(net)

    def transfer(self, tree, pin, known, inputs):
        """0 or 1 if the tree passes pin straight or inverted under the constants, else None."""
        others = [name for name in inputs if name != pin and name not in known and name in variables(tree)]
        polarity = None
        for values in itertools.product((0, 1), repeat=len(others)):
            assignment = dict(known, **dict(zip(others, values)))
            low = evaluate(tree, dict(assignment, **{pin: 0}))
            high = evaluate(tree, dict(assignment, **{pin: 1}))
            if low == high or (polarity is not None and low != polarity):
                return None
            polarity = low
        return polarity

    def passes(self, index, pin):
        """The (net, inversion) pairs that a pin of a cell reaches in shift, and whether the cell is a flop."""
        cell = self.cell(index)
        if cell is None or cell.macro or cell.gate is not None:
            return [], False
        known = self.known_inputs(index)
        key = (cell.name, pin, tuple(sorted(known.items())))
        if key not in self.transfers:
            inputs = cell.inputs()
            result = []
            if cell.flop is None:
                for out, tree in cell.functions.items():
                    polarity = self.transfer(tree, pin, known, inputs)
                    if polarity is not None:
                        result.append((out, polarity))
            else:
                flop = cell.flop
                # A flop shifts only with its clear and preset held off
                held = all(key_name not in flop or self.transfer_constant(flop[key_name], known, inputs) == 0
                           for key_name in ("clear", "preset"))
                polarity = self.transfer(flop["next"], pin, known, inputs) if held else None
                if polarity is not None:
                    state = flop["state"]
                    for out, tree in cell.functions.items():
                        values = [evaluate(tree, {state[0]: bit, **({state[1]: 1 - bit} if len(state) > 1 else {})})
                                  for bit in (0, 1)]
                        if values[0] != values[1]:
                            result.append((out, polarity ^ values[0]))
            self.transfers[key] = result
        nets = [(self.pins[index][out], polarity) for out, polarity in self.transfers[key] if out in self.pins[index]]
        return nets, cell.flop is not None

    def transfer_constant(self, tree, known, inputs):
        others = [name for name in inputs if name not in known and name in variables(tree)]
        results = {evaluate(tree, dict(known, **dict(zip(others, values))))
                   for values in itertools.product((0, 1), repeat=len(others))}
        return results.pop() if len(results) == 1 else None

    def endpoints(self, starts):
        """Scan stages reached from (net, inversions) pairs through logic that shift makes transparent."""
        found = []
        stack = list(starts)
        seen = {net for net, _ in starts}
        while stack:
            net, inversions = stack.pop()
            if net in self.outputs and re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, None, inversions))
            for index, pin in self.loads.get(net, []):
                master, name, _ = self.module.instances[index]
                if master in self.partitions:
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("partition", index, pin, inversions))
                    continue
                nets, is_flop = self.passes(index, pin)
                if is_flop:
                    if nets:
                        found.append(("flop", index, pin, inversions, nets))
                    continue
                for out_net, polarity in nets:
                    if out_net not in seen:
                        seen.add(out_net)
                        stack.append((out_net, inversions + polarity))
        return found

    def clock_root(self, net):
        """The input port whose clock reaches a net through buffers, inverters and clock gates."""
        path = []
        while net not in self.clock_roots:
            path.append(net)
            driver = self.driver.get(net)
            if driver is None or len(path) > 200:
                root = None
                break
            index, pin = driver
            if index is None:
                root = pin
                break
            master = self.module.instances[index][0]
            cell = self.cells.get(master)
            if master in self.partitions or cell is None or cell.macro or cell.flop is not None:
                root = None
                break
            if cell.gate is not None:
                net = self.pins[index].get(cell.gate[0])
                continue
            known = self.known_inputs(index)
            passing = [other for other in cell.inputs() if other not in known and
                       self.transfer(cell.functions[pin], other, known, cell.inputs()) is not None]
            if len(passing) != 1:
                root = None
                break
            net = self.pins[index].get(passing[0])
        else:
            root = self.clock_roots[net]
        for step in path:
            self.clock_roots[step] = root
        return root


class Chain:
    def __init__(self, number):
        self.number = number
        self.length = 0
        self.inversions = 0
        self.segments = []
        self.flops = []
        self.clocks = set()
        self.end = None
        self.error = None
        self.entries = []


def stray_flops(level, owner, excluded):
    """Flops on no chain that the flow's exclusions do not name."""
    flops = [index for index in range(len(level.module.instances)) if level.cell(index) is not None and level.cell(index).flop]
    off = [level.module.instances[index][1] for index in flops if index not in owner]
    stray = [name for name in off if not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    progress(f"  {len(flops) - len(off)} of {len(flops)} {level.module.name} flops on chains, "
             f"{len(off) - len(stray)} left out as the flow's exclusions")
    return [f"{level.module.name}: {len(stray)} flops on no chain, e.g. {', '.join(stray[:3])}"] if stray else []


def chain_count(module):
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise Failure(f"{module.name} has no scan_in or scan_out port")
    return len(module.port_bits("scan_in"))


def trace_chains(level, count, partition_chains):
    """Follow each chain of a level from scan_in to scan_out."""
    chains = []
    owner = {}
    for number in range(count):
        chain = Chain(number)
        chains.append(chain)
        starts = [(f"scan_in[{number}]", 0)]
        local = 0
        while True:
            found = level.endpoints(starts)
            if len(found) != 1:
                where = ", ".join(display(net) for net, _ in starts)
                if not found:
                    chain.error = f"nothing takes the chain on from {where}"
                else:
                    names = [f"{level.module.instances[item[1]][1]}/{item[2]}" if item[0] != "port" else item[1] for item in found]
                    chain.error = f"{where} feeds {len(found)} scan stages ({', '.join(names[:4])})"
                break
            item = found[0]
            chain.inversions += item[3]
            if item[0] == "port":
                chain.end = item[1]
                break
            index = item[1]
            name = level.module.instances[index][1]
            stage = index if item[0] == "flop" else (index, item[2])
            if stage in owner:
                chain.error = f"{name} is reached twice (chains {owner[stage]} and {number})"
                break
            owner[stage] = number
            if item[0] == "flop":
                chain.entries.append((index, item[2]))
                chain.length += 1
                local += 1
                chain.flops.append(index)
                cell = level.cell(index)
                chain.clocks.add(level.clock_root(level.pins[index][cell.flop["clock"]]))
                # Count the flop's own inversion here, so that a chain broken after it still shows it
                own = min(polarity for _, polarity in item[4])
                chain.inversions += own
                starts = [(net, polarity - own) for net, polarity in item[4]]
            else:
                if local:
                    chain.segments.append((level.module.name, local))
                    local = 0
                master = level.module.instances[index][0]
                inner = partition_chains[master][int(item[2][8:-1])]
                if inner.error or inner.end is None:
                    chain.error = f"{name} chain {inner.number} is broken"
                    break
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.segments.append((name, inner.length))
                for clock in inner.clocks:
                    chain.clocks.add(level.clock_root(level.pins[index][clock]) if clock else None)
                starts = [(level.pins[index][inner.end], 0)]
        if local:
            chain.segments.append((level.module.name, local))
    return chains, owner


# Simulation

def write_bench(module, path, chains):
    lines = ["// Scan shift bench", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            value = SHIFT_HOLD.get(port, 0)
            lines.append(f"  logic {width}{port} = '{value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    clocks = [port for port in CLOCK_PORTS if port in module.ports]
    lines += ["", f"  {module.name} dut ({', '.join(connections)});", "",
              "  integer patterns;", "  integer results;", "  integer cycles;", "  integer cycle;",
              f"  logic [{chains - 1}:0] shift_bits;", "",
              "  initial begin",
              '    patterns = $fopen("patterns.txt", "r");',
              '    results = $fopen("results.txt", "w");',
              '    void\'($fscanf(patterns, "%d\\n", cycles));',
              "    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin",
              '      void\'($fscanf(patterns, "%b\\n", shift_bits));',
              '      $fwrite(results, "%b\\n", scan_out);',
              "      scan_in = shift_bits;",
              "      #1;"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #5;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["      #4;", "    end", "    $fclose(results);", "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(work, level_module, netlists, cells, chains, cycles, seed):
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    models.write_text("".join(cell.verilog() for name, cell in cells.items() if name != ASSIGN))
    bench = work / "scan_shift_tb.sv"
    write_bench(level_module, bench, chains)

    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    with open(work / "patterns.txt", "w") as out:
        out.write(f"{cycles}\n")
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    progress(f"Building the simulation with Verilator in {work}")
    started = time.time()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "--top-module", "scan_shift_tb", "--x-assign", "fast",
               "--output-split", "20000", "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS),
               "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), "-o", "scan_shift_sim",
               str(models)] + [str(Path(name).resolve()) for name in netlists] + [str(bench)]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = (work / "build.log").read_text().splitlines()[-20:]
        raise Failure("Verilator build failed:\n" + "\n".join(tail))
    progress(f"  built in {time.time() - started:.0f} s")

    progress(f"Shifting {cycles} cycles")
    started = time.time()
    with open(work / "sim.log", "w") as log:
        result = subprocess.run([str(work / "obj" / "scan_shift_sim")], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"simulation failed, see {work / 'sim.log'}")
    rows = (work / "results.txt").read_text().split()
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise Failure(f"simulation gave {len(rows)} rows for {cycles} cycles")
    progress(f"  ran in {time.time() - started:.0f} s")
    outputs = [[int(row[chains - 1 - chain]) for row in rows] for chain in range(chains)]
    return streams, outputs


# Broken copies for the failing demonstration

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else "\\" + name.lstrip("\\") + " "


def rewire(text, instance, pin, net):
    match = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", text, re.M)
    if not match:
        raise Failure(f"instance {instance} not found in the netlist text")
    connection = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)").search(text, match.end())
    return text[:connection.start(1)] + ("" if net is None else verilog_name(net)) + text[connection.end(1):]


def break_chain(level, chains, how, source, target):
    text = Path(source).read_text()
    picks = []
    for chain in chains[:2 if how == "swap" else 1]:
        local = [(index, pin) for index, pin in chain.entries if level.cell(index).name.startswith("SDFH")]
        if not local:
            raise Failure(f"chain {chain.number} has no scan flop of its own to rewire")
        index, pin = local[len(local) // 2]
        picks.append((level.module.instances[index][1], pin, level.pins[index][pin]))
    if how == "swap":
        if len(picks) < 2:
            raise Failure("swapping needs two chains")
        (first, first_pin, first_net), (second, second_pin, second_net) = picks
        text = rewire(text, first, first_pin, second_net)
        text = rewire(text, second, second_pin, first_net)
        progress(f"Swapped the shift inputs of {first} (chain 0, now {display(second_net)}) "
                 f"and {second} (chain 1, now {display(first_net)})")
    else:
        name, pin, net = picks[0]
        text = rewire(text, name, pin, None)
        progress(f"Left {name}/{pin} of chain 0 open (was {display(net)})")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    progress(f"Wrote {target}")


# Settings and checks

def tcl_settings(*paths):
    values = {}
    for path in paths:
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", Path(path).read_text(), re.M):
            values[match[1]] = match[2].strip("{}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a placed or routed level and shift a pattern through it")
    parser.add_argument("level", help="tdec_slice, tdec_front or tdec_top")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then the netlists of its partitions")
    parser.add_argument("--work", help="build folder, build/scan_shift/LEVEL by default")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed")
    parser.add_argument("--break-chain", choices=["swap", "open"],
                        help="write a copy of the level's netlist with two chains' shift inputs swapped, or one left open")
    parser.add_argument("--write", help="netlist that --break-chain writes")
    args = parser.parse_args()
    if args.break_chain and not args.write:
        parser.error("--break-chain needs --write")

    problems = []
    try:
        for name in args.netlists:
            if not Path(name).is_file():
                raise Failure(f"missing netlist {name}")
        settings_path = ROOT / "flow" / args.level / "settings.tcl"
        if not settings_path.is_file():
            raise Failure(f"missing {settings_path}")
        settings = tcl_settings(ROOT / "flow" / "settings.tcl", settings_path)

        progress(f"Reading {len(args.netlists)} netlists for {args.level}")
        modules = {}
        for name in args.netlists:
            for module_name, module in parse_netlist(name).items():
                if module_name in modules:
                    raise Failure(f"module {module_name} is defined in both {modules[module_name].path} and {name}")
                modules[module_name] = module
        if args.level not in modules:
            raise Failure(f"no module {args.level} in {args.netlists[0]}")
        top = modules[args.level]

        # Sort the masters into partitions and library cells
        used_partitions, masters, pending = {}, {}, [top]
        while pending:
            module = pending.pop()
            for master, name, connections in module.instances:
                if master in modules:
                    if master not in used_partitions:
                        used_partitions[master] = modules[master]
                        pending.append(modules[master])
                else:
                    masters.setdefault(master, []).append(connections)
        masters.pop(ASSIGN, None)
        progress(f"Reading Liberty for {len(masters)} masters")
        cells = read_cells(masters, settings["sram_masters"].split())
        cells[ASSIGN] = assignment_cell()
        for master, uses in masters.items():
            if master in cells:
                continue
            if all(not connections for connections in uses):
                cells[master] = Cell(master, Group("cell", [master]), {})
            elif re.match(r"tdec_", master):
                raise Failure(f"{master} is instantiated but no netlist of it was given")
            else:
                raise Failure(f"{master} has no Liberty model that this script can parse")

        # Trace the partitions' chains, then the level's own
        traced = {}
        for name, module in sorted(used_partitions.items()):
            progress(f"Tracing {name}")
            inner = Level(module, cells, {})
            inner.propagate(SHIFT_HOLD)
            traced[name], inner_owner = trace_chains(inner, chain_count(module), {})
            for chain in traced[name]:
                progress(f"  {name} chain {chain.number}: {chain.length} flops, {chain.inversions} inversions"
                         + (f", ends at {chain.end}" if chain.end else f", BROKEN: {chain.error}"))
            problems += stray_flops(inner, inner_owner, tcl_settings(ROOT / "flow" / name / "settings.tcl").get("scan_exclude", "").split())
        progress(f"Tracing {args.level}")
        level = Level(top, cells, used_partitions)
        level.propagate(SHIFT_HOLD)
        for index, (master, name, _) in enumerate(top.instances):
            if master in used_partitions:
                for port, value in SHIFT_HOLD.items():
                    net = level.pins[index].get(port)
                    if port in used_partitions[master].ports and level.constants.get(net) != value:
                        problems.append(f"{name}/{port} is not held at {value} in shift")
        count = chain_count(top)
        chains, owner = trace_chains(level, count, traced)
        for chain in chains:
            segments = ", ".join(f"{name} {length}" for name, length in chain.segments)
            clocks = ", ".join(sorted(str(clock) for clock in chain.clocks))
            if chain.error or chain.end != f"scan_out[{chain.number}]":
                problems.append(f"chain {chain.number}: " + (chain.error or f"ends at {chain.end}"))
            if len(chain.clocks) > 1 or None in chain.clocks:
                problems.append(f"chain {chain.number} is clocked by {clocks}")
            progress(f"  chain {chain.number}: {chain.length} flops, {chain.inversions} inversions, clock {clocks}"
                     + (f", {segments}" if len(chain.segments) > 1 else "")
                     + (f", ends at {chain.end}" if chain.end else f", BROKEN: {chain.error}"))
        for name, inner in traced.items():
            for chain in inner:
                if chain.error or chain.end != f"scan_out[{chain.number}]":
                    problems.append(f"{name} chain {chain.number}: " + (chain.error or f"ends at {chain.end}"))

        # Every flop but the flow's exclusions must be on a chain
        problems += stray_flops(level, owner, settings.get("scan_exclude", "").split())

        if args.break_chain:
            break_chain(level, chains, args.break_chain, args.netlists[0], args.write)
            return 0

        # Shift the longest chain's length and more
        longest = max([chain.length for chain in chains if chain.end] or [sum(chain.length for chain in chains)])
        pattern_bits = longest + EXTRA_BITS
        work = (Path(args.work) if args.work else ROOT / "build" / "scan_shift" / args.level).resolve()
        streams, outputs = simulate(work, top, args.netlists, cells, count, pattern_bits + longest, args.seed)

        progress(f"Checking a {pattern_bits}-bit pattern on each chain")
        for chain in chains:
            pattern = "".join(map(str, streams[chain.number][:pattern_bits]))
            output = "".join(map(str, outputs[chain.number]))
            inverse = pattern.translate(str.maketrans("01", "10"))
            found = [(output.find(text), polarity) for polarity, text in ((0, pattern), (1, inverse)) if output.find(text) >= 0]
            expected = "a broken chain" if chain.error else f"{chain.length} cycles {'inverted' if chain.inversions % 2 else 'straight'}"
            if not found:
                elsewhere = [f"scan_out[{other}] after {text.find(wanted)} cycles{' inverted' if polarity else ''}"
                             for other, text in enumerate("".join(map(str, bits)) for bits in outputs)
                             for polarity, wanted in ((0, pattern), (1, inverse)) if wanted in text]
                problems.append(f"chain {chain.number}: the pattern never came back at scan_out[{chain.number}]")
                progress(f"  FAIL chain {chain.number}: pattern not returned"
                         + (f" but found at {', '.join(elsewhere)}" if elsewhere else "") + f", traced {expected}")
                continue
            delay, polarity = min(found)
            seen = f"{delay} cycles {'inverted' if polarity else 'straight'}"
            agrees = delay == chain.length and polarity == chain.inversions % 2 and chain.error is None
            if not agrees:
                problems.append(f"chain {chain.number}: pattern back after {seen}, traced {expected}")
            progress(f"  {'pass' if agrees else 'FAIL'} chain {chain.number}: pattern back after {seen}, traced {expected}")
    except Failure as error:
        problems.append(str(error))

    for problem in problems:
        progress(f"FAIL {problem}")
    progress(f"scan shift {args.level}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
