"""Readers for the final netlist, the DEF, the cell LEF, the SPEF and the instance powers."""

import math
import re


class InputError(Exception):
    pass


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|//[^\n]*|/\*.*?\*/|(\S)", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


class Netlist:
    """One flat module: its ports, nets and instances.

    Every net has the name that OpenROAD's get_nets finds in the netlist: an escaped identifier
    without its backslash and closing space, and a bit of a vector port as NAME[BIT]. Its
    reference is the Verilog expression for it inside the module.
    """

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []            # (name, direction, msb, lsb), msb None for a scalar
        self.nets = []             # names
        self.references = []
        self.net_index = {}
        self.port_net = {}         # net index -> port direction
        self.instances = []        # names
        self.cells = []            # cell type per instance
        self.pins = []             # per instance: list of (pin, net index)
        self.instance_index = {}
        self._parse()

    def _tokens(self):
        with open(self.path) as source:
            text = source.read()
        for match in TOKEN.finditer(text):
            escaped, word, number, other = match.groups()
            if escaped is not None:
                yield ("id", escaped)
            elif word is not None:
                yield ("id", word)
            elif number is not None:
                yield ("num", number)
            elif other is not None:
                yield ("sym", other)

    def _fail(self, message):
        raise InputError(f"{self.path}: {message}")

    def _add_net(self, name, reference):
        if name in self.net_index:
            self._fail(f"net {name} is declared twice")
        self.net_index[name] = len(self.nets)
        self.nets.append(name)
        self.references.append(reference)

    def _parse(self):
        tokens = list(self._tokens())
        position = 0

        def take(kind=None, value=None):
            nonlocal position
            if position >= len(tokens):
                self._fail("ends inside a statement")
            token = tokens[position]
            if (kind and token[0] != kind) or (value is not None and token[1] != value):
                self._fail(f"expected {value or kind} and found '{token[1]}' (token {position})")
            position += 1
            return token[1]

        def peek():
            return tokens[position][1] if position < len(tokens) else None

        def reference(name):
            return name if SIMPLE.match(name) else "\\" + name + " "

        def read_range():
            take("sym", "[")
            msb = int(take("num"))
            take("sym", ":")
            lsb = int(take("num"))
            take("sym", "]")
            return msb, lsb

        def declare(name, bounds):
            if bounds is None:
                self._add_net(name, reference(name))
            else:
                for bit in range(min(bounds), max(bounds) + 1):
                    self._add_net(f"{name}[{bit}]", f"{reference(name)}[{bit}]")

        def net_reference():
            name = take("id")
            if peek() == "[":
                take("sym", "[")
                bit = take("num")
                take("sym", "]")
                name = f"{name}[{bit}]"
            if name not in self.net_index:
                self._fail(f"net {name} is used but not declared")
            return self.net_index[name]

        take("id", "module")
        self.module = take("id")
        take("sym", "(")
        while peek() != ")":
            take("id")
            if peek() == ",":
                take("sym", ",")
        take("sym", ")")
        take("sym", ";")

        vectors = {}
        while True:
            word = take("id")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bounds = read_range() if peek() == "[" else None
                names = [take("id")]
                while peek() == ",":
                    take("sym", ",")
                    names.append(take("id"))
                take("sym", ";")
                for name in names:
                    if word == "wire":
                        if name in vectors or name in self.net_index:
                            continue
                        declare(name, bounds)
                    else:
                        self.ports.append((name, word, *(bounds or (None, None))))
                        vectors[name] = bounds
                        declare(name, bounds)
                        for bit_name in ([name] if bounds is None else
                                         [f"{name}[{b}]" for b in range(min(bounds), max(bounds) + 1)]):
                            self.port_net[self.net_index[bit_name]] = word
                continue
            if word == "assign":
                self._fail("holds an assign statement, which the activity harness does not follow")

            # Instance
            cell, instance = word, take("id")
            if instance in self.instance_index:
                self._fail(f"instance {instance} appears twice")
            pins = []
            take("sym", "(")
            while peek() != ")":
                take("sym", ".")
                pin = take("id")
                take("sym", "(")
                if peek() == "{":
                    take("sym", "{")
                    members = [net_reference()]
                    while peek() == ",":
                        take("sym", ",")
                        members.append(net_reference())
                    take("sym", "}")
                    for offset, net in enumerate(members):
                        pins.append((f"{pin}[{len(members) - 1 - offset}]", net))
                elif peek() != ")":
                    pins.append((pin, net_reference()))
                take("sym", ")")
                if peek() == ",":
                    take("sym", ",")
            take("sym", ")")
            take("sym", ";")
            self.instance_index[instance] = len(self.instances)
            self.instances.append(instance)
            self.cells.append(cell)
            self.pins.append(pins)
        if not self.instances:
            self._fail("holds no instances")


# Cell LEF

def read_lef(paths):
    """Size and pin directions of each macro of the LEF files."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].lower()
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


# DEF placement

def def_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Die area in um and the centre of every component in um."""
    die = None
    scale = None
    placed = {}
    component = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    location = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as source:
        text = source.read()
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not found:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = float(found.group(1))
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not found:
        raise InputError(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) / scale for value in found.groups())
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise InputError(f"{path}: no COMPONENTS section")
    for match in component.finditer(text, start, end):
        name, cell, rest = match.groups()
        where = location.search(rest)
        placed[def_unescape(name)] = (cell, None if where is None else
                                      (int(where.group(1)) / scale, int(where.group(2)) / scale, where.group(3)))
    return die, placed


def centre(origin, size):
    x, y, orientation = origin
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


# SPEF net capacitance

SPEF_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def spef_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef_totals(path):
    """Total capacitance of each *D_NET in pF, keyed by the net's name as get_nets finds it."""
    unit = None
    names = {}
    totals = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in SPEF_UNITS:
                    raise InputError(f"{path}: can't read the line '{line.strip()}'")
                unit = float(words[1]) * SPEF_UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = spef_unescape(words[1])
                elif words and words[0] in ("*PORTS", "*D_NET"):
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise InputError(f"{path}: can't read the line '{line.strip()}'")
                name = names.get(words[1], spef_unescape(words[1]))
                totals[name] = float(words[2])
    if unit is None:
        raise InputError(f"{path}: no *C_UNIT line")
    if not totals:
        raise InputError(f"{path}: no *D_NET lines")
    return {name: value * unit for name, value in totals.items()}


# Instance powers of a sign-off run

def read_instance_powers(path):
    """Internal plus switching power in W of every instance of a sign-off power table."""
    powers = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        columns = {"instance", "internal_w", "switching_w"}
        if not columns <= set(header):
            raise InputError(f"{path}: the header lacks {', '.join(sorted(columns - set(header)))}")
        name_column = header.index("instance")
        internal_column = header.index("internal_w")
        switching_column = header.index("switching_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                internal = float(fields[internal_column])
                switching = float(fields[switching_column])
            except ValueError:
                raise InputError(f"{path}:{number}: the power '{fields[internal_column]}' or "
                                 f"'{fields[switching_column]}' is not a number") from None
            if not (math.isfinite(internal) and math.isfinite(switching)) or internal < 0 or switching < 0:
                raise InputError(f"{path}:{number}: a power is negative or not finite")
            name = fields[name_column]
            if name in powers:
                raise InputError(f"{path}:{number}: instance {name} appears twice")
            powers[name] = internal + switching
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers
