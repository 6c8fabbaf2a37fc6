#!/usr/bin/env python3
"""Copy of a netlist with one stuck-at fault on one pin of one instance."""

import argparse
import os
import re
import sys

KIT_MODELS = (
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
)


class FaultError(Exception):
    pass


def cell_pins(paths, cell):
    """Direction and width of every pin of a cell, from its Verilog model."""
    for path in paths:
        with open(path) as file:
            text = file.read()
        match = re.search(r"^\s*module\s+" + re.escape(cell) + r"\b", text, re.M)
        if not match:
            continue
        body = text[match.end():text.find("endmodule", match.end())]
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+)?"
                                       r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", body):
            direction, msb, lsb = declaration.group(1), declaration.group(2), declaration.group(3)
            bits = None if msb is None else (int(msb), int(lsb))
            for name in declaration.group(4).split(","):
                name = name.strip()
                if re.fullmatch(r"\w+", name):
                    pins[name] = (direction, bits)
        return pins
    raise FaultError(f"no model of cell {cell} in the kit's Verilog")


def skip_name(text, position):
    """End of an escaped name starting at a backslash."""
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def closing(text, position):
    """Index of the bracket that closes the one at position, stepping over escaped names."""
    pairs = {"(": ")", "{": "}"}
    stack = [pairs[text[position]]]
    position += 1
    while stack:
        if position >= len(text):
            raise FaultError("unbalanced brackets in the netlist")
        char = text[position]
        if char == "\\":
            position = skip_name(text, position)
            continue
        if char in pairs:
            stack.append(pairs[char])
        elif char in ")}":
            if char != stack.pop():
                raise FaultError("unbalanced brackets in the netlist")
        position += 1
    return position - 1


def split_items(text):
    """Top-level items of a concatenation body, split at commas."""
    items = []
    start = 0
    depth = 0
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            position = skip_name(text, position)
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:position])
            start = position + 1
        position += 1
    items.append(text[start:])
    return items


def find_instance(text, instance):
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        name = r"\b" + re.escape(instance) + r"\s*\("
    else:
        name = r"\\" + re.escape(instance) + r"\s+\("
    matches = list(re.finditer(r"^\s*([A-Za-z_]\w*)\s+" + name, text, re.M))
    if not matches:
        raise FaultError(f"instance {instance} is not in the netlist")
    if len(matches) > 1:
        raise FaultError(f"instance {instance} is in the netlist {len(matches)} times")
    match = matches[0]
    return match.group(1), match.end() - 1


def find_pin(text, open_bracket, pin):
    """Start and end of the connection of a pin, inside the instance's brackets."""
    end = closing(text, open_bracket)
    position = open_bracket + 1
    while position < end:
        char = text[position]
        if char == "\\":
            position = skip_name(text, position)
            continue
        if char == "(":
            position = closing(text, position) + 1
            continue
        if char == ".":
            match = re.compile(r"\.\s*(\w+)\s*\(").match(text, position)
            if match and match.group(1) == pin:
                bracket = match.end() - 1
                return bracket + 1, closing(text, bracket)
        position += 1
    return None


def plant(text, instance, pin, value, models):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    if not match:
        raise FaultError(f"unreadable pin {pin}")
    pin_name, bit = match.group(1), match.group(2)
    cell, bracket = find_instance(text, instance)
    pins = cell_pins(models, cell)
    if pin_name not in pins:
        raise FaultError(f"{cell} has no pin {pin_name}")
    direction, bits = pins[pin_name]
    if direction == "inout":
        raise FaultError(f"pin {pin_name} of {cell} is an inout")
    if (bits is None) != (bit is None):
        raise FaultError(f"give pin {pin_name} of {cell} as " + ("the name alone" if bits is None else "NAME[BIT]"))
    if "plant_fault_open" in text:
        raise FaultError("the netlist has a planted fault already")
    found = find_pin(text, bracket, pin_name)
    if found is None:
        raise FaultError(f"pin {pin_name} of {instance} is not connected in the netlist")
    start, end = found
    connection = text[start:end].strip()
    if not connection:
        raise FaultError(f"pin {pin_name} of {instance} is not connected in the netlist")
    constant = f"1'b{value}"

    # A bus bit is one item of the concatenation, most significant first.
    if bit is not None:
        if not (connection.startswith("{") and connection.endswith("}")):
            raise FaultError(f"pin {pin_name} of {instance} is not joined to single nets")
        msb, lsb = bits
        if not min(msb, lsb) <= int(bit) <= max(msb, lsb):
            raise FaultError(f"pin {pin_name} of {cell} has no bit {bit}")
        items = split_items(connection[1:-1])
        if len(items) != abs(msb - lsb) + 1:
            raise FaultError(f"pin {pin_name} of {instance} joins {len(items)} items, not one a bit")
        item = abs(msb - int(bit))
        net = items[item].strip()
    else:
        net = connection

    # An input pin takes the constant itself. For an output the pin is left open and its net is
    # driven with the constant, so every load of that net sees the fault.
    epilogue = ""
    if direction == "input":
        replacement = constant
    else:
        replacement = "plant_fault_open"
        epilogue = f" wire plant_fault_open;\n assign {net} = {constant};\n"
    if bit is not None:
        items[item] = " " + replacement + " "
        replacement = "{" + ",".join(items) + "}"
    elif direction == "output":
        replacement = ""
    text = text[:start] + replacement + text[end:]

    if epilogue:
        finish = text.find("endmodule", start)
        if finish < 0:
            raise FaultError("the module of the instance has no endmodule")
        text = text[:finish] + epilogue + text[finish:]
    return text, cell, net, direction


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one stuck-at fault.")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name as in the pattern file, without escape")
    parser.add_argument("pin", help="pin name, NAME[BIT] for a bus pin")
    parser.add_argument("value", choices=("0", "1"))
    parser.add_argument("output")
    parser.add_argument("--model", action="append",
                        help="Verilog model of the cells (default the kit's cells and memories)")
    options = parser.parse_args()

    try:
        if os.path.abspath(options.output) == os.path.abspath(options.netlist):
            raise FaultError("the copy would overwrite the netlist")
        models = options.model
        if not models:
            kit = os.environ.get("PDK_ROOT")
            if not kit:
                raise FaultError("PDK_ROOT is not set")
            models = [os.path.join(kit, "ihp-sg13g2/libs.ref", model) for model in KIT_MODELS]
        for path in models:
            if not os.path.isfile(path):
                raise FaultError(f"{path} is missing")
        try:
            with open(options.netlist) as file:
                text = file.read()
        except OSError as error:
            raise FaultError(f"{options.netlist} can't be read ({error.strerror})")
        text, cell, net, direction = plant(text, options.instance, options.pin, options.value, models)
    except FaultError as error:
        print(f"PLANT FAULT FAIL: {error}")
        return 1

    with open(options.output, "w") as file:
        file.write(text)
    print(f"planted: {options.instance} ({cell}) {direction} {options.pin} stuck at {options.value}, "
          f"net {net}, in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
