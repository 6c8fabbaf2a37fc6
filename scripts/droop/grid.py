#!/usr/bin/env python3
"""Resistive model of the supply grid of pdc, its DC calibration against sign-off, and driving-point resistance."""

import argparse
import csv
import hashlib
import math
import os
import re
import sys
import time
import tomllib
import zlib
from pathlib import Path

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

RAILS = ("VDD", "VSS")
SUPPLY = 1.2
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
RAIL_PITCH = 5000
SPLIT = 4200
TIE = 1e-3
KEY = 10 ** 8
SQUARE = 100.0
GENERATOR = "scripts/droop/grid.py"

# resistor kinds, for reports
KINDS = ("rail", "wire", "via", "stack", "macro_pin", "tie")
PIN_LAYER = len(METALS)

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
SRAM_LEF_DIR = KIT / "sg13g2_sram" / "lef"


class InputError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path}: missing")
    return path


def words_of(line):
    return line.split("#", 1)[0].split()


def plain(name):
    return name.replace("\\", "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Technology LEF

def read_technology(path):
    sheet = {}
    cut = {}
    layer = None
    kind = None
    for number, line in enumerate(open(need(path, "technology LEF")), 1):
        words = words_of(line)
        if not words:
            continue
        if words[0] == "LAYER" and layer is None and len(words) == 2:
            layer, kind = words[1], None
        elif layer is not None and words[0] == "TYPE":
            kind = words[1].rstrip(";")
        elif layer is not None and words[0] == "RESISTANCE":
            try:
                if kind == "ROUTING" and words[1] == "RPERSQ":
                    sheet[layer] = float(words[2].rstrip(";"))
                elif kind == "CUT":
                    cut[layer] = float(words[1].rstrip(";"))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed RESISTANCE line") from None
        elif layer is not None and words[0] == "END" and words[1:] == [layer]:
            layer = None
    missing = [name for name in METALS if name not in sheet] + [name for name in CUTS if name not in cut]
    if missing:
        raise InputError(f"{path}: no RESISTANCE for {', '.join(missing)}")
    return sheet, cut


# Cell and macro LEF: supply pin rectangles in dbu

def read_pins(paths, dbu):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for number, line in enumerate(open(need(path, "LEF")), 1):
            words = words_of(line)
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "class": None}
                pin = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1].rstrip(";")
            elif key == "SIZE" and pin is None:
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "ORIGIN" and pin is None:
                if float(words[1]) != 0 or float(words[2]) != 0:
                    raise InputError(f"{path}:{number}: macro {macro['name']} has an origin other than 0 0")
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": None, "rects": []}
            elif pin is not None and key == "USE":
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif pin is not None and key == "LAYER":
                layer = words[1].rstrip(";")
            elif pin is not None and key == "RECT":
                values = words[1:]
                if values[0] == "MASK":
                    values = values[2:]
                try:
                    box = tuple(round(float(value.rstrip(";")) * dbu) for value in values[:4])
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed RECT") from None
                macro["pins"][pin]["rects"].append((layer, box))
            elif pin is not None and key in ("POLYGON", "PATH"):
                if macro["pins"][pin]["use"] in ("POWER", "GROUND"):
                    raise InputError(f"{path}:{number}: {key} in supply pin {pin} of {macro['name']}")
            elif pin is not None and key == "END" and words[1:] == [pin]:
                pin = None
            elif pin is None and key == "END" and words[1:] == [macro["name"]]:
                macros[macro["name"]] = macro
                macro = None
    return macros


def transform(orient, width, height):
    table = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in table:
        raise InputError(f"unknown orientation {orient}")
    return table[orient]


def placed(box, orient, size, origin):
    turn = transform(orient, *size)
    x0, y0 = turn(box[0], box[1])
    x1, y1 = turn(box[2], box[3])
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


# DEF

def statements(lines, section):
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text:
                raise InputError(f"DEF {section} ends inside a statement")
            return
        if not stripped or stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise InputError(f"DEF {section} has no END")


def read_def(path):
    design = {"dbu": None, "die": None, "vias": {}, "components": [], "special": {}, "pins": {}}
    with open(need(path, "DEF")) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif re.match(r"VIAS \d+ ;", stripped):
                for statement in statements(lines, "VIAS"):
                    read_via(statement, design)
            elif re.match(r"COMPONENTS \d+ ;", stripped):
                for statement in statements(lines, "COMPONENTS"):
                    read_component(statement, design)
            elif re.match(r"PINS \d+ ;", stripped):
                for statement in statements(lines, "PINS"):
                    read_pin(statement, design)
            elif re.match(r"SPECIALNETS \d+ ;", stripped):
                for statement in statements(lines, "SPECIALNETS"):
                    read_special(statement, design)
                break
    if design["dbu"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    for rail in RAILS:
        if rail not in design["special"]:
            raise InputError(f"{path}: no special net {rail}")
    return design


def fields(words):
    found = {}
    position = 0
    while position < len(words):
        if words[position] == "+":
            key = words[position + 1]
            position += 2
            values = []
            while position < len(words) and words[position] not in ("+", ";"):
                values.append(words[position])
                position += 1
            found[key] = values
        else:
            position += 1
    return found


def read_via(statement, design):
    words = statement.split()
    if words[0] != "-" or "+ VIARULE" not in statement:
        raise InputError(f"DEF VIAS: only generated vias are read, not '{statement[:80]}'")
    found = fields(words[2:])
    lower, cut, upper = found["LAYERS"]
    rows, columns = (int(value) for value in found.get("ROWCOL", ["1", "1"]))
    design["vias"][words[1]] = (cut, lower, upper, rows * columns)


def read_component(statement, design):
    match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if match is None:
        raise InputError(f"DEF COMPONENTS: unparsed '{statement[:100]}'")
    name, master, x, y, orient = match.groups()
    design["components"].append((name, master, int(x), int(y), orient))


def read_pin(statement, design):
    words = statement.split()
    net = words[words.index("NET") + 1] if "NET" in words else None
    if net not in RAILS:
        return
    found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if found is None:
        raise InputError(f"DEF PINS: supply pin of {net} is not placed")
    x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
    if orient != "N":
        raise InputError(f"DEF PINS: supply pin of {net} in orientation {orient}")
    for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        x0, y0, x1, y1 = (int(value) for value in box)
        design["pins"].setdefault(net, []).append((layer, (x + x0, y + y0, x + x1, y + y1)))


def read_special(statement, design):
    words = statement.replace(";", " ").split()
    net = words[1]
    terms = set()
    position = 2
    while position < len(words) and words[position] == "(":
        if words[position + 4 - 1] != ")":
            raise InputError(f"SPECIALNETS {net}: unparsed connection list")
        if words[position + 1] == "*":
            terms.add(words[position + 2])
        position += 4
    wires, vias = [], []
    layer = width = None
    points = []
    via_name = None

    def flush():
        if via_name is not None:
            if len(points) != 1:
                raise InputError(f"SPECIALNETS {net}: via {via_name} with {len(points)} points")
            vias.append((via_name, points[0]))
        elif len(points) >= 2:
            for start, end in zip(points, points[1:]):
                wires.append((layer, width, start, end))
        elif points:
            raise InputError(f"SPECIALNETS {net}: wire with one point on {layer}")

    while position < len(words):
        word = words[position]
        if word == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER") or word == "NEW":
            flush()
            position += 2 if word == "+" else 1
            layer, width = words[position], int(words[position + 1])
            points, via_name = [], None
            position += 2
        elif word == "+" and words[position + 1] == "SHAPE":
            position += 3
        elif word == "+" and words[position + 1] == "USE":
            position += 3
        elif word == "(":
            x, y = words[position + 1], words[position + 2]
            if words[position + 3] != ")":
                raise InputError(f"SPECIALNETS {net}: point with an extension value")
            last = points[-1] if points else None
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            position += 4
        elif word in design["vias"]:
            via_name = word
            position += 1
        else:
            raise InputError(f"SPECIALNETS {net}: unparsed near '{' '.join(words[position:position + 6])}'")
    flush()
    design["special"][net] = {"terms": terms, "wires": wires, "vias": vias}


# Network of one rail

class Wire:
    """A straight piece of metal of one net; nodes are held by their coordinate along it."""

    def __init__(self, layer, horizontal, centre, low, high, width, kind):
        self.layer = layer
        self.horizontal = horizontal
        self.centre = centre
        self.low = low
        self.high = high
        self.width = width
        self.kind = kind
        self.stops = set()

    def contains(self, x, y, slack=0):
        along, across = (x, y) if self.horizontal else (y, x)
        half = self.width // 2
        return self.low - slack <= along <= self.high + slack and abs(across - self.centre) <= half + slack

    def point(self, along):
        return (along, self.centre) if self.horizontal else (self.centre, along)

    def box(self):
        half = self.width // 2
        if self.horizontal:
            return (self.low, self.centre - half, self.high, self.centre + half)
        return (self.centre - half, self.low, self.centre + half, self.high)


def merge_wires(pieces):
    # Collinear pieces that overlap or abut become one wire, so overlapping shapes are not counted twice.
    groups = {}
    for piece in pieces:
        groups.setdefault((piece.layer, piece.horizontal, piece.centre), []).append(piece)
    merged = []
    for group in groups.values():
        group.sort(key=lambda piece: piece.low)
        current = None
        for piece in group:
            if current is not None and piece.low <= current.high:
                if piece.width != current.width:
                    raise InputError(f"{piece.layer}: overlapping wires of widths {current.width} and {piece.width} "
                                     f"on the line {piece.centre / 1000} um")
                current.high = max(current.high, piece.high)
            else:
                current = Wire(piece.layer, piece.horizontal, piece.centre, piece.low, piece.high, piece.width, piece.kind)
                merged.append(current)
    return merged


class Builder:
    def __init__(self, rail):
        self.rail = rail
        self.nodes = {}
        self.pin_points = {}
        self.a, self.b, self.ohm, self.kind = [], [], [], []

    def pin_node(self, key, point):
        if key in self.nodes:
            raise InputError(f"{self.rail}: pin node {key} made twice")
        self.pin_points[key] = point
        index = self.nodes[key] = len(self.nodes)
        return index

    def node(self, layer, x, y):
        key = (layer, x, y)
        index = self.nodes.get(key)
        if index is None:
            index = self.nodes[key] = len(self.nodes)
        return index

    def resistor(self, first, second, ohms, kind):
        if first == second:
            raise InputError(f"{self.rail}: resistor with both ends on one node")
        self.a.append(first)
        self.b.append(second)
        self.ohm.append(ohms)
        self.kind.append(KINDS.index(kind))


class Finder:
    """Wires of one layer by their centre line, for point look-ups."""

    def __init__(self, wires):
        self.groups = []
        for horizontal in (True, False):
            own = sorted((wire for wire in wires if wire.horizontal == horizontal), key=lambda wire: wire.centre)
            centres = np.array([wire.centre for wire in own], dtype=np.int64)
            reach = max((wire.width // 2 for wire in own), default=0)
            self.groups.append((horizontal, own, centres, reach))

    def at(self, x, y):
        hits = []
        for horizontal, own, centres, reach in self.groups:
            across = y if horizontal else x
            start = np.searchsorted(centres, across - reach, side="left")
            end = np.searchsorted(centres, across + reach, side="right")
            hits.extend(wire for wire in own[start:end] if wire.contains(x, y))
        return hits


def wire_of_box(layer, box, kind):
    x0, y0, x1, y1 = box
    if x1 - x0 <= y1 - y0:
        return Wire(layer, False, (x0 + x1) // 2, y0, y1, x1 - x0, kind)
    return Wire(layer, True, (y0 + y1) // 2, x0, x1, y1 - y0, kind)


def centre_of(boxes):
    # the IR analysis places a pin at the mean of its shapes' centres, not at their bounding box's
    return (sum(box[0] + box[2] for box in boxes) // (2 * len(boxes)),
            sum(box[1] + box[3] for box in boxes) // (2 * len(boxes)))


def wire_of_piece(layer, width, start, end, kind):
    if start[1] == end[1]:
        return Wire(layer, True, start[1], min(start[0], end[0]), max(start[0], end[0]), width, kind)
    if start[0] == end[0]:
        return Wire(layer, False, start[0], min(start[1], end[1]), max(start[1], end[1]), width, kind)
    raise InputError(f"diagonal wire on {layer} from {start} to {end}")


def pin_mesh(rail, rects, sheet, builder):
    """Metal1 of one rail as the IR analysis meshes it.

    The rail and the cells' pin shapes are merged and cut into vertical slices. A node sits at the
    middle of every edge that two slices share, and the nodes of a slice are chained with
    R = rho x offset / extent, the offset taken along the larger of dx and dy. Returns the nodes.
    """
    rects = sorted(rects)
    edges = sorted({box[0] for box in rects} | {box[2] for box in rects})
    columns = []
    active = []
    position = 0
    for left, right in zip(edges, edges[1:]):
        while position < len(rects) and rects[position][0] <= left:
            active.append(rects[position])
            position += 1
        active = [box for box in active if box[2] > left]
        spans = []
        for box in sorted(active, key=lambda box: box[1]):
            if spans and box[1] <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], box[3])
            else:
                spans.append([box[1], box[3]])
        spans = [tuple(span) for span in spans]
        if not spans:
            continue
        if columns and columns[-1][1] == left and columns[-1][2] == spans:
            columns[-1][1] = right
        else:
            columns.append([left, right, spans])

    members = {}
    for number, (first, second) in enumerate(zip(columns, columns[1:])):
        if first[1] != second[0]:
            continue
        for low_a, high_a in first[2]:
            for low_b, high_b in second[2]:
                low, high = max(low_a, low_b), min(high_a, high_b)
                if high > low:
                    point = (first[1], (low + high) // 2)
                    members.setdefault((number, low_a), []).append(point)
                    members.setdefault((number + 1, low_b), []).append(point)
    if not members:
        raise InputError(f"{rail}: a Metal1 rail without cells")

    nodes = set()
    for (number, low), points in members.items():
        column = columns[number]
        width = column[1] - column[0]
        height = dict(column[2])[low] - low
        points = sorted(set(points))
        filled = [points[0]]
        for point in points[1:]:
            start = filled[-1]
            gap = point[0] - start[0]
            if gap > SPLIT and gap >= abs(point[1] - start[1]):
                count = math.ceil(gap / SPLIT)
                filled.extend((start[0] + gap * step // count, point[1]) for step in range(1, count))
            filled.append(point)
        indices = [builder.node("Metal1", x, y) for x, y in filled]
        nodes.update(points)
        for (xa, ya), (xb, yb), first, second in zip(filled, filled[1:], indices, indices[1:]):
            dx, dy = abs(xb - xa), abs(yb - ya)
            ohms = sheet["Metal1"] * (dx / height if dx >= dy else dy / width)
            builder.resistor(first, second, max(ohms, 1e-6), "rail")
    return nodes


class RailNodes:
    """Metal1 nodes of one rail in (x, y) order, for the IR analysis's choice of a pin's node."""

    def __init__(self, points):
        order = sorted(points)
        self.x = np.array([point[0] for point in order], dtype=np.int64)
        self.y = np.array([point[1] for point in order], dtype=np.int64)
        self.key = self.x * KEY + self.y

    def left_of(self, x, y):
        # The analysis ties each pin shape to the last node at or before the shape's centre in
        # (x, y) order, or to the first node of the rail if there is none before it. This choice
        # was read off its network and matches 98.5% of the cells of the r49 layout exactly.
        position = int(np.searchsorted(self.key, x * KEY + y, side="right")) - 1
        position = max(position, 0)
        return int(self.x[position]), int(self.y[position])

    def nearest(self, x, y):
        start = np.searchsorted(self.x, x - 20000, side="left")
        end = np.searchsorted(self.x, x + 20000, side="right")
        if start == end:
            raise InputError(f"no Metal1 node within 20 um of ({x / 1000}, {y / 1000})")
        distance = np.hypot(self.x[start:end] - x, self.y[start:end] - y)
        best = start + int(np.argmin(distance))
        return int(self.x[best]), int(self.y[best])


def build_rail(rail, design, macros, sheet, cut, taps, mesh):
    special = design["special"][rail]
    pieces = []
    for layer, width, start, end in special["wires"]:
        if layer not in METALS:
            raise InputError(f"{rail}: wire on {layer}")
        if layer == "Metal3" and width <= 200 and max(abs(start[0] - end[0]), abs(start[1] - end[1])) <= 1000:
            continue  # fill patches inside the rail stacks; the stack is modelled by its cuts
        pieces.append(wire_of_piece(layer, width, start, end, "rail" if layer == "Metal1" else "wire"))
    for layer, box in design["pins"].get(rail, []):
        pieces.append(wire_of_box(layer, box, "wire"))

    # supply pins of macros and cells
    terms = special["terms"] | {rail}
    macro_pins = {}
    cells = []
    for index, (name, master, x, y, orient) in enumerate(design["components"]):
        lef = macros.get(master)
        if lef is None:
            raise InputError(f"{name}: no LEF for {master}")
        own = {pin: [(layer, placed(box, orient, lef["size"], (x, y))) for layer, box in data["rects"]]
               for pin, data in lef["pins"].items() if pin in terms}
        if not own:
            continue
        if lef["class"] == "BLOCK":
            macro_pins[index] = own
            pieces.extend(wire_of_box(layer, box, "macro_pin") for boxes in own.values() for layer, box in boxes)
        else:
            metal1 = [box for boxes in own.values() for layer, box in boxes if layer == "Metal1"]
            if not metal1:
                raise InputError(f"{name}: no Metal1 supply pin on {rail}")
            widest = max(metal1, key=lambda box: box[2] - box[0])
            cells.append((index, widest, metal1))
    # Abutting macros continue each other's supply columns, which the merge joins as the IR
    # analysis does.
    wires = merge_wires(pieces)

    by_layer = {layer: [wire for wire in wires if wire.layer == layer] for layer in METALS}
    finder = {layer: Finder(by_layer[layer]) for layer in METALS}
    builder = Builder(rail)
    missing_landing = {}
    rails = {}
    for wire in by_layer["Metal1"]:
        if not wire.horizontal:
            raise InputError(f"{rail}: vertical Metal1 wire at x = {wire.centre / 1000}")
        rails.setdefault(wire.centre, []).append(wire)

    def rail_of(box, x):
        centre = (box[1] + box[3]) // 2
        found = next((wire for wire in rails.get(centre, []) if wire.low <= x <= wire.high), None)
        if found is None:
            found = next((wire for middle, row in rails.items() if box[1] <= middle <= box[3]
                          for wire in row if wire.low <= x <= wire.high), None)
        return found

    # cells to their rails
    on_rail = {}
    for index, widest, boxes in cells:
        found = rail_of(widest, (widest[0] + widest[2]) // 2)
        if found is None:
            raise InputError(f"{design['components'][index][0]}: its {rail} pin lies on no rail")
        on_rail.setdefault(id(found), []).append((index, widest, boxes))

    # Metal1
    rail_nodes = {}
    if mesh == "pins":
        for wire in by_layer["Metal1"]:
            half = wire.width // 2
            rects = [(wire.low, wire.centre - half, wire.high, wire.centre + half)]
            rects.extend(box for index, widest, boxes in on_rail.get(id(wire), []) for box in boxes)
            rail_nodes[id(wire)] = RailNodes(pin_mesh(rail, rects, sheet, builder))

    def land(layer, x, y):
        hits = finder[layer].at(x, y)
        if not hits:
            missing_landing[layer] = missing_landing.get(layer, 0) + 1
            return builder.node(layer, x, y)
        first = None
        for wire in hits:
            if layer == "Metal1" and mesh == "pins":
                index = builder.nodes[("Metal1", *rail_nodes[id(wire)].nearest(x, y))]
            else:
                along = x if wire.horizontal else y
                wire.stops.add(along)
                index = builder.node(layer, *wire.point(along))
            if first is None:
                first = index
            elif index != first:
                builder.resistor(first, index, TIE, "wire")
        return first

    # vias
    for name, (x, y) in special["vias"]:
        cut_layer, lower, upper, cuts = design["vias"][name]
        if cut_layer not in cut:
            raise InputError(f"{rail}: via {name} on {cut_layer}")
        bottom = land(lower, x, y)
        top = land(upper, x, y)
        builder.resistor(bottom, top, cut[cut_layer] / cuts, "stack" if cuts <= 2 else "via")

    # same-layer crossings of a horizontal and a vertical wire
    for layer in METALS:
        across = [wire for wire in by_layer[layer] if wire.horizontal]
        down = [wire for wire in by_layer[layer] if not wire.horizontal]
        for first in across:
            for second in down:
                if first.low <= second.centre <= first.high and second.low <= first.centre <= second.high:
                    first.stops.add(second.centre)
                    second.stops.add(first.centre)

    # taps
    tap_nodes = []
    for layer, tx, ty in taps:
        if not finder[layer].at(tx, ty):
            raise InputError(f"{rail}: tap ({tx / 1000}, {ty / 1000}) lies on no {layer} wire of the rail")
        tap_nodes.append(land(layer, tx, ty))

    # the tie point of each macro pin shape, on columns that a via reaches
    column_ties = {}
    bare = 0
    for index, own in macro_pins.items():
        for pin, boxes in own.items():
            for layer, box in boxes:
                x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
                wire = finder[layer].at(x, y)[0]
                if not wire.stops:
                    bare += 1
                    continue
                along = x if wire.horizontal else y
                wire.stops.add(along)
                column_ties.setdefault((index, pin), []).append((wire.layer, *wire.point(along)))

    # plain rails: a stop every RAIL_PITCH at most, so that each cell finds a node close by
    if mesh == "rails":
        for wire in by_layer["Metal1"]:
            wire.stops.update((wire.low, wire.high))
            ordered = sorted(wire.stops)
            for start, end in zip(ordered, ordered[1:]):
                count = math.ceil((end - start) / RAIL_PITCH)
                wire.stops.update(start + (end - start) * step // count for step in range(1, count))

    for wire in wires:
        if wire.layer == "Metal1" and mesh == "pins" or not wire.stops:
            continue
        ordered = sorted(wire.stops)
        indices = [builder.node(wire.layer, *wire.point(along)) for along in ordered]
        for (start, first), (end, second) in zip(zip(ordered, indices), zip(ordered[1:], indices[1:])):
            ohms = sheet[wire.layer] * (end - start) / wire.width
            builder.resistor(first, second, max(ohms, 1e-6), wire.kind)

    # attachments: on the pin mesh a cell's pin node is tied to one mesh node for each of its pin
    # shapes, as the IR analysis ties it; on plain rails the cell sits on the nearest rail node
    att_inst, att_node, att_share = [], [], []
    for wire in by_layer["Metal1"]:
        members = on_rail.get(id(wire), [])
        if mesh == "rails":
            stops = np.array(sorted(wire.stops))
            for index, widest, boxes in members:
                x = (widest[0] + widest[2]) // 2
                position = np.searchsorted(stops, x)
                along = min((stops[max(position - 1, 0)], stops[min(position, len(stops) - 1)]),
                            key=lambda value: abs(value - x))
                att_inst.append(index)
                att_node.append(builder.nodes[("Metal1", *wire.point(int(along)))])
            continue
        nodes = rail_nodes[id(wire)]
        for index, widest, boxes in members:
            chosen = sorted({nodes.left_of((box[0] + box[2]) // 2, (box[1] + box[3]) // 2) for box in boxes})
            targets = [builder.nodes[("Metal1", *point)] for point in chosen]
            att_inst.append(index)
            att_node.append(tie(builder, ("cell", index), targets, centre_of(boxes)))
    att_share.extend([1.0] * len(att_inst))
    att_term = [""] * len(att_inst)

    # A macro pin is one node tied to the middle of each of its Metal4 shapes, as the IR analysis
    # ties it. Tying every via landing instead would short the columns between the macro straps
    # and lower the drop over a macro by some 0.2 mV in the BIST windows.
    for index, own in macro_pins.items():
        ends = []
        for pin, boxes in own.items():
            targets = sorted({builder.nodes[key] for key in column_ties.get((index, pin), [])})
            if targets:
                ends.append((tie(builder, ("macro", index, pin), targets, centre_of([box for layer, box in boxes])), pin))
        if not ends:
            raise InputError(f"{design['components'][index][0]}: no via lands on its {rail} pins")
        for node, pin in ends:
            att_inst.append(index)
            att_node.append(node)
            att_share.append(1.0 / len(ends))
            att_term.append(pin)

    count = len(builder.nodes)
    layer_of = np.zeros(count, dtype=np.int8)
    xs = np.zeros(count, dtype=np.int64)
    ys = np.zeros(count, dtype=np.int64)
    for key, index in builder.nodes.items():
        if key[0] in METALS:
            layer_of[index] = METALS.index(key[0])
            xs[index], ys[index] = key[1], key[2]
        else:
            layer_of[index] = PIN_LAYER
    for key, (x, y) in builder.pin_points.items():
        xs[builder.nodes[key]], ys[builder.nodes[key]] = x, y
    return {
        "layer": layer_of, "x": xs, "y": ys,
        "a": np.array(builder.a, dtype=np.int64), "b": np.array(builder.b, dtype=np.int64),
        "ohm": np.array(builder.ohm), "kind": np.array(builder.kind, dtype=np.int8),
        "taps": np.array(tap_nodes, dtype=np.int64),
        "att_inst": np.array(att_inst, dtype=np.int64), "att_node": np.array(att_node, dtype=np.int64),
        "att_share": np.array(att_share), "att_term": np.array(att_term),
        "notes": {"unlanded": missing_landing, "bare_macro_columns": bare},
    }


def tie(builder, key, targets, point):
    if len(targets) == 1:
        return targets[0]
    node = builder.pin_node(key, point)
    for target in targets:
        builder.resistor(node, target, TIE, "tie")
    return node


def read_taps(path, dbu):
    text = need(path, "sign-off configuration").read_text()
    taps = {}
    for rail in RAILS:
        found = re.search(r"^sources\.%s\s*=\s*\[(.*?)\]\s*$" % rail, text, re.S | re.M)
        if found is None:
            raise InputError(f"{path}: no [power] sources.{rail}")
        points = re.findall(r'\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]', found.group(1))
        if len(points) != 6:
            raise InputError(f"{path}: sources.{rail} holds {len(points)} taps, not 6")
        taps[rail] = [(layer, round(float(x) * dbu), round(float(y) * dbu)) for layer, x, y in points]
    return taps


def build(arguments):
    started = time.time()
    sheet, cut = read_technology(arguments.tech_lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    lefs = [arguments.cell_lef] + sorted(Path(arguments.sram_lef_dir).glob("*.lef"))
    macros = read_pins(lefs, dbu)
    taps = read_taps(arguments.config, dbu)
    names = [component[0] for component in design["components"]]
    if len({plain(name) for name in names}) != len(names):
        raise InputError("two instance names differ only by their escapes")
    saved = {
        "names": np.array(names), "cells": np.array([component[1] for component in design["components"]]),
        "die": np.array(design["die"]), "dbu": np.array(dbu),
        "metals": np.array(METALS + ("pin",)), "kinds": np.array(KINDS), "mesh": np.array(arguments.mesh),
        "sheet": np.array([sheet[layer] for layer in METALS]), "cut": np.array([cut[layer] for layer in CUTS]),
        "def_sha256": np.array(digest(arguments.def_file)), "def_path": np.array(str(arguments.def_file)),
    }
    for rail in RAILS:
        model = build_rail(rail, design, macros, sheet, cut, taps[rail], arguments.mesh)
        notes = model.pop("notes")
        for key, value in model.items():
            saved[f"{rail}_{key}"] = value
        counts = np.bincount(model["layer"], minlength=len(METALS) + 1)
        print(f"{rail}: {len(model['x'])} nodes ({', '.join(f'{layer} {count}' for layer, count in zip(METALS + ('pin',), counts))}), "
              f"{len(model['ohm'])} resistors, {len(set(model['att_inst']))} instances attached")
        print(f"{rail}: via landings on no wire: "
              f"{', '.join(f'{layer} {count}' for layer, count in sorted(notes['unlanded'].items())) or 'none'}; "
              f"macro pin columns without a via {notes['bare_macro_columns']}")
    np.savez_compressed(arguments.output, **saved)
    print(f"sheet resistance (ohm/sq): {', '.join(f'{layer} {sheet[layer]}' for layer in METALS)}")
    print(f"via resistance (ohm/cut): {', '.join(f'{layer} {cut[layer]}' for layer in CUTS)}")
    print(f"model written to {arguments.output} in {time.time() - started:.1f} s")


# Solving

class Rail:
    """One rail of a saved model, reduced for solving, with its conductance over the free nodes.

    Ties of 1 mOhm or less are shorted, which moves no node by more than a few uV, and chains of
    nodes that carry no current or capacitance are replaced by their series resistance, which is
    exact. By the maximum principle the worst drop of the removed nodes never exceeds that of
    the nodes that remain.
    """

    def __init__(self, model, rail, reduce=True):
        self.rail = rail
        self.names = model["names"]
        self.die = model["die"] / float(model["dbu"])
        layer = model[f"{rail}_layer"]
        a, b, ohm = model[f"{rail}_a"], model[f"{rail}_b"], model[f"{rail}_ohm"]
        taps, att_node = model[f"{rail}_taps"], model[f"{rail}_att_node"]
        count = len(layer)
        if len(taps) == 0:
            raise InputError(f"{rail}: no taps")
        if len(a) == 0 or np.any(ohm <= 0) or not np.all(np.isfinite(ohm)):
            raise InputError(f"{rail}: no resistors, or a resistor that is not positive")
        if min(a.min(), b.min()) < 0 or max(a.max(), b.max()) >= count or np.any(a == b):
            raise InputError(f"{rail}: a resistor names a node that does not exist or both ends alike")
        if np.any(att_node < 0) or np.any(att_node >= count) or np.any(taps >= count):
            raise InputError(f"{rail}: an attachment or tap names a node that does not exist")
        check_connected(a, b, taps, rail, count)
        keep = np.zeros(count, dtype=bool)
        keep[taps] = True
        keep[att_node] = True
        if reduce:
            mapping, a, b, ohm = shorten(a, b, ohm, count, keep)
        else:
            mapping = np.arange(count)
        alive = np.unique(mapping[mapping >= 0])
        order = np.full(count, -1)
        order[alive] = np.arange(len(alive))
        self.of_model = np.where(mapping >= 0, order[np.maximum(mapping, 0)], -1)
        # each reduced node takes the place of its lowest-layer member
        members = np.nonzero(self.of_model >= 0)[0]
        ranked = members[np.lexsort((layer[members], self.of_model[members]))]
        starts = np.r_[True, self.of_model[ranked][1:] != self.of_model[ranked][:-1]]
        representative = ranked[starts]
        self.layer = layer[representative]
        self.x = model[f"{rail}_x"][representative] / float(model["dbu"])
        self.y = model[f"{rail}_y"][representative] / float(model["dbu"])
        self.a, self.b, self.ohm = order[a], order[b], ohm
        self.taps = np.unique(self.of_model[taps])
        self.count = len(alive)
        self.att_inst = model[f"{rail}_att_inst"]
        self.att_node = self.of_model[att_node]
        self.att_share = model[f"{rail}_att_share"]
        conductance = 1.0 / self.ohm
        matrix = sparse.coo_matrix(
            (np.concatenate([conductance, conductance, -conductance, -conductance]),
             (np.concatenate([self.a, self.b, self.a, self.b]), np.concatenate([self.a, self.b, self.b, self.a]))),
            shape=(self.count, self.count)).tocsr()
        fixed = np.zeros(self.count, dtype=bool)
        fixed[self.taps] = True
        self.free = np.nonzero(~fixed)[0]
        self.conductance = matrix[self.free][:, self.free].tocsc()
        self.instance_map = sparse.csr_matrix(
            (self.att_share, (self.att_node, self.att_inst)), shape=(self.count, len(self.names)))
        self._dc = None

    def dc(self):
        if self._dc is None:
            self._dc = factor(self.conductance)
        return self._dc

    def node_currents(self, instance_current):
        return self.instance_map @ instance_current

    def drop(self, node_current):
        drop = np.zeros(self.count)
        drop[self.free] = self.dc().solve(node_current[self.free])
        return drop

    def instance_drop(self, drop):
        # a macro's drop is the mean over its pin nodes, as its shares weigh them
        weights = self.instance_map.T @ np.ones(self.count)
        with np.errstate(invalid="ignore", divide="ignore"):
            return (self.instance_map.T @ drop) / weights


def factor(matrix):
    # The matrix is symmetric positive definite, so the diagonal is taken as pivot and the
    # ordering is made on A + A^T; this halves the fill of the default ordering.
    return linalg.splu(matrix.tocsc(), permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0,
                       options={"SymmetricMode": True})


def shorten(a, b, ohm, count, keep):
    """Shorts the ties and removes chains of plain nodes; returns the node mapping and resistors."""
    from scipy.sparse.csgraph import connected_components
    tie = ohm <= TIE
    graph = sparse.coo_matrix((np.ones(int(tie.sum())), (a[tie], b[tie])), shape=(count, count))
    mapping = connected_components(graph, directed=False)[1]
    keep_group = np.zeros(count, dtype=bool)
    keep_group[mapping[keep]] = True
    a, b, ohm = mapping[a[~tie]], mapping[b[~tie]], ohm[~tie]
    loop = a == b
    a, b, ohm = a[~loop], b[~loop], ohm[~loop]
    alive = np.zeros(count, dtype=bool)
    alive[mapping] = True
    while True:
        degree = np.bincount(a, minlength=count) + np.bincount(b, minlength=count)
        dead = alive & ~keep_group & (degree <= 1)
        if dead.any():
            alive &= ~dead
            used = ~(dead[a] | dead[b])
            a, b, ohm = a[used], b[used], ohm[used]
            continue
        plain = alive & ~keep_group & (degree == 2)
        if not plain.any():
            break
        inner = plain[a] & plain[b]
        graph = sparse.coo_matrix((np.ones(int(inner.sum())), (a[inner], b[inner])), shape=(count, count))
        label = connected_components(graph, directed=False)[1]
        touching = plain[a] | plain[b]
        owner = np.where(plain[a], label[a], label[b])
        total = np.bincount(owner[touching], weights=ohm[touching], minlength=count)
        border = touching & ~inner
        outside = np.where(plain[a[border]], b[border], a[border])
        group = owner[border]
        order = np.argsort(group, kind="stable")
        group, outside = group[order], outside[order]
        groups, starts, sizes = np.unique(group, return_index=True, return_counts=True)
        chain = sizes == 2
        if not chain.any():
            break
        removable = np.zeros(count, dtype=bool)
        removable[groups[chain]] = True
        removed = plain & removable[label]
        used = ~(removed[a] | removed[b])
        ends = (outside[starts[chain]], outside[starts[chain] + 1])
        a = np.concatenate([a[used], ends[0]])
        b = np.concatenate([b[used], ends[1]])
        ohm = np.concatenate([ohm[used], total[groups[chain]]])
        loop = a == b
        a, b, ohm = a[~loop], b[~loop], ohm[~loop]
        alive &= ~removed
    final = np.where(alive[mapping], mapping, -1)
    return final, a, b, ohm


def check_connected(a, b, taps, rail, count):
    from scipy.sparse.csgraph import connected_components
    graph = sparse.coo_matrix((np.ones(len(a)), (a, b)), shape=(count, count))
    labels = connected_components(graph, directed=False)[1]
    fed = np.isin(labels, np.unique(labels[taps]))
    if not fed.all():
        raise InputError(f"{rail}: {int((~fed).sum())} nodes have no path to a tap")


def read_network(path):
    """A small hand-written network in the model's form; both rails get the same one.

    Lines: node NAME X Y (um), res NODE NODE OHMS, tap NODE, inst NAME NODE..., and '#' comments.
    """
    nodes, resistors, taps, instances = {}, [], [], {}
    for number, line in enumerate(open(need(path, "network")), 1):
        words = words_of(line)
        if not words:
            continue
        where = f"{path}:{number}"
        try:
            if words[0] == "node" and len(words) == 4:
                if words[1] in nodes:
                    raise InputError(f"{where}: node {words[1]} given twice")
                nodes[words[1]] = (len(nodes), float(words[2]), float(words[3]))
            elif words[0] == "res" and len(words) == 4:
                resistors.append((words[1], words[2], float(words[3]), where))
            elif words[0] == "tap" and len(words) == 2:
                taps.append((words[1], where))
            elif words[0] == "inst" and len(words) >= 3:
                if words[1] in instances:
                    raise InputError(f"{where}: instance {words[1]} given twice")
                instances[words[1]] = (words[2:], where)
            else:
                raise InputError(f"{where}: unparsed line")
        except ValueError:
            raise InputError(f"{where}: unparsed number") from None

    def index(name, where):
        if name not in nodes:
            raise InputError(f"{where}: unknown node {name}")
        return nodes[name][0]

    a = [index(first, where) for first, second, ohms, where in resistors]
    b = [index(second, where) for first, second, ohms, where in resistors]
    tap_nodes = [index(name, where) for name, where in taps]
    names = list(instances)
    att_inst, att_node, att_share = [], [], []
    for number, name in enumerate(names):
        targets, where = instances[name]
        for target in targets:
            att_inst.append(number)
            att_node.append(index(target, where))
            att_share.append(1.0 / len(targets))
    xs = np.array([round(x * 1000) for _, x, _ in nodes.values()], dtype=np.int64)
    ys = np.array([round(y * 1000) for _, _, y in nodes.values()], dtype=np.int64)
    model = {"names": np.array(names), "cells": np.array(["network"] * len(names)), "dbu": np.array(1000),
             "die": np.array([0, 0, int(xs.max(initial=0)) + 1, int(ys.max(initial=0)) + 1]), "mesh": np.array("network")}
    for rail in RAILS:
        model.update({
            f"{rail}_layer": np.zeros(len(nodes), dtype=np.int8), f"{rail}_x": xs, f"{rail}_y": ys,
            f"{rail}_a": np.array(a, dtype=np.int64), f"{rail}_b": np.array(b, dtype=np.int64),
            f"{rail}_ohm": np.array([ohms for _, _, ohms, _ in resistors]),
            f"{rail}_kind": np.full(len(resistors), KINDS.index("wire"), dtype=np.int8),
            f"{rail}_taps": np.array(tap_nodes, dtype=np.int64),
            f"{rail}_att_inst": np.array(att_inst, dtype=np.int64), f"{rail}_att_node": np.array(att_node, dtype=np.int64),
            f"{rail}_att_share": np.array(att_share), f"{rail}_att_term": np.array([""] * len(att_inst))})
    model["node_names"] = np.array(list(nodes))
    return model


def load(path):
    if str(path).endswith(".txt"):
        return read_network(path)
    with np.load(need(path, "grid model"), allow_pickle=False) as saved:
        model = {key: saved[key] for key in saved.files}
    for key in ("names", "dbu", "die", "VDD_x", "VSS_x"):
        if key not in model:
            raise InputError(f"{path}: no {key} in the model")
    return model


# DC calibration against sign-off

def read_log(path):
    text = need(path, "IR log").read_text()
    found = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(r"^%s\s*:\s*([-+.\deE]+)\s*(\w+)" % label, text, re.M)
        if match is None:
            raise InputError(f"{path}: no '{label}' line")
        found[key] = float(match.group(1))
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{path}: the analysis did not finish")
    return found


def read_powers(path):
    powers = {}
    with open(need(path, "instance powers")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise InputError(f"{path}: unexpected header")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            cells = line.rstrip("\n").split("\t")
            try:
                powers[cells[0]] = float(cells[column])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line") from None
    return powers


def read_voltages(path):
    rows = []
    with open(need(path, "pin voltages")) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line") from None
    if not rows:
        raise InputError(f"{path}: no pins")
    return rows


def squares_of(x, y):
    return np.floor(np.asarray(x) / SQUARE).astype(int), np.floor(np.asarray(y) / SQUARE).astype(int)


def worst_by_square(x, y, value, shape):
    grid = np.full(shape, np.nan)
    column, row = squares_of(x, y)
    order = np.argsort(value)
    grid[row[order], column[order]] = value[order]
    return grid


def instance_currents(model, powers, supply):
    names = model["names"]
    current = np.zeros(len(names))
    unknown = set(powers)
    for index, name in enumerate(names):
        key = plain(str(name))
        if key in powers:
            current[index] = powers[key] / supply
            unknown.discard(key)
    if unknown:
        raise InputError(f"{len(unknown)} instances with power are not in the layout, e.g. {sorted(unknown)[0]}")
    return current


def read_macro_mw(path):
    """The [power] macro_mw keys of a sign-off configuration, per macro type in W"""
    try:
        settings = tomllib.loads(need(path, "macro power settings").read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    values = settings.get("power", {}).get("macro_mw", {})
    if not isinstance(values, dict) or not all(isinstance(value, (int, float)) for value in values.values()):
        raise InputError(f"{path}: [power] macro_mw must map macro types to numbers")
    return {cell: value * 1e-3 for cell, value in values.items()}


def calibrate_one(model, rails, signoff, out_dir, tag, report, macro_mw=None):
    folder = Path(signoff)
    powers = read_powers(folder / "power" / "instances.tsv")
    # Sign-off adds each macro type's macro_mw to the timer's figure of its instances
    if macro_mw:
        cells = {str(name).replace("\\", ""): str(cell) for name, cell in zip(model["names"], model["cells"])}
        for name in powers:
            powers[name] += macro_mw.get(cells.get(name, ""), 0.0)
    index_of = {str(name): index for index, name in enumerate(model["names"])}
    die = model["die"] / float(model["dbu"])
    shape = (int(math.ceil(die[3] / SQUARE)), int(math.ceil(die[2] / SQUARE)))
    misses = 0
    for rail in RAILS:
        log = read_log(folder / "ir" / f"{rail}.log")
        if rail == "VDD" and abs(log["supply"] - SUPPLY) > 1e-6:
            raise InputError(f"{folder}/ir/{rail}.log: supply {log['supply']} V, not {SUPPLY} V")
        total = sum(powers.values())
        if abs(total - log["power"]) > 0.006 * log["power"]:
            raise InputError(f"{folder}/ir/{rail}.log: total power {log['power']} W against {total:.4e} W of the instances")
        current = instance_currents(model, powers, SUPPLY)
        state = rails[rail]
        drop = state.drop(state.node_currents(current))
        ours_instance = state.instance_drop(drop)
        level = SUPPLY if rail == "VDD" else 0.0
        so_x, so_y, so_drop, our_drop, where = [], [], [], [], []
        for name, term, x, y, volts in read_voltages(folder / "ir" / f"{rail}.voltage.csv"):
            index = index_of.get(name)
            if index is None:
                raise InputError(f"{rail}: sign-off pin of unknown instance {name}")
            so_x.append(x)
            so_y.append(y)
            so_drop.append(abs(volts - level))
            if str(model["cells"][index]).startswith("RM_IHPSG13"):
                our_drop.append(macro_pin_drop(model, state, drop, index, term))
            else:
                our_drop.append(ours_instance[index])
            where.append(name)
        so_x, so_y = np.array(so_x), np.array(so_y)
        so_drop, our_drop = np.array(so_drop), np.array(our_drop)
        if np.isnan(our_drop).any():
            raise InputError(f"{rail}: {int(np.isnan(our_drop).sum())} sign-off pins have no node in the model")
        so_map = worst_by_square(so_x, so_y, so_drop, shape)
        our_map = worst_by_square(so_x, so_y, our_drop, shape)
        so_worst, our_worst = so_drop.max(), our_drop.max()
        rail_ok = abs(our_worst - so_worst) <= 0.05 * so_worst
        allowed = np.maximum(0.05 * so_map, 0.2e-3)
        filled = ~np.isnan(so_map)
        outside = filled & (np.abs(our_map - so_map) > allowed)
        worst_gap = np.nanmax(np.abs(our_map - so_map))
        so_at, our_at = int(np.argmax(so_drop)), int(np.argmax(our_drop))
        line = (f"{tag} {rail}: worst drop sign-off {so_worst * 1e3:.3f} mV ({where[so_at]}), "
                f"model {our_worst * 1e3:.3f} mV ({where[our_at]}), {100 * (our_worst / so_worst - 1):+.2f}%; "
                f"mean {so_drop.mean() * 1e3:.3f} / {our_drop.mean() * 1e3:.3f} mV; "
                f"squares outside tolerance {int(outside.sum())} of {int(filled.sum())}, "
                f"largest square gap {worst_gap * 1e3:.3f} mV; {'PASS' if rail_ok and not outside.any() else 'FAIL'}")
        report(line)
        for row, column in zip(*np.nonzero(outside)):
            report(f"    square ({column * SQUARE:.0f}, {row * SQUARE:.0f}): sign-off {so_map[row, column] * 1e3:.3f} mV, "
                   f"model {our_map[row, column] * 1e3:.3f} mV")
        if not rail_ok or outside.any():
            misses += 1
        if out_dir is not None:
            high, span = write_maps(Path(out_dir) / f"{tag}_{rail}_map.png", our_map, so_map)
            report(f"    map {tag}_{rail}_map.png: model and sign-off from 0 (blue) to {high * 1e3:.3f} mV (dark red), "
                   f"difference from -{span * 1e3:.3f} mV (blue) to +{span * 1e3:.3f} mV (red)")
    return misses


def macro_pin_drop(model, state, drop, index, term):
    # the drop of the macro's own pin node for that supply pin
    rows = np.nonzero((state.att_inst == index) & (model[f"{state.rail}_att_term"] == term))[0]
    if len(rows) != 1:
        return np.nan
    return drop[state.att_node[rows[0]]]


def calibrate(arguments):
    model = load(arguments.model)
    rails = {rail: Rail(model, rail) for rail in RAILS}
    out = Path(arguments.out_dir) if arguments.out_dir else None
    if out is not None:
        out.mkdir(parents=True, exist_ok=True)
    lines = []

    def report(text):
        print(text, flush=True)
        lines.append(text)

    macro_mw = read_macro_mw(arguments.macro_power) if arguments.macro_power else None
    misses = 0
    for folder in arguments.signoff:
        misses += calibrate_one(model, rails, folder, out, Path(folder).name, report, macro_mw)
    if arguments.record:
        with open(arguments.record, "a") as handle:
            handle.write("\n".join(lines) + "\n")
    if misses:
        print(f"FAIL: {misses} rail(s) outside the calibration tolerance")
        return 1
    print("PASS: every rail within the calibration tolerance")
    return 0


# Driving-point resistance

def resistance(arguments):
    model = load(arguments.model)
    state = Rail(model, arguments.rail)
    rows = []
    for text in arguments.point:
        try:
            x, y = (float(value) for value in text.split(","))
        except ValueError:
            raise InputError(f"point '{text}': give X,Y in um") from None
        rows.append((x, y))
    print(f"{'x (um)':>9} {'y (um)':>9}  {'node':>24}  {'R to taps (ohm)':>15}")
    for x, y in rows:
        node = nearest_node(state, x, y, arguments.layer)
        current = np.zeros(state.count)
        current[node] = 1.0
        ohms = state.drop(current)[node]
        label = f"{METALS[state.layer[node]]} ({state.x[node]:.2f}, {state.y[node]:.2f})"
        print(f"{x:9.2f} {y:9.2f}  {label:>24}  {ohms:15.3f}")
    return 0


def nearest_node(state, x, y, layer):
    mask = state.layer == METALS.index(layer)
    if not mask.any():
        raise InputError(f"{state.rail}: no node on {layer}")
    candidates = np.nonzero(mask)[0]
    distance = np.hypot(state.x[candidates] - x, state.y[candidates] - y)
    best = candidates[int(np.argmin(distance))]
    if distance.min() > 10.0:
        raise InputError(f"{state.rail}: no {layer} node within 10 um of ({x}, {y})")
    return best


# Pictures

def colour(values, low, high, diverging=False):
    with np.errstate(invalid="ignore"):
        scaled = np.clip((values - low) / (high - low if high > low else 1.0), 0.0, 1.0)
    if diverging:
        red = np.where(scaled > 0.5, 1.0, 2 * scaled)
        blue = np.where(scaled < 0.5, 1.0, 2 * (1 - scaled))
        green = np.minimum(red, blue)
    else:
        red = np.clip(1.5 - np.abs(4 * scaled - 3), 0, 1)
        green = np.clip(1.5 - np.abs(4 * scaled - 2), 0, 1)
        blue = np.clip(1.5 - np.abs(4 * scaled - 1), 0, 1)
    image = np.stack([red, green, blue], axis=-1)
    image[np.isnan(values)] = 1.0
    return (image * 255).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def write_map(path, values, scale=24):
    # one panel, north up, from 0 (blue) to the worst square (dark red)
    high = max(float(np.nanmax(values)) if np.isfinite(values).any() else 1.0, 1e-9)
    big = np.repeat(np.repeat(colour(values, 0.0, high)[::-1], scale, axis=0), scale, axis=1)
    big[::scale, :] = 128
    big[:, ::scale] = 128
    write_png(path, big)


def write_maps(path, ours, theirs, scale=24):
    # three panels from the left: model, sign-off (one scale), model minus sign-off; north is up
    high = np.nanmax([np.nanmax(ours), np.nanmax(theirs)])
    span = max(np.nanmax(np.abs(ours - theirs)), 1e-6)
    panels = [colour(ours, 0.0, high), colour(theirs, 0.0, high), colour(ours - theirs, -span, span, diverging=True)]
    gap = np.full((ours.shape[0] * scale, scale // 2, 3), 255, dtype=np.uint8)
    pieces = []
    for panel in panels:
        big = np.repeat(np.repeat(panel[::-1], scale, axis=0), scale, axis=1)
        big[::scale, :] = 128
        big[:, ::scale] = 128
        pieces.extend([big, gap])
    write_png(path, np.concatenate(pieces[:-1], axis=1))
    return high, span


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("build", help="build the model of both rails from a routed DEF")
    make.add_argument("def_file")
    make.add_argument("output")
    make.add_argument("--config", default="signoff/pdc_block.toml", help="sign-off configuration with [power] sources")
    make.add_argument("--mesh", choices=("pins", "rails"), default="pins",
                      help="Metal1 as the IR analysis meshes it with the cells' pin shapes, or plain rails with nodes 5 um apart")
    make.add_argument("--tech-lef", default=str(TECH_LEF))
    make.add_argument("--cell-lef", default=str(CELL_LEF))
    make.add_argument("--sram-lef-dir", default=str(SRAM_LEF_DIR))
    check = commands.add_parser("calibrate", help="DC solution with sign-off's static currents against its pin voltages")
    check.add_argument("model")
    check.add_argument("signoff", nargs="+", help="sign-off folders")
    check.add_argument("--out-dir", help="folder for the maps")
    check.add_argument("--record", help="file to which the figures are appended")
    check.add_argument("--macro-power", help="configuration file with the [power] macro_mw keys that the runs used")
    point = commands.add_parser("resistance", help="resistance from points to the ideal taps")
    point.add_argument("model")
    point.add_argument("rail", choices=RAILS)
    point.add_argument("point", nargs="+", help="X,Y in um")
    point.add_argument("--layer", default="Metal1", choices=METALS)
    arguments = parser.parse_args()
    try:
        if arguments.command == "build":
            build(arguments)
            return 0
        if arguments.command == "calibrate":
            return calibrate(arguments)
        return resistance(arguments)
    except InputError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
