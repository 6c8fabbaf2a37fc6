"""Tables of the metal-only ECO plan, from the final netlist and DEF of release 1.0.

python3 scripts/eco_plan.py NETLIST DEF ECO_SCRIPT --lib LIBERTY ... --lef LEF ... [--inverted REGISTER ...]
    [--reference FLAT_NETLIST]

The edits are the rows of ECO_EDITS in the ECO script. The tables give, in RST:
- the decoded value of each edited net whose logic reaches back to access_addr alone,
- each edit with its cell, the old and the new net and the distance from the cell to the net's
  other pins,
- the half-perimeter of every net that is routed again, before and after,
- the registers whose next state differs between release 1.0 and the edited netlist, found by
  simulating every cell of the netlist with 4,096 random states of all registers, ports and macro
  outputs (at several densities of ones), with scan_en and test_mode low. A register named with --inverted holds the inverse of
  its old value after the ECO, so its output is compared inverted.
- with --reference, the registers whose next state differs between the edited netlist and a flat
  netlist of the patched RTL's synthesis, from the same random states. Registers pair by name
  without synthesis's suffix, macro outputs by instance and pin, ports by name.
The simulation is a plan check, not a proof: equivalence is proved by sign-off on the ECO layout.
Any netlist line, cell or pin that can't be read stops the script with an error.
"""
import argparse
import random
import re
import sys

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
HELD_LOW = ("scan_en", "test_mode")


def fail(message):
    sys.exit(f"eco_plan: {message}")


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = balanced(text, match.end())
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = balanced(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            direction = re.search(r'direction\s*:\s*"?(\w+)', balanced(body, bus.end()))
            pins.setdefault(bus.group(1), (direction.group(1) if direction else None, None))
        sequential = re.search(r'\b(ff|latch)\s*\(', body) is not None
        cells[match.group(1)] = (pins, sequential)
    if not cells:
        fail(f"no cell in {path}")
    return cells


def balanced(text, start):
    depth, index = 1, start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    expression = re.sub(r"\(([^()]*)\)'", r"(~(\1))", expression)
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    return compile(expression, function, "eval")


def read_netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    inputs = set()
    for declaration in re.finditer(r"\binput\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
        names = [name.strip() for name in declaration.group(2).split(",")]
        if declaration.group(1):
            high, low = map(int, re.findall(r"\d+", declaration.group(1)))
            for name in names:
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            inputs.update(names)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)", connections):
            net = pin.group(2)
            if net and net.startswith("{"):
                nets = [item.strip().lstrip("\\") for item in net[1:-1].split(",")]
                for bit, item in enumerate(reversed(nets)):
                    pins[f"{pin.group(1)}[{bit}]"] = item
            else:
                pins[pin.group(1)] = net.strip().lstrip("\\") if net else None
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instance in {path}")
    return inputs, instances


def read_edits(path):
    text = open(path).read()
    block = re.search(r"set ECO_EDITS \{(.*?)\n\}", text, re.S)
    if not block:
        fail(f"no ECO_EDITS in {path}")
    edits = []
    for line in block.group(1).splitlines():
        line = line.strip()
        if line.startswith("{") and line.endswith("}"):
            fields = line[1:-1].split()
            if len(fields) != 3:
                fail(f"edit row not understood: {line}")
            edits.append(tuple(fields))
        elif line:
            fail(f"edit row not understood: {line}")
    return edits


def read_placement(def_path, lef_paths):
    sizes = {}
    lef = "".join(open(path).read() for path in lef_paths)
    for macro in re.finditer(r"\nMACRO (\w+)(.*?)\nEND \1", lef, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
        if size:
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    units = 1000.0
    places = {}
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                places[match.group(1).replace("\\", "")] = (x + width / 2, y + height / 2)
    if not places:
        fail(f"no placed component in {def_path}")
    return places


class Netlist:
    def __init__(self, inputs, instances, cells):
        self.inputs = inputs
        self.instances = instances
        self.cells = cells
        self.rebuild()

    def rebuild(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in self.cells:
                fail(f"cell {cell} of {name} is in no Liberty file")
            directions = self.cells[cell][0]
            for pin, net in pins.items():
                if net is None:
                    continue
                base_pin = pin if pin in directions else re.sub(r"\[\d+\]$", "", pin)
                if base_pin not in directions:
                    fail(f"pin {pin} is not on {cell}")
                is_output = directions[base_pin][0] == "output"
                if is_output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        return sorted(name for name, (cell, _) in self.instances.items()
                      if cell in self.cells and self.cells[cell][1])


def simulate(netlist, sources):
    """Values of every net, from random source values keyed by net name."""
    values = dict(sources)
    compiled = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                fail(f"net {current} has no driver and is no source")
            name, pin = driver
            cell, pins = netlist.instances[name]
            directions, sequential = netlist.cells[cell]
            if cell.startswith("sg13g2_tielo"):
                values[current] = 0
                stack.pop()
                continue
            if cell.startswith("sg13g2_tiehi"):
                values[current] = MASK
                stack.pop()
                continue
            if sequential:
                fail(f"register output {current} is not among the sources")
            pending = [pins[input_pin] for input_pin, (direction, _) in directions.items()
                       if direction == "input" and pins.get(input_pin) not in values]
            if pending:
                for input_net in pending:
                    if input_net is None:
                        fail(f"input of {name} is open")
                    stack.append(input_net)
                continue
            function = directions[pin][1]
            if function is None:
                fail(f"{cell}/{pin} has no function")
            if function not in compiled:
                compiled[function] = python_function(function)
            environment = {input_pin: values[pins[input_pin]] for input_pin, (direction, _) in directions.items()
                           if direction == "input"}
            values[current] = eval(compiled[function], {}, environment) & MASK
            stack.pop()
        return values[net]

    return value


def next_states(netlist, sources, registers):
    value = simulate(netlist, sources)
    states = {}
    for register in registers:
        cell, pins = netlist.instances[register]
        states[register] = value(pins["D"])
    return states, value


def random_word(rng):
    """PATTERNS random bits, in blocks of different densities of ones.

    A decoder such as access_addr == 0 is rarely high at a density of one half, so a share of the
    states is drawn at 1/32, 1/8, 7/8 and 31/32 as well.
    """
    block = PATTERNS // 8
    word = 0
    for index, (operator, terms) in enumerate([("and", 1), ("and", 1), ("and", 1), ("and", 3), ("or", 3),
                                               ("and", 5), ("or", 5), ("and", 2)]):
        bits = rng.getrandbits(block)
        for _ in range(terms - 1):
            bits = bits & rng.getrandbits(block) if operator == "and" else bits | rng.getrandbits(block)
        word |= bits << (index * block)
    return word


def random_sources(netlist, rng):
    sources = {}
    for name, (cell, pins) in netlist.instances.items():
        directions, sequential = netlist.cells[cell]
        if sequential or any(direction == "output" and function is None
                             for direction, function in directions.values()):
            for pin, net in pins.items():
                if net is not None and netlist.driver.get(net) == (name, pin):
                    sources[net] = random_word(rng)
    for port in netlist.inputs:
        sources[port] = 0 if port in HELD_LOW else random_word(rng)
    return sources


def base_name(register):
    return re.sub(r"\$_.*$", "", register)


def shared_sources(netlist, rng_values):
    """Source values of a netlist from values keyed by register, macro pin and port names."""
    sources = {}
    for name, (cell, pins) in netlist.instances.items():
        directions, sequential = netlist.cells[cell]
        if sequential:
            key = ("register", base_name(name))
        elif any(direction == "output" and function is None for direction, function in directions.values()):
            key = ("macro", name)
        else:
            continue
        for pin, net in pins.items():
            if net is not None and netlist.driver.get(net) == (name, pin):
                sources[net] = rng_values(key + (pin,))
    for port in netlist.inputs:
        sources[port] = 0 if port in HELD_LOW else rng_values(("port", port))
    return sources


def compare_reference(edited, reference_path, cells):
    inputs, instances = read_netlist(reference_path)
    reference = Netlist(inputs, instances, cells)
    rng = random.Random(2)
    drawn = {}

    def values(key):
        if key not in drawn:
            drawn[key] = random_word(rng)
        return drawn[key]

    edited_registers = {base_name(name): name for name in edited.registers() if "D" in edited.instances[name][1]}
    reference_registers = {base_name(name): name for name in reference.registers()
                           if "D" in reference.instances[name][1]}
    paired = sorted(set(edited_registers) & set(reference_registers))
    missing = sorted(set(reference_registers) - set(edited_registers))
    if missing:
        fail(f"registers of the patched synthesis missing from the edited netlist: {', '.join(missing[:5])}")
    edited_states, _ = next_states(edited, shared_sources(edited, values), [edited_registers[b] for b in paired])
    reference_states, _ = next_states(reference, shared_sources(reference, values),
                                      [reference_registers[b] for b in paired])
    rows = []
    for register in paired:
        differ = edited_states[edited_registers[register]] ^ reference_states[reference_registers[register]]
        if differ:
            rows.append([register, f"{bin(differ).count('1')} of {PATTERNS}"])
    return rows, len(paired)


def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("eco_script")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--inverted", nargs="*", default=[])
    parser.add_argument("--reference")
    arguments = parser.parse_args()

    cells = {}
    for liberty in arguments.lib:
        cells.update(read_liberty(liberty))
    inputs, instances = read_netlist(arguments.netlist)
    edits = read_edits(arguments.eco_script)
    places = read_placement(arguments.def_file, arguments.lef)
    base = Netlist(inputs, instances, cells)

    # Edited netlist
    edited_instances = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
    edit_rows = []
    touched = {}
    for instance, pin, net in edits:
        if instance not in edited_instances:
            fail(f"no instance {instance}")
        cell, pins = edited_instances[instance]
        if pin not in cells[cell][0]:
            fail(f"no pin {pin} on {cell}")
        old = pins.get(pin)
        pins[pin] = net
        touched.setdefault(old, None) if old else None
        touched.setdefault(net, None)
        edit_rows.append([instance, cell, pin, old or "(open)", net])
    edited = Netlist(inputs, edited_instances, cells)

    # Distances
    def pin_places(netlist, net):
        members = list(netlist.loads.get(net, []))
        if net in netlist.driver:
            members.append(netlist.driver[net])
        return [places[name] for name, _ in members if name in places]

    for row in edit_rows:
        instance, _, _, _, net = row
        here = places[instance]
        others = [place for place in pin_places(edited, net) if place != here]
        row.append(f"{max((abs(x - here[0]) + abs(y - here[1]) for x, y in others), default=0):.0f}")

    def hpwl(netlist, net):
        points = pin_places(netlist, net)
        if not points:
            return 0.0
        xs, ys = zip(*points)
        return max(xs) - min(xs) + max(ys) - min(ys)

    net_rows = []
    for net in sorted(touched):
        before = len(base.loads.get(net, [])) + (net in base.driver)
        after = len(edited.loads.get(net, [])) + (net in edited.driver)
        net_rows.append([net, before, after, f"{hpwl(base, net):.0f}", f"{hpwl(edited, net):.0f}"])

    # Decoded values of edited nets behind access_addr
    address = {}
    for name, (cell, pins) in instances.items():
        match = re.match(r"u_ctrl_regs/access_addr\[(\d+)\]", name)
        if match:
            address[pins["Q"]] = int(match.group(1))
    if len(address) != 10:
        fail(f"found {len(address)} access_addr registers, expected 10")
    decode_rows = []
    for net in sorted(touched):
        cone, stack = set(), [net]
        pure = True
        while stack and pure:
            current = stack.pop()
            if current in cone or current in address:
                continue
            cone.add(current)
            driver = base.driver.get(current)
            if driver is None:
                pure = False
                break
            cell, pins = instances[driver[0]]
            if cell not in cells or cells[cell][1]:
                pure = False
                break
            stack.extend(pins[p] for p, (direction, _) in cells[cell][0].items() if direction == "input")
        if not pure or net not in base.driver:
            continue
        sources = {}
        for q_net, bit in address.items():
            sources[q_net] = sum(1 << a for a in range(1024) if (a >> bit) & 1)
        value = simulate(base, sources)(net)
        ones = [a for a in range(1024) if (value >> a) & 1]
        if not ones:
            described = "never (tied low)"
        elif len(ones) <= 4:
            described = " or ".join(f"access_addr == {a}" for a in ones)
        else:
            described = f"{len(ones)} of 1024 addresses"
        decode_rows.append([net, described])

    # Registers whose next state changes
    rng = random.Random(1)
    registers = base.registers()
    sources = random_sources(base, rng)
    edited_sources = dict(sources)
    inverted_outputs = {}
    for register in arguments.inverted:
        if register not in instances:
            fail(f"no register {register}")
        q_net = instances[register][1]["Q"]
        edited_sources[q_net] = ~sources[q_net] & MASK
        inverted_outputs[register] = True
    base_states, base_value = next_states(base, sources, registers)
    edited_states, edited_value = next_states(edited, edited_sources, registers)
    load = None
    decode = None
    change_rows = []
    for register in registers:
        before = base_states[register]
        after = edited_states[register]
        if register in inverted_outputs:
            after = ~after & MASK
        differ = before ^ after
        if differ:
            change_rows.append([register, f"{bin(differ).count('1')} of {PATTERNS}"])
    reference_rows = None
    if arguments.reference:
        reference_rows, paired = compare_reference(edited, arguments.reference, cells)
    print("Decoded nets\n")
    print(rst_table(["Net", "High when"], decode_rows))
    print("\nEdits\n")
    print(rst_table(["Instance", "Cell", "Pin", "Net in 1.0", "Net after the ECO", "Farthest pin (um)"], edit_rows))
    print("\nNets routed again\n")
    print(rst_table(["Net", "Pins in 1.0", "Pins after", "HPWL in 1.0 (um)", "HPWL after (um)"], net_rows))
    print(f"\nRegisters whose next state differs, of {len(registers)}, in {PATTERNS} random states"
          f"{' (inverted: ' + ', '.join(arguments.inverted) + ')' if arguments.inverted else ''}\n")
    print(rst_table(["Register", "States that differ"], change_rows or [["(none)", "-"]]))
    if reference_rows is not None:
        print(f"\nRegisters whose next state differs from the patched synthesis, of {paired} paired, in "
              f"{PATTERNS} random states\n")
        print(rst_table(["Register", "States that differ"], reference_rows or [["(none)", "-"]]))


if __name__ == "__main__":
    main()
