#!/usr/bin/env python3
"""Copy of a netlist with every candidate fault site behind a run-time fault number.

Each site gets a multiplexer on the pin: an input pin takes the fault value in place of its net,
and an output pin drives its net through the multiplexer, so every load sees the fault. The
simulation selects one fault with +fault=ID, where ID is 2 x site + value as in the fault list.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from plant_fault import skip_name, split_items  # noqa: E402

GENERATOR = "atpg/bist/instrument.py"

# Macro pins that a site reaches, in the order a mixed site is named
GROUPS = (
    ("bist-mask", {"A_BIST_BM"}),
    ("bist-data-address", {"A_BIST_DIN", "A_BIST_ADDR"}),
    ("write-data", {"A_DIN"}),
    ("write-mask", {"A_BM"}),
)

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(")


class InstrumentError(Exception):
    pass


# Netlist

def closing(text, position):
    """Index of the bracket that closes the one at position, stepping over escaped names."""
    depth = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            position = skip_name(text, position)
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise InstrumentError("unbalanced brackets in the netlist")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """A net name as Verilog source, escaped where it needs to be."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as source:
                self.text = source.read()
        except OSError as error:
            raise InstrumentError(f"{path} can't be read ({error.strerror})")
        header = re.search(r"^\s*module\s+(\w+)\s*\(", self.text, re.M)
        if not header:
            raise InstrumentError(f"{path} holds no module")
        self.module = header.group(1)
        self.body_start = self.text.index(";", closing(self.text, header.end() - 1)) + 1
        self.end = self.text.find("endmodule", self.body_start)
        if self.end < 0 or re.search(r"^\s*module\s", self.text[self.end:], re.M):
            raise InstrumentError(f"{path} must hold exactly one module")
        self.instances = {}
        for match in INSTANCE.finditer(self.text, self.body_start, self.end):
            cell, name = match.group(1), plain(match.group(2))
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if name in self.instances:
                raise InstrumentError(f"instance {name} is in the netlist twice")
            self.instances[name] = (cell, match.end() - 1)

    def connections(self, name):
        """Pin of the instance to (start, end, text) of its connection."""
        _, bracket = self.instances[name]
        end = closing(self.text, bracket)
        pins = {}
        position = bracket + 1
        while position < end:
            char = self.text[position]
            if char == "\\":
                position = skip_name(self.text, position)
                continue
            if char == ".":
                match = CONNECTION.match(self.text, position)
                if match:
                    inner = match.end() - 1
                    finish = closing(self.text, inner)
                    pins[match.group(1)] = (inner + 1, finish, self.text[inner + 1:finish])
                    position = finish + 1
                    continue
            position += 1
        return pins


# Cell models

def read_models(paths):
    """Pin directions of every cell model, and which cells hold state."""
    cells = {}
    for path in paths:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise InstrumentError(f"{path} can't be read ({error.strerror})")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(.*?\))\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+|logic\s+)?"
                                           r"(\[[^\]]*\]\s*)?([^;()]*?)\s*(?=[;)]|\b(?:input|output|inout)\b)",
                                           ports + ";" + body):
                direction, bus, names = declaration.groups()
                for pin in names.split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"[A-Za-z_]\w*", pin):
                        pins[pin] = (direction, bus is not None)
            state = re.search(r"\bnotifier\b|\balways\b", body) is not None
            cells[name] = (pins, state)
    return cells


# Candidates

def read_candidates(path, classes):
    """Faults of the chosen classes: fault id, class, instance, cell, pin, net and unit."""
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except OSError as error:
        raise InstrumentError(f"{path} can't be read ({error.strerror})")
    faults = []
    seen = set()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*?)\s*", line)
        if not match:
            raise InstrumentError(f"{path} line {number}: unreadable line: {line[:120]}")
        fault, code, instance, cell, pin, net, unit = match.groups()
        if int(fault) in seen:
            raise InstrumentError(f"{path} line {number}: fault {fault} is listed twice")
        seen.add(int(fault))
        if code in classes:
            faults.append((int(fault), code, plain(instance), cell, pin, plain(net), unit))
    return faults


def check_site(netlist, models, fault):
    number, _, instance, cell, pin, net, _ = fault
    where = f"fault {number} ({instance} {pin})"
    if instance not in netlist.instances:
        raise InstrumentError(f"{where}: the netlist has no instance {instance}")
    found_cell, _ = netlist.instances[instance]
    if found_cell != cell:
        raise InstrumentError(f"{where}: {instance} is a {found_cell}, the fault list says {cell}")
    if cell not in models:
        raise InstrumentError(f"{where}: no cell model of {cell}")
    pins, _ = models[cell]
    if pin not in pins:
        raise InstrumentError(f"{where}: {cell} has no pin {pin}")
    direction, bus = pins[pin]
    if bus or direction == "inout":
        raise InstrumentError(f"{where}: pin {pin} of {cell} is a bus or an inout, which the simulation can't force")
    connections = netlist.connections(instance)
    connected = pin in connections and connections[pin][2].strip()
    # An open output still gets its fault, which then has no load to reach.
    if net == "-" and direction == "output" and not connected:
        return "open"
    if not connected:
        raise InstrumentError(f"{where}: pin {pin} of {instance} is not connected in the netlist")
    found_net = plain(connections[pin][2])
    if found_net != net:
        raise InstrumentError(f"{where}: pin {pin} of {instance} is on net {found_net}, the fault list says {net}")
    return direction


# Macro pins that each net reaches through combinational cells

def reach_table(netlist, models):
    drivers = {}
    loads = collections.defaultdict(list)
    macro_pins = collections.defaultdict(set)
    for name, (cell, _) in netlist.instances.items():
        if cell not in models:
            # A macro: every bit of its input buses is an end point.
            for pin, (_, _, text) in netlist.connections(name).items():
                text = text.strip()
                items = split_items(text[1:-1]) if text.startswith("{") else [text]
                for item in items:
                    if item.strip():
                        macro_pins[plain(item)].add(pin)
            continue
        pins, state = models[cell]
        connections = netlist.connections(name)
        outputs = [plain(connections[pin][2]) for pin, (direction, _) in pins.items()
                   if direction == "output" and pin in connections and connections[pin][2].strip()]
        for pin, (direction, _) in pins.items():
            if pin not in connections or not connections[pin][2].strip():
                continue
            net = plain(connections[pin][2])
            if direction == "output":
                drivers[net] = name
            elif not state:
                loads[net].append(outputs)
    return loads, macro_pins


def group_of(start_nets, loads, macro_pins):
    reached = set()
    seen = set(start_nets)
    work = list(start_nets)
    while work:
        net = work.pop()
        reached |= macro_pins.get(net, set())
        for outputs in loads.get(net, ()):
            for output in outputs:
                if output not in seen:
                    seen.add(output)
                    work.append(output)
    if not reached:
        return "-"
    for label, pins in GROUPS:
        if reached <= pins:
            return label
    return "controls"


# Output

def instrumented_text(netlist, sites, directions, batch):
    """The netlist with the sites of one batch behind the fault number."""
    edits = []
    declarations = []
    assigns = []
    watched = []
    for key in batch:
        instance, pin = key
        number = sites[key]
        if directions[key] == "open":
            wire = f"bist_fault_out_{number}"
            connections = netlist.connections(instance)
            if pin in connections:
                start, finish, _ = connections[pin]
                edits.append((start, finish, wire))
            else:
                end = closing(netlist.text, netlist.instances[instance][1])
                edits.append((end, end, f", .{pin}({wire})"))
            declarations.append(f" wire {wire};")
            declarations.append(f" wire bist_open_{number} = bist_site == {number} ? bist_value : {wire};")
            watched.append(wire)
            continue
        start, finish, text = netlist.connections(instance)[pin]
        net = reference(plain(text))
        if directions[key] == "input":
            wire = f"bist_fault_in_{number}"
            assigns.append(f" assign {wire} = bist_site == {number} ? bist_value : {net};")
        else:
            wire = f"bist_fault_out_{number}"
            assigns.append(f" assign {net} = bist_site == {number} ? bist_value : {wire};")
        declarations.append(f" wire {wire};")
        watched.append(net)
        edits.append((start, finish, wire))

    count = len(batch)
    control = [
        "",
        " // Fault selection of the memory-BIST fault simulation: +fault=ID, none by default",
        " integer bist_fault;",
        " integer bist_site;",
        " reg bist_value;",
        " initial begin",
        "  if (!$value$plusargs(\"fault=%d\", bist_fault))",
        "   bist_fault = -1;",
        "  bist_site = bist_fault < 0 ? -1 : bist_fault / 2;",
        "  bist_value = bist_fault % 2;",
        " end",
        "",
        *declarations,
        "",
    ]
    monitor = [
        "",
        " // Values that each site took, printed with +monitor. They are sampled 1 ns after each edge of",
        " // clk, a time at which the tester's bench changes nothing, so the samples are free of races.",
        f" reg [{count - 1}:0] bist_seen_one;",
        f" reg [{count - 1}:0] bist_seen_zero;",
        " reg bist_monitor;",
        f" wire [{count - 1}:0] bist_sites = {{{', '.join(reversed(watched))}}};",
        " initial begin",
        "  bist_monitor = $test$plusargs(\"monitor\");",
        "  bist_seen_one = '0;",
        "  bist_seen_zero = '0;",
        " end",
        " always @(clk)",
        "  if (bist_monitor) begin",
        "   #1.0;",
        "   bist_seen_one = bist_seen_one | bist_sites;",
        "   bist_seen_zero = bist_seen_zero | ~bist_sites;",
        "  end",
        " final",
        "  if (bist_monitor) begin",
        "   $display(\"SEEN ONE %h\", bist_seen_one);",
        "   $display(\"SEEN ZERO %h\", bist_seen_zero);",
        "  end",
        "",
    ]
    pieces = [netlist.text[:netlist.body_start], "\n".join(control) + "\n"]
    position = netlist.body_start
    for start, finish, wire in sorted(edits):
        pieces += [netlist.text[position:start], wire]
        position = finish
    pieces += [netlist.text[position:netlist.end], "\n".join(assigns + monitor) + "\n", netlist.text[netlist.end:]]
    return f"// generated by {GENERATOR}: {count} fault sites instrumented\n" + "".join(pieces)


def instrument(netlist, models, faults, out_dir, batch_sites, with_groups):
    sites = {}
    directions = {}
    for fault in faults:
        direction = check_site(netlist, models, fault)
        key = (fault[2], fault[4])
        if key in sites and sites[key] != fault[0] // 2:
            raise InstrumentError(f"fault {fault[0]}: site {fault[2]} {fault[4]} has two site numbers, "
                                  f"{sites[key]} and {fault[0] // 2}")
        sites[key] = fault[0] // 2
        directions[key] = direction

    # Each batch is a model of its own, since the simulation slows with the number of sites in it.
    order = sorted(sites, key=lambda key: sites[key])
    count = -(-len(order) // batch_sites)
    batches = [order[len(order) * number // count:len(order) * (number + 1) // count] for number in range(count)]
    place = {}
    for number, batch in enumerate(batches):
        for position, key in enumerate(batch):
            place[key] = (number, position)
        with open(os.path.join(out_dir, f"batch_{number:03d}.v"), "w") as output:
            output.write(instrumented_text(netlist, sites, directions, batch))

    loads = macro_pins = None
    if with_groups:
        loads, macro_pins = reach_table(netlist, models)
    with open(os.path.join(out_dir, "sites.txt"), "w") as table:
        table.write(f"# generated by {GENERATOR}: fault class batch position direction group instance pin unit\n")
        for fault in faults:
            number, code, instance, cell, pin, net, unit = fault
            key = (instance, pin)
            group = "-"
            if with_groups:
                if directions[key] == "open":
                    start_nets = []
                elif directions[key] == "output":
                    start_nets = [net]
                elif models[cell][1]:
                    start_nets = []
                else:
                    pins = models[cell][0]
                    connections = netlist.connections(instance)
                    start_nets = [plain(connections[other][2]) for other, (direction, _) in pins.items()
                                  if direction == "output" and other in connections]
                group = group_of(start_nets, loads, macro_pins)
            batch, position = place[key]
            table.write(f"{number} {code} {batch} {position} {directions[key]} {group} {instance} {pin} {unit}\n")
    return len(order), len(batches)


def main():
    parser = argparse.ArgumentParser(description="Instrument a netlist for the memory-BIST fault simulation.")
    parser.add_argument("netlist")
    parser.add_argument("candidates", help="fault list: fault class instance cell pin net unit")
    parser.add_argument("out_dir", help="folder of the instrumented netlists and their table")
    parser.add_argument("--classes", required=True, help="comma-separated classes to take from the fault list")
    parser.add_argument("--model", action="append", required=True, help="Verilog cell models (repeatable)")
    parser.add_argument("--batch-sites", type=int, default=500, help="most sites in one netlist")
    parser.add_argument("--no-groups", action="store_true", help="skip the macro pins each site reaches")
    options = parser.parse_args()

    try:
        classes = {code for code in options.classes.split(",") if code}
        if not classes:
            raise InstrumentError("no class chosen")
        if options.batch_sites < 1:
            raise InstrumentError("--batch-sites must be at least 1")
        models = read_models(options.model)
        faults = read_candidates(options.candidates, classes)
        if not faults:
            raise InstrumentError(f"{options.candidates} holds no fault of the classes {' '.join(sorted(classes))}")
        netlist = Netlist(options.netlist)
        os.makedirs(options.out_dir, exist_ok=True)
        for stale in os.listdir(options.out_dir):
            if re.fullmatch(r"batch_\d+\.v|sites\.txt", stale):
                os.remove(os.path.join(options.out_dir, stale))
        count, batches = instrument(netlist, models, faults, options.out_dir, options.batch_sites,
                                    not options.no_groups)
    except InstrumentError as error:
        print(f"BIST INSTRUMENT FAIL: {error}")
        return 1
    print(f"{len(faults)} faults on {count} sites of {netlist.module} in {batches} netlists in {options.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
