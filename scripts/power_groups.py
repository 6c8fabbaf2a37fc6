#!/usr/bin/env python3
"""Power of a signed-off layout by unit, register group and combinational group, as reStructuredText."""

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

CONE_LEAVES = 12
CONE_LEVELS = 8
TOP_GROUPS = 25
TARGET_MW = 43.8

# Combinational groups that the plan asks about, matched on the cell's unit and the register it feeds
NAMED = [
    ("lane products", r"g_lane\[\d\]\.u_spec_lane$", r"/product_(re|im)$"),
    ("lane sums", r"g_lane\[\d\]\.u_spec_lane$", r"/acc_(re|im)$"),
    ("lane twiddles", r"g_lane\[\d\]\.u_spec_lane$", r"/(twiddle_(re|im)|phase)$"),
    ("projection bank muxes", r"u_proj_store$", r"(/g_pair\[\d\]\.(acc|spec)_capture$|^u_(proj_acc|spec_fetch)/)"),
    ("map read muxes", r"u_map_store$", r"(/pair\[\d\]\.(cr|other)_capture$|^u_(peak_pick|constrainer|ctrl_regs)/)"),
    ("passing bus", r"u_pass_pipe$", r"^(u_pass_pipe/|port pass_out)"),
]


class InputError(Exception):
    pass


def existing(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


# Liberty

LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^()]*)\)\s*;', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.complex, self.children = {}, {}, []

    def all(self, *kinds):
        return [child for child in self.children if child.kind in kinds]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", existing(path).read_text(), flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for match in LIBERTY_ITEM.finditer(text):
        if match[1]:
            group = Group(match[1], match[2].strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match[3]:
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
        elif match[4]:
            stack[-1].attributes[match[4]] = match[5].strip().strip('"')
        else:
            stack[-1].complex.setdefault(match[6], []).append(match[7])
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    return root


def compile_function(text):
    """A Liberty function as a closure over {pin: truth table} and the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise InputError(f"cannot read the Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            term = lambda values, mask: ~inner(values, mask) & mask
        elif token == "(":
            term = either()
            if take() != ")":
                raise InputError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            term = (lambda values, mask: 0) if token == "0" else (lambda values, mask: mask)
        else:
            term = lambda values, mask, name=token: values[name]
        while peek() == "'":
            take()
            term = (lambda inner: lambda values, mask: ~inner(values, mask) & mask)(term)
        return term

    def exclusive():
        term = primary()
        while peek() == "^":
            take()
            left, right = term, primary()
            term = lambda values, mask, left=left, right=right: left(values, mask) ^ right(values, mask)
        return term

    def both():
        term = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "'", "^")):
            if peek() in ("&", "*"):
                take()
            left, right = term, exclusive()
            term = lambda values, mask, left=left, right=right: left(values, mask) & right(values, mask)
        return term

    def either():
        term = both()
        while peek() in ("|", "+"):
            take()
            left, right = term, both()
            term = lambda values, mask, left=left, right=right: left(values, mask) | right(values, mask)
        return term

    result = either()
    if position != len(tokens):
        raise InputError(f"cannot read the Liberty function {text!r}")
    inputs = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return result, inputs


def numbers(texts):
    return [float(value) for text in texts for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def at_slew(table, slew):
    """A 1-D power table read at one input slew, linearly between its points."""
    values = numbers(table.complex.get("values", []))
    index = numbers(table.complex.get("index_1", []))
    if len(values) == 1 or not index:
        return values[0]
    values = values[:len(index)]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (max(slew, low) - low) / (high - low)
    return values[-1]


class CellType:
    def __init__(self, group, macro):
        self.name, self.macro = group.name, macro
        self.direction, self.functions, self.clock_pins = {}, {}, set()
        self.sequential = bool(group.all("ff", "latch", "ff_bank", "latch_bank", "statetable"))
        self.gate = "clock_gating_integrated_cell" in group.attributes
        self.clock_energy_pj = 0.0
        for pin in group.all("pin", "bus"):
            direction = pin.attributes.get("direction", "")
            self.direction[pin.name] = direction
            for inner in pin.all("pin"):
                self.direction[inner.name] = inner.attributes.get("direction", direction)
            if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                self.clock_pins.add(pin.name)
            if direction == "output" and "function" in pin.attributes and not self.sequential:
                self.functions[pin.name] = compile_function(pin.attributes["function"])
            if pin.attributes.get("clock") == "true" and self.sequential:
                energies = {"rise_power": [], "fall_power": []}
                for power in pin.all("internal_power"):
                    for table in power.all("rise_power", "fall_power"):
                        energies[table.kind].append(at_slew(table, 0.1))
                self.clock_energy_pj = sum(sum(values) / len(values) for values in energies.values() if values)

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    def is_buffer(self):
        """+1 for a buffer, -1 for an inverter, 0 otherwise."""
        if len(self.functions) != 1 or self.sequential or self.gate:
            return 0
        function, inputs = next(iter(self.functions.values()))
        if len(inputs) != 1:
            return 0
        value = function({inputs[0]: 0b10}, 0b11)
        return {0b10: 1, 0b01: -1}.get(value, 0)


def read_cells(paths):
    cells = {}
    for path in paths:
        macro = "sg13g2_stdcell" not in path.name
        for library in read_liberty(path).all("library"):
            for group in library.all("cell"):
                cells[group.name] = CellType(group, macro)
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    __slots__ = ("name", "cell", "pins", "unit")

    def __init__(self, name, cell, pins):
        self.name, self.cell, self.pins, self.unit = name, cell, pins, None


def read_netlist(path, cells):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", existing(path).read_text(), flags=re.S)
    tokens = [token[1:] if token[0] == "\\" else token for token in NETLIST_TOKEN.findall(text)]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise InputError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def net():
        name = take()
        if re.match(r"\d+'[bB][01]$", name):
            return "1'b" + name[-1]
        if tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            name = f"{name}[{index}]"
        return name

    take("module")
    top = take()
    take("(")
    while take() != ")":
        pass
    take(";")
    ports, instances, aliases = {}, [], []
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = take()
                if word != "wire":
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    ports.update({bit: word for bit in bits})
                if take() == ";":
                    break
        elif word == "assign":
            left = net()
            take("=")
            aliases.append((left, net()))
            take(";")
        else:
            if word not in cells:
                raise InputError(f"{path}: the cell {word} has no Liberty")
            name = take()
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                if tokens[position] == "{":
                    take("{")
                    nets = [net()]
                    while take() == ",":
                        nets.append(net())
                    pins.update({f"{pin}[{len(nets) - 1 - index}]": bit for index, bit in enumerate(nets)})
                elif tokens[position] != ")":
                    pins[pin] = net()
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            instances.append(Instance(name, cells[word], pins))
    if aliases:
        raise InputError(f"{path}: assign statements are not handled ({aliases[0][0]} = {aliases[0][1]})")
    return top, ports, instances


def def_components(path):
    names, inside = set(), False
    with existing(path).open() as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    raise InputError(f"{path}: no COMPONENTS section")


# Sign-off run

def read_instances(path):
    rows = {}
    with existing(path).open() as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read {line.strip()!r}") from None
            if any(math.isnan(value) for value in values):
                raise InputError(f"{path} line {number}: not a number in {line.strip()!r}")
            rows[fields[0]] = (fields[1], *values)
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{pin with '.' between levels: (transitions per second, share of time high)}."""
    activity, lines = {}, existing(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            continue
        # The annotation loop follows the table, and nothing else may.
        rest = "\n".join(lines[number - 1:])
        if line.startswith("foreach ") and "set_power_pin_activity" in rest and not any(ACTIVITY_LINE.match(other) for other in lines[number:]):
            break
        raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def find_figures(tree):
    if isinstance(tree, dict):
        if "power_mw" in tree and isinstance(tree.get("power_mw"), (int, float)):
            return tree
        for value in tree.values():
            if found := find_figures(value):
                return found
    if isinstance(tree, list):
        for value in tree:
            if found := find_figures(value):
                return found
    return None


def strings_in(tree):
    if isinstance(tree, str):
        yield tree
    elif isinstance(tree, dict):
        for value in tree.values():
            yield from strings_in(value)
    elif isinstance(tree, list):
        for value in tree:
            yield from strings_in(value)


def liberty_paths(run):
    """The typical Liberty files that the power session read."""
    script = existing(run / "power" / "power.tcl").read_text()
    paths = [Path(path) for path in re.findall(r"(/\S+?\.lib)\b", script)]
    paths += sorted((run / "power").glob("macro*.lib"))
    paths = [path for path in dict.fromkeys(paths) if path.is_file()]
    if not any("sg13g2_stdcell" in path.name for path in paths):
        raise InputError(f"{run / 'power' / 'power.tcl'}: names no standard-cell Liberty that exists")
    return paths


# Analysis

def plain(name):
    return name.replace("/", ".")


class Design:
    def __init__(self, instances, ports, activity):
        self.instances = {instance.name: instance for instance in instances}
        self.ports, self.activity = ports, activity
        self.driver, self.loads = {}, defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for instance in instances:
            for pin, net in instance.pins.items():
                direction = instance.cell.direction.get(pin) or instance.cell.direction.get(pin.split("[")[0])
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((instance, pin))
                else:
                    raise InputError(f"{instance.name}: the pin {pin} of {instance.cell.name} has no direction in Liberty")

    def net_activity(self, net):
        if net in ("1'b0", "1'b1"):
            return (0.0, float(net[-1]))
        instance, pin = self.driver.get(net, (None, net))
        keys = [pin if instance is None else f"{plain(instance.name)}.{pin}"]
        keys += [f"{plain(load.name)}.{pin}" if load else pin for load, pin in self.loads.get(net, [])]
        for key in keys:
            if key in self.activity:
                return self.activity[key]
        return None


def classify(instance, clock_cells):
    cell = instance.cell
    if cell.macro:
        return "SRAM macros"
    if cell.gate or instance.name in clock_cells:
        return "clock tree"
    if cell.sequential:
        # A spare flop drives nothing and holds no state of the design
        if instance.pins.get("Q") is None and instance.pins.get("Q_N") is None:
            return "fill, tie, decap"
        return "registers"
    if not cell.functions or all(not inputs for _, inputs in cell.functions.values()):
        return "fill, tie, decap"
    return "combinational"


def clock_tree(design):
    """Clock cells, and for each the registers below it."""
    clock_cells, below, direct = set(), {}, {}

    def sinks_of(net):
        registers, cells = [], []
        for load, pin in design.loads.get(net, []):
            if load is None:
                continue
            if load.cell.gate and pin in load.cell.clock_pins:
                cells.append(load)
            elif (load.cell.sequential or load.cell.macro) and pin in load.cell.clock_pins:
                registers.append(load)
            elif load.cell.is_buffer():
                cells.append(load)
        return registers, cells

    roots = set()
    for instance in design.instances.values():
        if (instance.cell.sequential or instance.cell.macro) and not instance.cell.gate:
            for pin in instance.cell.clock_pins:
                if pin in instance.pins:
                    roots.add(instance.pins[pin])
    # Walk up from every register clock pin through buffers, inverters and gates.
    pending = list(roots)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver, pin = design.driver.get(net, (None, None))
        if driver is None:
            continue
        if driver.cell.gate:
            clock_cells.add(driver.name)
            pending += [driver.pins[pin] for pin in driver.cell.clock_pins if pin in driver.pins]
        elif driver.cell.is_buffer():
            clock_cells.add(driver.name)
            pending += [net for pin, net in driver.pins.items() if driver.cell.direction.get(pin) == "input"]

    order = []
    state = {}
    for name in clock_cells:
        stack = [(design.instances[name], False)]
        while stack:
            cell, done = stack.pop()
            if done:
                order.append(cell)
                continue
            if cell.name in state:
                continue
            state[cell.name] = True
            stack.append((cell, True))
            output = cell.pins.get(cell.cell.outputs[0])
            registers, cells = sinks_of(output)
            direct[cell.name] = (registers, [child for child in cells if child.name in clock_cells])
            stack += [(child, False) for child in cells if child.name in clock_cells and child.name not in state]
    for cell in order:
        registers, cells = direct[cell.name]
        found = list(registers)
        for child in cells:
            found += below.get(child.name, [])
        below[cell.name] = found
    return clock_cells, below, direct


def register_name(flop):
    base = flop.split("$")[0] if "$_" in flop else flop
    return re.sub(r"\[\d+\]$", "", base)


class TruthTables:
    def __init__(self):
        self.cache = {}

    def variable(self, count, index):
        key = (count, index)
        if key not in self.cache:
            size, run = 1 << count, 1 << index
            pattern = 0
            for start in range(run, size, 2 * run):
                pattern |= ((1 << run) - 1) << start
            self.cache[key] = pattern
        return self.cache[key]


def load_condition(design, flop, tables):
    """(method, {literals: share of the hold cases they cover}) for one flop.

    A literal is (net, polarity): the flop loads when the net is high (+1) or low (-1). A key of two
    literals means that the flop holds only while both nets sit at their holding values."""
    data, output = flop.pins.get("D"), flop.pins.get("Q")
    if data is None or output is None:
        raise InputError(f"{flop.name}: a register without D or Q")
    cone = {}

    def expandable(net):
        driver, _ = design.driver.get(net, (None, None))
        return driver is not None and net != output and driver.cell.functions and not driver.cell.sequential \
            and not driver.cell.gate and not driver.cell.macro and driver.name not in design.clock_cells

    def leaves_of(cells):
        leaves, stack, seen = [], [data], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in cells:
                instance, pin = cells[net]
                _, inputs = instance.cell.functions[pin]
                stack += [instance.pins[name] for name in inputs if name in instance.pins]
            elif net not in ("1'b0", "1'b1"):
                leaves.append(net)
        return leaves

    best = ("no feedback", {})
    for level in range(CONE_LEVELS):
        leaves = leaves_of(cone)
        if output in leaves:
            best = judge(data, output, cone, leaves, tables)
            if best[0] != "partial":
                return best
        grown = dict(cone)
        for net in leaves:
            if expandable(net):
                grown[net] = design.driver[net]
        if len(grown) == len(cone) or len(leaves_of(grown)) > CONE_LEAVES:
            break
        cone = grown
    return best


def judge(data, output, cone, leaves, tables):
    count = len(leaves)
    mask = (1 << (1 << count)) - 1
    values = {net: tables.variable(count, index) for index, net in enumerate(leaves)}
    values["1'b0"], values["1'b1"] = 0, mask

    def table(net):
        if net not in values:
            instance, pin = cone[net]
            function, inputs = instance.cell.functions[pin]
            values[net] = function({name: table(instance.pins[name]) for name in inputs}, mask)
        return values[net]

    result = table(data)
    step = 1 << leaves.index(output)
    feedback = values[output]
    low = ~feedback & mask
    same = ~(result ^ feedback) & mask
    hold = same & (same >> step) & low
    if hold == 0:
        return ("no hold", {})
    if hold == low:
        return ("never loads", {})
    cases = bin(hold).count("1")

    # Literals that imply a hold, on nets that do not depend on Q
    literals, valid = [], {}
    for net in [*cone, *leaves]:
        if net in (output, data):
            continue
        pattern = table(net)
        if ((pattern >> step) ^ pattern) & low:
            continue
        for polarity, holding in ((-1, pattern & low), (1, ~pattern & low)):
            if not holding or holding == low:
                continue
            literals.append(((net, polarity), holding))
            if not holding & ~hold:
                valid[((net, polarity),)] = bin(holding).count("1") / cases
    if any(share == 1.0 for share in valid.values()):
        return ("select net", valid)
    for first in range(len(literals)):
        for second in range(first + 1, len(literals)):
            (one, holding_one), (other, holding_other) = literals[first], literals[second]
            both = holding_one & holding_other
            if one[0] != other[0] and both and not both & ~hold:
                valid[tuple(sorted((one, other)))] = bin(both).count("1") / cases
    return ("partial", valid) if valid else ("no literal", {})


def root_of(design, net, polarity):
    for _ in range(64):
        driver, _pin = design.driver.get(net, (None, None))
        if driver is None or driver.name in design.clock_cells:
            break
        sense = driver.cell.is_buffer()
        if not sense:
            break
        net = next(net for pin, net in driver.pins.items() if driver.cell.direction.get(pin) == "input")
        polarity *= sense
    return net, polarity


def assign_units(design):
    for instance in design.instances.values():
        if "/" in instance.name:
            instance.unit = instance.name.split("/")[0]
    changed = True
    while changed:
        changed = False
        for instance in design.instances.values():
            if instance.unit is not None or not instance.cell.functions:
                continue
            votes = Counter()
            for pin, net in instance.pins.items():
                if instance.cell.direction.get(pin) == "input":
                    driver, _ = design.driver.get(net, (None, None))
                    if driver is not None and driver.unit:
                        votes[driver.unit] += 2
                else:
                    votes.update(load.unit for load, _ in design.loads.get(net, []) if load is not None and load.unit)
            if votes:
                instance.unit = votes.most_common(1)[0][0]
                changed = True
    for instance in design.instances.values():
        instance.unit = instance.unit or "(top)"


def destinations(design, flop_group, combinational):
    """Each combinational cell's power split over what its outputs reach: register groups, ports, macros."""
    memo = {}

    def of_load(load, pin):
        if load is None:
            return {"port " + re.sub(r"\[\d+\]$", "", pin): 1.0}
        if load.name in flop_group:
            if pin == "D":
                return {flop_group[load.name]: 1.0}
            return {"scan" if pin.startswith("SC") else "reset" if "RESET" in pin else "clock": 1.0}
        if load.cell.macro:
            return {f"macros {load.unit}": 1.0}
        if load.cell.gate:
            return {f"clock gate enables {load.unit}": 1.0}
        if load.name in combinational:
            return None
        return {"clock" if load.name in design.clock_cells else "other": 1.0}

    for start in combinational:
        if start in memo:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in memo and not done:
                continue
            instance = design.instances[name]
            loads = [(load, pin) for pin, net in instance.pins.items() if instance.cell.direction.get(pin) == "output"
                     for load, pin in design.loads.get(net, [])]
            if not done:
                memo[name] = None
                stack.append((name, True))
                stack += [(load.name, False) for load, pin in loads if load is not None and load.name in combinational and load.name not in memo]
                continue
            share = defaultdict(float)
            for load, pin in loads:
                part = of_load(load, pin)
                if part is None:
                    part = memo.get(load.name) or {"loop": 1.0}
                for key, value in part.items():
                    share[key] += value / len(loads)
            memo[name] = dict(share) if loads else {"unloaded": 1.0}
    return memo


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def fraction_text(value):
    return "-" if value is None else f"{value:.3f}"


def table(rows, header):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def short(names, count=3):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def analyse(run, layout, out, csv_path):
    report = json.loads(existing(run / "report.json").read_text())
    figures = find_figures(report)
    if figures is None:
        raise InputError(f"{run / 'report.json'}: no power_mw figure")
    window = next((match for text in strings_in(report) if (match := re.search(r"activity is counted from (\S+) to (\S+) ns", text))), None)
    power = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    cells = read_cells(liberty_paths(run))
    top, ports, instances = read_netlist(layout / "final.v", cells)
    design = Design(instances, ports, activity)

    placed = def_components(layout / "final.def")
    named = set(design.instances)
    if placed != named:
        raise InputError(f"final.def and final.v differ: {short(placed ^ named)}")
    if set(power) != named:
        raise InputError(f"instances.tsv and final.v differ: {short(set(power) ^ named)}")

    if "clk" not in activity:
        raise InputError(f"{run / 'activity' / 'activity.tcl'}: no activity for the port clk")
    frequency = activity["clk"][0] / 2
    if frequency <= 0:
        raise InputError("the clock clk does not toggle in the workload")

    design.clock_cells, below, direct = clock_tree(design)
    assign_units(design)
    classes = {name: classify(instance, design.clock_cells) for name, instance in design.instances.items()}
    total = {name: row[4] for name, row in power.items()}
    macro_mw = figures.get("macro_power_mw")

    # Totals by class
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in classes.items():
        entry = by_class[kind]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[name][index + 1]
    grand = sum(total.values())

    # Clock power by sink
    clock_share, leaf_share, gated = defaultdict(float), defaultdict(float), set()
    for name in design.clock_cells:
        sinks = below.get(name, [])
        if not sinks:
            continue
        for sink in sinks:
            clock_share[sink.name] += total[name] / len(sinks)
            if design.instances[name].cell.gate:
                gated.add(sink.name)
        registers, children = direct[name]
        if registers:
            for sink in registers:
                leaf_share[sink.name] += total[name] / (len(registers) + len(children))
    orphan_clock = sum(total[name] for name in design.clock_cells if not below.get(name))

    # Load conditions, one per register where its bits agree
    flops = [instance for instance in design.instances.values() if classes[instance.name] == "registers"]
    tables = TruthTables()
    found = {}
    for flop in flops:
        method, candidates = load_condition(design, flop, tables)
        rooted = {}
        for literals, share in candidates.items():
            key = tuple(sorted({root_of(design, net, polarity) for net, polarity in literals}))
            rooted[key] = max(share, rooted.get(key, 0.0))
        found[flop.name] = (method, rooted)
    votes = defaultdict(Counter)
    for flop in flops:
        for key, share in found[flop.name][1].items():
            votes[register_name(flop.name)][key] += 1 + share
    condition, keys = {}, {}
    for flop in flops:
        method, rooted = found[flop.name]
        if not rooted:
            condition[flop.name] = {"no feedback": "every cycle, no feedback", "no hold": "every cycle, no hold",
                                    "never loads": "never loads", "no literal": "Q toggles"}[method]
            continue
        key = max(rooted, key=lambda key: (votes[register_name(flop.name)][key], -len(key), rooted[key]))
        keys[flop.name] = key
        kind = "select net" if len(key) == 1 else "two nets"
        condition[flop.name] = kind if rooted[key] == 1.0 else f"{kind}, rest data"

    def load_fraction(flop):
        kind = condition[flop.name]
        if kind.startswith("every cycle"):
            return 1.0
        if kind == "never loads":
            return 0.0
        if flop.name in keys:
            holding = 1.0
            for net, polarity in keys[flop.name]:
                rates = design.net_activity(net)
                if rates is None:
                    return None
                holding *= 1 - rates[1] if polarity > 0 else rates[1]
            return 1 - holding
        return None

    # Register groups: registers joined by shared load conditions
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for flop in flops:
        find(("register", register_name(flop.name)))
        if flop.name in keys:
            parent[find(("register", register_name(flop.name)))] = find(("condition", keys[flop.name]))
    members = defaultdict(list)
    for flop in flops:
        members[find(("register", register_name(flop.name)))].append(flop)

    gate_powers = sorted(total[name] for name, instance in design.instances.items() if instance.cell.name == "sg13g2_slgcp_1")
    if not gate_powers:
        raise InputError("the layout has no sg13g2_slgcp_1 to price a clock gate with")
    gate_cost = gate_powers[len(gate_powers) // 2]

    groups, flop_group = [], {}
    for key, group in members.items():
        registers = sorted({register_name(flop.name) for flop in group})
        units = Counter(flop.unit for flop in group)
        unit = units.most_common(1)[0][0]
        if len(units) == 1 and len(registers) > 1:
            label = f"{unit}: " + short([name.split("/", 1)[-1] for name in registers], 4)
        else:
            patterns = sorted({re.sub(r"\[\d+\]", "[*]", name.split("/")[0]) + "/" + name.split("/", 1)[-1] if "/" in name else name
                               for name in registers})
            label = short(patterns, 3) + (f" ({len(registers)} registers)" if len(registers) > len(patterns) else "")
        record = {"name": label, "unit": unit, "flops": group, "registers": registers}
        groups.append(record)
        for flop in group:
            flop_group[flop.name] = len(groups) - 1

    # Clock-pin energy of each flop cell, fitted to the timer's own figures: internal power against clock, D and Q rates
    energy = {}
    for name in {flop.cell.name for flop in flops}:
        chosen = [flop for flop in flops if flop.cell.name == name]
        rates = [[(design.net_activity(flop.pins.get(pin, "")) or (0.0, 0.0))[0] for pin in ("CLK", "D", "Q")] for flop in chosen]
        fit, *_ = numpy.linalg.lstsq(numpy.array(rates), numpy.array([power[flop.name][1] for flop in chosen]), rcond=None)
        energy[name] = fit[0]

    missing_activity = 0
    for record in groups:
        fractions, toggles, clock_pin, saving, methods, runs = [], [], 0.0, 0.0, Counter(), []
        for flop in record["flops"]:
            clock_rates = design.net_activity(flop.pins.get("CLK", ""))
            q_rates = design.net_activity(flop.pins.get("Q", ""))
            fraction = load_fraction(flop)
            if clock_rates is None or q_rates is None:
                missing_activity += 1
            run_fraction = (clock_rates[0] / 2 / frequency) if clock_rates else 1.0
            runs.append(run_fraction)
            toggles.append(q_rates[0] / frequency if q_rates else 0.0)
            method = condition[flop.name]
            if fraction is None:
                method, fraction = "Q toggles", toggles[-1]
            methods[method] += 1
            fraction = min(1.0, max(0.0, fraction))
            fractions.append(fraction)
            pin_power = min(power[flop.name][1], energy[flop.cell.name] * (clock_rates[0] if clock_rates else 2 * frequency))
            clock_pin += pin_power
            if run_fraction > 0:
                saving += (pin_power + leaf_share[flop.name]) * max(0.0, 1 - min(fraction, run_fraction) / run_fraction)
        count = len(record["flops"])
        conditions = {keys[flop.name] for flop in record["flops"] if flop.name in keys}
        record.update({
            "conditions": len(conditions),
            "method": ", ".join(f"{name} ({number})" for name, number in methods.most_common()),
            "load": sum(fractions) / count,
            "run": sum(runs) / count,
            "toggle_max": max(toggles),
            "toggle_mean": sum(toggles) / count,
            "register_w": sum(total[flop.name] for flop in record["flops"]),
            "clock_w": sum(clock_share[flop.name] for flop in record["flops"]),
            "clock_pin_w": clock_pin,
            "leaf_w": sum(leaf_share[flop.name] for flop in record["flops"]),
            "gated": sum(flop.name in gated for flop in record["flops"]),
            "saving_w": saving - gate_cost if saving > 0 else 0.0,
        })

    # Combinational power by destination
    combinational = {name for name, kind in classes.items() if kind == "combinational"}
    spread = destinations(design, {name: index for name, index in flop_group.items()}, combinational)
    feeding = defaultdict(float)
    by_pair = defaultdict(float)
    for name in combinational:
        unit = design.instances[name].unit
        for destination, share in spread[name].items():
            feeding[destination] += total[name] * share
            by_pair[(unit, destination)] += total[name] * share

    # Consumers of each group: what its outputs reach
    consumers = defaultdict(set)
    for index, record in enumerate(groups):
        for flop in record["flops"]:
            net = flop.pins.get("Q")
            for load, pin in design.loads.get(net, []):
                if load is None:
                    consumers[index].add(f"port {pin}")
                elif load.name in combinational:
                    consumers[index].update(key for key in spread[load.name] if not isinstance(key, str) or not key.startswith(("scan", "reset")))
                elif load.name in flop_group and pin == "D":
                    consumers[index].add(flop_group[load.name])
                elif load.cell.macro:
                    consumers[index].add("macro")

    def use_of(index):
        record = groups[index]
        if record["load"] < 0.999:
            return record["load"]
        loads = [groups[key]["load"] if isinstance(key, int) else 1.0 for key in consumers[index] if key != index]
        return max(loads) if loads else 1.0

    for index, record in enumerate(groups):
        record["use"] = use_of(index)
        record["feeding_w"] = feeding.get(index, 0.0)

    def describe(destination):
        return groups[destination]["name"] if isinstance(destination, int) else destination

    comb_groups = []
    for (unit, destination), watts in by_pair.items():
        use = use_of(destination) if isinstance(destination, int) else 1.0
        comb_groups.append({"unit": unit, "feeds": describe(destination), "destination": destination, "watts": watts, "use": use,
                            "saving_w": watts * (1 - use)})
    comb_groups.sort(key=lambda entry: (-round(entry["watts"] * 1e9), entry["unit"], entry["feeds"], entry["use"], str(entry["destination"])))

    named_groups = []
    for title, unit_pattern, feed_pattern in NAMED:
        chosen = [entry for entry in comb_groups if re.search(unit_pattern, entry["unit"])
                  and any(re.search(feed_pattern, register) for register in
                          (groups[entry["destination"]]["registers"] if isinstance(entry["destination"], int) else [entry["feeds"]]))]
        watts = sum(entry["watts"] for entry in chosen)
        saving = sum(entry["saving_w"] for entry in chosen)
        named_groups.append((title, len(chosen), watts, 1 - saving / watts if watts else 1.0, saving, short({entry["feeds"] for entry in chosen}, 2)))

    # Report
    register_total = by_class["registers"][4]
    clock_total = by_class["clock tree"][4]
    combinational_total = by_class["combinational"][4]
    write = out.write
    write(f".. Generated by scripts/power_groups.py from {run} and {layout}.\n\n")
    write("Totals by class\n---------------\n\n")
    rows = [[kind, values[0], milliwatts(values[1]), milliwatts(values[2]), milliwatts(values[3]), milliwatts(values[4]), percent(values[4], grand)]
            for kind, values in sorted(by_class.items(), key=lambda item: -item[1][4])]
    rows.append(["sum", sum(values[0] for values in by_class.values()), milliwatts(sum(v[1] for v in by_class.values())),
                 milliwatts(sum(v[2] for v in by_class.values())), milliwatts(sum(v[3] for v in by_class.values())), milliwatts(grand), "100.0"])
    write(table(rows, ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"]))
    write(f"\nThe sum of instances.tsv is {grand * 1e3:.3f} mW, and report.json gives power_mw = {figures['power_mw']:.3f} mW"
          + (f" (macro_power_mw = {macro_mw:.3f})" if macro_mw is not None else "") + ".\n")
    if window:
        write(f"Activity was counted from {window[1]} to {window[2]} ns, and clk ran at {frequency / 1e6:.2f} MHz in it.\n")
    write(f"Clock cells with no register below them draw {orphan_clock * 1e3:.3f} mW, which is left unattributed.\n\n")

    write("Units\n-----\n\n")
    unit_rows = defaultdict(lambda: defaultdict(float))
    for name, kind in classes.items():
        if kind != "clock tree":
            unit_rows[design.instances[name].unit][kind] += total[name]
    for name, watts in clock_share.items():
        unit_rows[design.instances[name].unit]["clock tree"] += watts
    unit_rows["(unattributed clock)"]["clock tree"] += orphan_clock
    kinds = ["registers", "clock tree", "combinational", "SRAM macros", "fill, tie, decap"]
    rows = []
    for unit, parts in sorted(unit_rows.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit, *(milliwatts(parts.get(kind, 0.0)) for kind in kinds), milliwatts(sum(parts.values())), percent(sum(parts.values()), grand)])
    write(table(rows, ["unit", "registers", "clock tree", "combinational", "SRAM", "fill/tie", "total mW", "%"]))

    groups.sort(key=lambda record: (-round(record["saving_w"] * 1e9), record["name"]))
    write("\nRegister groups by gating saving\n--------------------------------\n\n")
    rows = []
    for record in groups[:TOP_GROUPS]:
        rows.append([record["name"], len(record["flops"]), fraction_text(record["load"]), fraction_text(record["run"]),
                     f"{record['toggle_max']:.3f}/{record['toggle_mean']:.3f}",
                     milliwatts(record["register_w"]), percent(record["register_w"], register_total),
                     milliwatts(record["clock_w"]), percent(record["clock_w"], clock_total),
                     milliwatts(record["saving_w"]), record["method"]])
    write(table(rows, ["group", "flops", "load", "clock runs", "Q new max/mean", "reg mW", "reg %", "clock mW", "clock %", "saving mW", "load fraction from"]))
    top_saving = sum(record["saving_w"] for record in groups[:TOP_GROUPS])
    all_saving = sum(record["saving_w"] for record in groups)
    need = figures["power_mw"] - TARGET_MW
    write(f"\nThe top {TOP_GROUPS} groups would save {top_saving * 1e3:.3f} mW and all {len(groups)} groups {all_saving * 1e3:.3f} mW, "
          f"against the {need:.2f} mW needed to reach {TARGET_MW} mW. One gate is priced at {gate_cost * 1e6:.2f} uW, "
          f"the median sg13g2_slgcp_1 of the layout.\n\n")

    write("Register groups by power\n------------------------\n\n")
    rows = []
    for record in sorted(groups, key=lambda record: -(record["register_w"] + record["clock_w"]))[:TOP_GROUPS]:
        rows.append([record["name"], len(record["flops"]), fraction_text(record["load"]), fraction_text(record["use"]),
                     milliwatts(record["register_w"]), milliwatts(record["clock_w"]), milliwatts(record["feeding_w"]),
                     milliwatts(record["saving_w"]), record["gated"]])
    write(table(rows, ["group", "flops", "load", "used", "reg mW", "clock mW", "logic in mW", "saving mW", "gated flops"]))

    write("\nCombinational groups\n--------------------\n\n")
    rows = [[title, count, milliwatts(watts), percent(watts, combinational_total), fraction_text(use), milliwatts(saving), feeds]
            for title, count, watts, use, saving, feeds in named_groups]
    write(table(rows, ["group", "parts", "mW", "% of logic", "used", "isolation mW", "feeds, for example"]))
    write("\n")
    rows = [[entry["unit"], entry["feeds"], milliwatts(entry["watts"]), percent(entry["watts"], combinational_total), fraction_text(entry["use"]),
             milliwatts(entry["saving_w"])] for entry in comb_groups[:TOP_GROUPS]]
    write(table(rows, ["unit", "feeds", "mW", "% of logic", "used", "isolation mW"]))

    methods = Counter(condition.values())
    write("\nLoad conditions found\n---------------------\n\n")
    write(table([[method, number] for method, number in methods.most_common()], ["method", "flops"]))
    enabled_names = sum("$_DFFE" in name or "$_SDFFE" in name for name in condition)
    unmatched = sum(("$_DFFE" in name or "$_SDFFE" in name) and entry.startswith("every cycle") for name, entry in condition.items())
    clock_pin_total = sum(record["clock_pin_w"] for record in groups)
    write(f"\nSynthesis named {enabled_names} flops as having an enable, and {unmatched} of those showed no hold in their D cone. "
          f"{missing_activity} flops lacked the activity of a clock, Q or select net. The clock pins of all flops draw "
          f"{clock_pin_total * 1e3:.3f} mW of the {register_total * 1e3:.3f} mW of register power, by the fitted energies below.\n\n")
    rows = [[name, f"{energy[name] * 1e15:.2f}", f"{cells[name].clock_energy_pj * 1e3:.2f}"] for name in sorted(energy)]
    write(table(rows, ["cell", "fitted fJ per clock edge", "Liberty fJ per cycle, mean of states"]))

    with open(csv_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["kind", "group", "unit", "flops", "registers", "conditions", "load_fraction", "clock_run_fraction", "use_fraction",
                         "q_new_max", "q_new_mean", "register_mw", "register_share_pct", "clock_mw", "clock_share_pct", "clock_pin_mw",
                         "leaf_buffer_mw", "feeding_logic_mw", "gated_flops", "saving_mw", "method"])
        for record in groups:
            writer.writerow(["register", record["name"], record["unit"], len(record["flops"]), " ".join(record["registers"]), record["conditions"],
                             f"{record['load']:.4f}", f"{record['run']:.4f}", f"{record['use']:.4f}", f"{record['toggle_max']:.4f}",
                             f"{record['toggle_mean']:.4f}", f"{record['register_w'] * 1e3:.4f}", percent(record["register_w"], register_total),
                             f"{record['clock_w'] * 1e3:.4f}", percent(record["clock_w"], clock_total), f"{record['clock_pin_w'] * 1e3:.4f}",
                             f"{record['leaf_w'] * 1e3:.4f}", f"{record['feeding_w'] * 1e3:.4f}", record["gated"],
                             f"{record['saving_w'] * 1e3:.4f}", record["method"]])
        for entry in comb_groups:
            writer.writerow(["combinational", entry["feeds"], entry["unit"], "", "", "", "", "", f"{entry['use']:.4f}", "", "",
                             "", "", "", "", "", "", f"{entry['watts'] * 1e3:.4f}", "", f"{entry['saving_w'] * 1e3:.4f}", "isolation"])
        for title, count, watts, use, saving, feeds in named_groups:
            writer.writerow(["named", title, "", "", "", "", "", "", f"{use:.4f}", "", "", "", "", "", "", "", "", f"{watts * 1e3:.4f}", "",
                             f"{saving * 1e3:.4f}", "isolation"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder with power/ and activity/")
    parser.add_argument("layout", type=Path, help="folder with final.v and final.def")
    parser.add_argument("--csv", type=Path, help="also write every group's figures to this CSV file")
    arguments = parser.parse_args()
    try:
        analyse(arguments.run, arguments.layout, sys.stdout, arguments.csv or Path("/dev/null"))
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
