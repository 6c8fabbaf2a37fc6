"""Internal energies of an SRAM macro from its Liberty file."""

import itertools
import re


class LibertyError(Exception):
    pass


# Tokens

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = []
        self.groups = []

    def attr(self, name):
        found = [value for key, value in self.attrs if key == name]
        if len(found) > 1:
            raise LibertyError(f"{self.kind}({','.join(self.args)}): {name} given {len(found)} times")
        return found[0] if found else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def label(self):
        return f"{self.kind}({','.join(self.args)})"


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


# Parser

class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.pos = 0
        self.path = path
        self.line = 1

    def fail(self, message):
        raise LibertyError(f"{self.path}:{self.line}: {message}")

    def peek(self, skip_newlines=True):
        while self.pos < len(self.tokens):
            token = self.tokens[self.pos]
            if token == "\n" and skip_newlines:
                self.line += 1
                self.pos += 1
                continue
            return token
        return None

    def take(self, skip_newlines=True):
        token = self.peek(skip_newlines)
        if token is None:
            self.fail("unexpected end of file")
        self.pos += 1
        if token == "\n":
            self.line += 1
        return token

    def arguments(self):
        args = []
        current = ""
        while True:
            token = self.take()
            if token == ")":
                break
            if token in "{};":
                self.fail(f"'{token}' inside an argument list")
            if token == ",":
                args.append(current)
                current = ""
            else:
                current += unquote(token)
        if current or args:
            args.append(current)
        return args

    def statement_end(self):
        token = self.peek(skip_newlines=False)
        if token in (";", "\n"):
            self.take(skip_newlines=False)
        elif token != "}":
            self.fail(f"expected ';' or a new line, found '{token}'")

    def body(self, group):
        while True:
            token = self.take()
            if token == "}":
                return
            if token in "{}();:,":
                self.fail(f"unexpected '{token}'")
            name = token
            token = self.take()
            if token == ":":
                words = []
                while self.peek(skip_newlines=False) not in (";", "\n", "}", None):
                    words.append(unquote(self.take(skip_newlines=False)))
                if not words:
                    self.fail(f"attribute {name} has no value")
                group.attrs.append((name, " ".join(words)))
                self.statement_end()
            elif token == "(":
                args = self.arguments()
                if self.peek() == "{":
                    self.take()
                    child = Group(name, args)
                    self.body(child)
                    group.groups.append(child)
                else:
                    group.attrs.append((name, args))
                    self.statement_end()
            else:
                self.fail(f"expected ':' or '(' after {name}, found '{token}'")

    def library(self):
        name = self.take()
        if name != "library" or self.take() != "(":
            self.fail("file does not begin with a library group")
        library = Group("library", self.arguments())
        if self.take() != "{":
            self.fail("library group has no body")
        self.body(library)
        if self.peek() is not None:
            self.fail("text after the library group")
        return library


# Boolean expressions of when

EXPRESSION = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


class Expression:
    """A when expression of Liberty (! ' & * | + ^, parentheses, 0 and 1)."""

    def __init__(self, text, label):
        self.text = text
        self.label = label
        self.items = []
        for name, constant, symbol in EXPRESSION.findall(text.strip()):
            if name:
                self.items.append(("pin", name))
            elif constant:
                self.items.append(("const", int(constant)))
            elif symbol in "!'&*|+^()":
                self.items.append(("op", symbol))
            elif symbol.strip():
                raise LibertyError(f"{label}: character '{symbol}' in when \"{text}\"")
        self.pos = 0
        self.tree = self.parse_or()
        if self.pos != len(self.items):
            raise LibertyError(f"{label}: cannot parse when \"{text}\"")
        self.pins = sorted(self.collect(self.tree))

    def next(self):
        return self.items[self.pos] if self.pos < len(self.items) else (None, None)

    def parse_or(self):
        left = self.parse_xor()
        while self.next() in (("op", "|"), ("op", "+")):
            self.pos += 1
            left = ("or", left, self.parse_xor())
        return left

    def parse_xor(self):
        left = self.parse_and()
        while self.next() == ("op", "^"):
            self.pos += 1
            left = ("xor", left, self.parse_and())
        return left

    def parse_and(self):
        left = self.parse_not()
        while True:
            kind, value = self.next()
            if (kind, value) in (("op", "&"), ("op", "*")):
                self.pos += 1
            elif kind in ("pin", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                pass
            else:
                return left
            left = ("and", left, self.parse_not())

    def parse_not(self):
        if self.next() == ("op", "!"):
            self.pos += 1
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.next() == ("op", "'"):
            self.pos += 1
            node = ("not", node)
        return node

    def parse_atom(self):
        kind, value = self.next()
        if kind == "pin":
            self.pos += 1
            return ("pin", value)
        if kind == "const":
            self.pos += 1
            return ("const", value)
        if (kind, value) == ("op", "("):
            self.pos += 1
            node = self.parse_or()
            if self.next() != ("op", ")"):
                raise LibertyError(f"{self.label}: unbalanced parentheses in when \"{self.text}\"")
            self.pos += 1
            return node
        raise LibertyError(f"{self.label}: cannot parse when \"{self.text}\"")

    def duty(self, duties, node=None):
        """Probability of the expression with every pin independent, by the timer's rules"""
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            if node[1] not in duties:
                raise LibertyError(f"{self.label}: no duty for {node[1]} of when \"{self.text}\"")
            return duties[node[1]]
        if kind == "const":
            return float(node[1])
        if kind == "not":
            return 1.0 - self.duty(duties, node[1])
        left = self.duty(duties, node[1])
        right = self.duty(duties, node[2])
        if kind == "and":
            return left * right
        if kind == "or":
            return 1.0 - (1.0 - left) * (1.0 - right)
        return left * (1.0 - right) + right * (1.0 - left)

    def collect(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.collect(child) for child in node[1:]))

    def value(self, state, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return state[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.value(state, node[1])
        left = self.value(state, node[1])
        right = self.value(state, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# The macro's pins

def scalar(group, kind, label):
    tables = group.children(kind)
    if len(tables) != 1:
        raise LibertyError(f"{label}: {len(tables)} {kind} groups, expected one")
    table = tables[0]
    if table.args != ["scalar"]:
        raise LibertyError(f"{label}: {kind} uses template {table.args}, not scalar")
    for name, _ in table.attrs:
        if name != "values":
            raise LibertyError(f"{label}: {kind} has {name}, a scalar table has only values")
    values = table.attr("values")
    if values is None or len(values) != 1:
        raise LibertyError(f"{label}: {kind} values are not one number")
    try:
        return float(values[0])
    except ValueError:
        raise LibertyError(f"{label}: {kind} value '{values[0]}' is not a number") from None


def power_groups(pin, label):
    """Each internal_power group of a pin as (when or None, rise pJ, fall pJ)."""
    groups = []
    for group in pin.children("internal_power"):
        when = group.attr("when")
        groups.append((Expression(when, label) if when is not None else None,
                       scalar(group, "rise_power", label),
                       scalar(group, "fall_power", label)))
    return groups


BIT_RANGE = re.compile(r"^(\w+)\[(\d+)(?::(\d+))?\]$")


class Macro:
    def __init__(self, path):
        with open(path) as handle:
            library = Parser(tokenize(handle.read()), path).library()
        cells = library.children("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells, expected one")
        self.path = path
        self.cell = cells[0]
        self.name = self.cell.args[0]
        widths = {}
        for bus_type in library.children("type"):
            width = bus_type.attr("bit_width")
            if width is None:
                raise LibertyError(f"{path}: type {bus_type.args} has no bit_width")
            widths[bus_type.args[0]] = int(width)

        # pins and buses
        self.inputs = {}
        self.clocks = []
        self.widths = {}
        for pin in self.cell.children("pin"):
            self.add_pin(pin.args[0], pin, 1)
        for bus in self.cell.children("bus"):
            base = bus.args[0]
            bus_type = bus.attr("bus_type")
            if bus_type not in widths:
                raise LibertyError(f"{path}: bus {base} has unknown bus_type {bus_type}")
            self.add_bus(base, bus, widths[bus_type])
        self.names = set(self.widths)

    def add_pin(self, name, pin, width):
        label = f"{self.path}: pin {name}"
        direction = pin.attr("direction")
        if direction is None:
            raise LibertyError(f"{label}: no direction")
        self.widths[name] = width
        if direction != "input":
            return
        groups = power_groups(pin, label)
        if not groups:
            raise LibertyError(f"{label}: input without internal_power")
        if pin.attr("clock") == "true":
            self.clocks.append(name)
        self.inputs[name] = groups

    def add_bus(self, base, bus, width):
        label = f"{self.path}: bus {base}"
        direction = bus.attr("direction")
        if direction is None:
            raise LibertyError(f"{label}: no direction")
        self.widths[base] = width
        if direction != "input":
            return
        covered = set()
        found = None
        if bus.children("internal_power"):
            covered = set(range(width))
            found = power_groups(bus, label)
        for pin in bus.children("pin"):
            match = BIT_RANGE.match(pin.args[0])
            if not match or match.group(1) != base:
                raise LibertyError(f"{label}: member pin {pin.args[0]} not understood")
            if not pin.children("internal_power"):
                continue
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
            groups = power_groups(pin, f"{label}: pin {pin.args[0]}")
            if found is not None and describe(groups) != describe(found):
                raise LibertyError(f"{label}: bits have different internal_power groups")
            found = groups
            covered |= set(range(min(low, high), max(low, high) + 1))
        if found is None:
            raise LibertyError(f"{label}: input without internal_power")
        if covered != set(range(width)):
            raise LibertyError(f"{label}: internal_power covers bits {sorted(covered)} of {width}")
        self.inputs[base] = found

    def clock_table(self, clock):
        if clock not in self.clocks:
            raise LibertyError(f"{self.path}: {clock} is not a clock pin of {self.name}")
        prefix = clock[:-3] if clock.endswith("CLK") else None
        controls = [f"{prefix}{name}" for name in ("MEN", "WEN", "REN")] if prefix else []
        for control in controls:
            if control not in self.inputs:
                raise LibertyError(f"{self.path}: {clock} has no control pin {control}")
        if not controls:
            raise LibertyError(f"{self.path}: clock {clock} does not end in CLK")
        table = {}
        for state in itertools.product((0, 1), repeat=3):
            values = dict(zip(controls, state))
            energy = 0.0
            for when, rise, fall in self.inputs[clock]:
                if when is not None:
                    unknown = [pin for pin in when.pins if pin not in values]
                    if unknown:
                        raise LibertyError(f"{self.path}: {clock} when \"{when.text}\" "
                                           f"uses {', '.join(unknown)}")
                if fall != 0.0:
                    raise LibertyError(f"{self.path}: {clock} has a falling-edge energy of "
                                       f"{fall} pJ, which the access count does not cover")
                if when is None or when.value(values):
                    energy += rise
            table[state] = energy
        return table

    def pin_tables(self):
        tables = {}
        enables = {}
        for name, groups in self.inputs.items():
            if name in self.clocks:
                continue
            pins = sorted({pin for when, _, _ in groups if when is not None for pin in when.pins})
            if len(pins) > 1 or (pins and not pins[0].endswith("MEN")):
                raise LibertyError(f"{self.path}: pin {name} has when on {', '.join(pins)}, "
                                   f"expected one memory enable")
            enable = pins[0] if pins else None
            table = {}
            for state in (1, 0):
                rise = fall = 0.0
                for when, group_rise, group_fall in groups:
                    if when is None or when.value({enable: state}):
                        rise += group_rise
                        fall += group_fall
                table[state] = (rise, fall)
            tables[name] = table
            enables[name] = enable
        return tables, enables


def describe(groups):
    return [(when.text if when else None, rise, fall) for when, rise, fall in groups]


_cache = {}


def macro(path):
    if path not in _cache:
        _cache[path] = Macro(path)
    return _cache[path]


def clock_energies(path, clock="A_CLK"):
    """Rising-edge energy of a clock pin in pJ for each (men, wen, ren) of its port."""
    return macro(path).clock_table(clock)


def pin_energies(path):
    """Per-bit (rise, fall) energy in pJ of every other input, keyed by its memory enable."""
    return macro(path).pin_tables()[0]


def pin_enables(path):
    """The memory enable that keys each pin of pin_energies (None when it has no when)."""
    return macro(path).pin_tables()[1]


def internal_groups(path, pin):
    """The internal_power groups of an input pin or bus as (when or None, rise pJ, fall pJ)"""
    groups = macro(path).inputs.get(pin)
    if groups is None:
        raise LibertyError(f"{path}: no input {pin} with internal power")
    return [(when, rise, fall) for when, rise, fall in groups]


def input_pins(path):
    return list(macro(path).inputs)


def clock_pins(path):
    return list(macro(path).clocks)


def cell_name(path):
    return macro(path).name


def pin_widths(path):
    return dict(macro(path).widths)


def main(paths):
    for lib_path in paths:
        print(cell_name(lib_path))
        for clock in clock_pins(lib_path):
            for state, energy in clock_energies(lib_path, clock).items():
                print(f"  {clock} men,wen,ren={state}: {energy} pJ")
        enables = pin_enables(lib_path)
        for name, table in pin_energies(lib_path).items():
            print(f"  {name} ({enables[name]}): 1 -> {table[1]}, 0 -> {table[0]}")


if __name__ == "__main__":
    import sys
    try:
        main(sys.argv[1:])
    except (LibertyError, OSError) as error:
        print(f"MACRO POWER ERROR: {error}", file=sys.stderr)
        sys.exit(1)
