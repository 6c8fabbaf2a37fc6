# LEF and DEF reading for the grid electromigration check

import re

UNIT = 10000  # coordinates are held as integers of 0.1 nm, so CSV and DEF points compare exactly


class InputError(Exception):
    pass


def tokens_of(line):
    return [token for token in re.split(r"\s+", line.split("#", 1)[0].strip()) if token]


# Technology LEF

class Layer:
    def __init__(self, name, kind, index):
        self.name = name
        self.kind = kind
        self.index = index
        self.density = None
        self.resistance = None
        self.width = None


class Technology:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.dbu = None

    def routing_above(self, cut):
        order = sorted(self.layers.values(), key=lambda layer: layer.index)
        position = order.index(self.layers[cut])
        below = [layer for layer in order[:position] if layer.kind == "ROUTING"]
        above = [layer for layer in order[position + 1:] if layer.kind == "ROUTING"]
        if not below or not above:
            raise InputError(f"cut layer {cut} has no routing layer below or above it")
        return below[-1].name, above[0].name

    def cut_between(self, lower, upper):
        order = sorted(self.layers.values(), key=lambda layer: layer.index)
        start = order.index(self.layers[lower])
        end = order.index(self.layers[upper])
        between = [layer for layer in order[start + 1:end] if layer.kind == "CUT"]
        if len(between) != 1:
            raise InputError(f"no single cut layer between {lower} and {upper}")
        return between[0].name


def read_technology(path):
    technology = Technology()
    layer = None
    via = None
    in_units = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = tokens_of(line)
            if not words:
                continue
            key = words[0].upper()
            if key == "UNITS":
                in_units = True
            elif in_units and key == "DATABASE":
                technology.dbu = int(words[2])
            elif in_units and key == "END":
                in_units = False
            elif key == "LAYER" and layer is None and via is None and len(words) == 2:
                layer = Layer(words[1], None, len(technology.layers))
            elif layer is not None:
                if key == "TYPE":
                    layer.kind = words[1].rstrip(";").upper()
                elif key == "WIDTH" and len(words) == 3 and layer.width is None:
                    layer.width = float(words[1])
                elif key == "RESISTANCE" and layer.resistance is None:
                    value = words[2] if words[1].upper() == "RPERSQ" else words[1]
                    layer.resistance = float(value.rstrip(";"))
                elif key == "DCCURRENTDENSITY":
                    if words[1].upper() != "AVERAGE" or len(words) < 3:
                        raise InputError(f"{path}:{number}: DCCURRENTDENSITY other than a single AVERAGE value")
                    try:
                        layer.density = float(words[2].rstrip(";"))
                    except ValueError:
                        raise InputError(f"{path}:{number}: DCCURRENTDENSITY table, only a single value is read")
                elif key == "END" and len(words) > 1 and words[1] == layer.name:
                    technology.layers[layer.name] = layer
                    layer = None
            elif key == "VIA" and len(words) >= 2 and via is None:
                via = {"name": words[1], "layer": None, "rects": []}
            elif via is not None:
                if key == "LAYER":
                    via["layer"] = words[1].rstrip(";")
                elif key == "RECT":
                    box = [float(value) for value in words[1:5]]
                    via["rects"].append((via["layer"], box))
                elif key == "END" and len(words) > 1 and words[1] == via["name"]:
                    technology.vias[via["name"]] = via
                    via = None
    if technology.dbu is None:
        raise InputError(f"{path}: no DATABASE MICRONS")
    if not technology.layers:
        raise InputError(f"{path}: no layers")
    return technology


# Cell and macro LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.kind = None
        self.pins = {}


def read_macros(paths, wanted=None):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        use = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = tokens_of(line)
                if not words:
                    continue
                key = words[0].upper()
                if key == "MACRO":
                    macro = Macro(words[1])
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro.kind = words[1].rstrip(";").upper()
                elif key == "SIZE" and pin is None:
                    macro.size = (float(words[1]), float(words[3]))
                elif key == "ORIGIN" and pin is None:
                    macro.origin = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = words[1]
                    use = None
                    macro.pins[pin] = {"use": None, "rects": []}
                elif pin is not None and key == "USE":
                    macro.pins[pin]["use"] = words[1].rstrip(";").upper()
                elif pin is not None and key == "LAYER":
                    layer = words[1].rstrip(";")
                elif pin is not None and key == "RECT":
                    if words[1].upper() == "MASK":
                        words = words[2:]
                    box = [float(value.rstrip(";")) for value in words[1:5]]
                    macro.pins[pin]["rects"].append((layer, box))
                elif pin is not None and key in ("POLYGON", "PATH"):
                    if macro.pins[pin]["use"] in ("POWER", "GROUND"):
                        raise InputError(f"{path}:{number}: {key} in supply pin {pin} of {macro.name}, only RECT is read")
                elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is None and key == "END" and len(words) > 1 and words[1] == macro.name:
                    if wanted is None or macro.name in wanted:
                        macros[macro.name] = macro
                    macro = None
    return macros


def place(orient, width, height, x, y):
    # LEF point to DEF point; width and height are the macro's size in the same unit
    table = {
        "N": lambda px, py: (x + px, y + py),
        "S": lambda px, py: (x + width - px, y + height - py),
        "FN": lambda px, py: (x + width - px, y + py),
        "FS": lambda px, py: (x + px, y + height - py),
        "W": lambda px, py: (x + height - py, y + px),
        "E": lambda px, py: (x + py, y + width - px),
        "FW": lambda px, py: (x + py, y + px),
        "FE": lambda px, py: (x + height - py, y + width - px),
    }
    if orient not in table:
        raise InputError(f"unknown orientation {orient}")
    return table[orient]


def placed_rect(transform, box):
    x0, y0 = transform(box[0], box[1])
    x1, y1 = transform(box[2], box[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# DEF

class Via:
    """A via definition: cut count, cut layer and the enclosure box on each metal, about the origin."""

    def __init__(self, name, cut, lower, upper, cuts, boxes, cut_box):
        self.name = name
        self.cut = cut
        self.lower = lower
        self.upper = upper
        self.cuts = cuts
        self.boxes = boxes
        self.cut_box = cut_box


class Wire:
    def __init__(self, net, layer, box, width, kind):
        self.net = net
        self.layer = layer
        self.box = box
        self.width = width
        self.kind = kind


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.vias = {}
        self.components = []
        self.wires = []
        self.via_shapes = []
        self.net_pins = {}
        self.scale = None


def statements(handle, first):
    # DEF statements of a section, joined up to their semicolon
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + first):
            if text and " ".join(text).strip():
                raise InputError(f"DEF section {first} ends inside a statement")
            return
        if not stripped or stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise InputError(f"DEF section {first} has no END")


def via_from_rule(name, words, technology, scale):
    fields = {}
    position = 0
    while position < len(words):
        if words[position] == "+":
            key = words[position + 1]
            position += 2
            values = []
            while position < len(words) and words[position] != "+" and words[position] != ";":
                values.append(words[position])
                position += 1
            fields[key] = values
        else:
            position += 1
    if "PATTERN" in fields:
        raise InputError(f"DEF via {name}: PATTERN is not read")
    if "VIARULE" in fields:
        lower, cut, upper = fields["LAYERS"]
        cut_x, cut_y = (int(value) * scale for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) * scale for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) * scale for value in fields["ENCLOSURE"])
        origin = [int(value) * scale for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [int(value) * scale for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        centre = (origin[0], origin[1])
        cut_box = (centre[0] - half_x, centre[1] - half_y, centre[0] + half_x, centre[1] + half_y)
        boxes = {
            lower: (cut_box[0] - bottom_x + offset[0], cut_box[1] - bottom_y + offset[1],
                    cut_box[2] + bottom_x + offset[0], cut_box[3] + bottom_y + offset[1]),
            upper: (cut_box[0] - top_x + offset[2], cut_box[1] - top_y + offset[3],
                    cut_box[2] + top_x + offset[2], cut_box[3] + top_y + offset[3]),
        }
        return Via(name, cut, lower, upper, rows * columns, boxes, cut_box)
    if "POLYGON" in fields:
        raise InputError(f"DEF via {name}: POLYGON is not read")
    rects = []
    text = " ".join(words)
    for match in re.finditer(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        box = tuple(int(match.group(index)) * scale for index in range(2, 6))
        rects.append((match.group(1), box))
    return via_from_rects(name, rects, technology)


def via_from_rects(name, rects, technology):
    layers = {layer for layer, box in rects}
    cuts = [layer for layer in layers if technology.layers.get(layer) and technology.layers[layer].kind == "CUT"]
    if len(cuts) != 1:
        raise InputError(f"via {name}: expected one cut layer, found {sorted(layers)}")
    cut = cuts[0]
    lower, upper = technology.routing_above(cut)
    boxes = {}
    for layer in (lower, upper, cut):
        own = [box for each, box in rects if each == layer]
        if not own:
            raise InputError(f"via {name}: no shape on {layer}")
        boxes[layer] = (min(box[0] for box in own), min(box[1] for box in own),
                        max(box[2] for box in own), max(box[3] for box in own))
    count = sum(1 for layer, box in rects if layer == cut)
    cut_box = boxes.pop(cut)
    return Via(name, cut, lower, upper, count, boxes, cut_box)


def read_design(path, technology):
    design = Design()
    wanted = ("UNITS ", "DIEAREA", "VIAS ", "COMPONENTS ", "SPECIALNETS ", "END DESIGN")
    with open(path) as handle:
        for line in handle:
            if not line.lstrip().startswith(wanted):
                continue
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design.dbu = int(stripped.split()[3])
                if UNIT % design.dbu:
                    raise InputError(f"{path}: DEF units of {design.dbu} per um are not read")
                design.scale = UNIT // design.dbu
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) * design.scale for value in re.findall(r"-?\d+", stripped)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif re.match(r"VIAS \d+", stripped):
                read_vias(handle, design, technology)
            elif re.match(r"COMPONENTS \d+", stripped):
                read_components(handle, design)
            elif re.match(r"SPECIALNETS \d+", stripped):
                read_special(handle, design, technology)
            elif stripped.startswith("END DESIGN"):
                break
    if design.dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not design.wires and not design.via_shapes:
        raise InputError(f"{path}: no SPECIALNETS wiring")
    for name, via in technology.vias.items():
        if name not in design.vias:
            rects = [(layer, tuple(round(value * UNIT) for value in box)) for layer, box in via["rects"]]
            try:
                design.vias[name] = via_from_rects(name, rects, technology)
            except InputError:
                pass
    return design


def read_vias(handle, design, technology):
    for statement in statements(handle, "VIAS"):
        words = statement.split()
        if words[0] != "-":
            raise InputError(f"DEF VIAS: cannot read '{statement[:80]}'")
        design.vias[words[1]] = via_from_rule(words[1], words[2:], technology, design.scale)


def read_components(handle, design):
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in statements(handle, "COMPONENTS"):
        match = pattern.match(statement)
        if match is None:
            if "UNPLACED" in statement:
                continue
            raise InputError(f"DEF COMPONENTS: cannot read '{statement[:80]}'")
        name, master, x, y, orient = match.groups()
        design.components.append((name, master, int(x) * design.scale, int(y) * design.scale, orient))


def read_special(handle, design, technology):
    for statement in statements(handle, "SPECIALNETS"):
        words = statement.replace(";", " ").split()
        if words[0] != "-":
            raise InputError(f"DEF SPECIALNETS: cannot read '{statement[:80]}'")
        net = words[1]
        pins = set()
        position = 2
        while position < len(words) and words[position] == "(":
            if words[position + 1] == "*":
                pins.add(words[position + 2])
            position += 4
        design.net_pins[net] = pins
        read_routing(net, words[position:], design, technology)


def read_routing(net, words, design, technology):
    position = 0
    scale = design.scale
    while position < len(words):
        word = words[position]
        if word == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            position += 2
            if words[position - 1] == "SHIELD":
                position += 1
        elif word == "NEW":
            position += 1
        elif word == "+":
            key = words[position + 1]
            if key in ("USE", "SOURCE", "PATTERN", "WEIGHT", "ORIGINAL", "VOLTAGE", "ESTCAP", "PROPERTY"):
                position += 3
                continue
            raise InputError(f"SPECIALNETS {net}: '+ {key}' is not read")
        else:
            raise InputError(f"SPECIALNETS {net}: cannot read near '{' '.join(words[position:position + 8])}'")
        # one path: layer width [+ SHAPE s] [+ STYLE n] [+ MASK n] points and vias
        layer = words[position]
        if layer not in technology.layers:
            raise InputError(f"SPECIALNETS {net}: unknown layer {layer}")
        if words[position + 1] in ("+",):
            raise InputError(f"SPECIALNETS {net}: {layer} '+ {words[position + 2]}' is not read")
        width = int(words[position + 1]) * scale
        position += 2
        kind = "STRIPE"
        while position < len(words) and words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[position + 1] == "SHAPE":
                kind = words[position + 2]
            elif words[position + 1] == "STYLE":
                raise InputError(f"SPECIALNETS {net}: STYLE is not read")
            position += 3
        previous = None
        current_layer = layer
        while position < len(words) and words[position] not in ("NEW", "+"):
            if words[position] == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3):
                    raise InputError(f"SPECIALNETS {net}: bad point {' '.join(values)}")
                x = previous[0] if values[0] == "*" else int(values[0]) * scale
                y = previous[1] if values[1] == "*" else int(values[1]) * scale
                if len(values) == 3:
                    raise InputError(f"SPECIALNETS {net}: point extensions are not read")
                point = (x, y)
                if previous is not None:
                    add_wire(design, net, current_layer, previous, point, width, kind)
                previous = point
                position = close + 1
            elif words[position] == "MASK":
                position += 2
            else:
                name = words[position]
                position += 1
                if name not in design.vias:
                    raise InputError(f"SPECIALNETS {net}: via {name} is defined neither in the DEF nor in the technology LEF")
                if previous is None:
                    raise InputError(f"SPECIALNETS {net}: via {name} without a point")
                places = [previous]
                if position < len(words) and words[position] == "DO":
                    count_x, count_y = int(words[position + 1]), int(words[position + 3])
                    step_x, step_y = int(words[position + 5]) * scale, int(words[position + 6]) * scale
                    places = [(previous[0] + i * step_x, previous[1] + j * step_y)
                              for i in range(count_x) for j in range(count_y)]
                    position += 7
                via = design.vias[name]
                for place_point in places:
                    design.via_shapes.append((net, via, place_point))
                if current_layer == via.lower:
                    current_layer = via.upper
                elif current_layer == via.upper:
                    current_layer = via.lower


def add_wire(design, net, layer, start, end, width, kind):
    if start[0] != end[0] and start[1] != end[1]:
        raise InputError(f"SPECIALNETS {net}: diagonal {layer} wire at {start}")
    half = width // 2
    box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
           max(start[0], end[0]) + half, max(start[1], end[1]) + half)
    design.wires.append(Wire(net, layer, box, width, kind))
