#!/usr/bin/env python3
"""Electromigration of the power grid from the currents of a sign-off IR run."""

import argparse
import bisect
import collections
import hashlib
import json
import math
import os
import re
import statistics
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import em_grid_layout as layout  # noqa: E402
from em_grid_layout import UNIT, InputError  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "$PDK_ROOT"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
CELL_LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 2 * UNIT
VIA_BUCKET = 10 * UNIT
VIA_REACH = 10 * UNIT
TAP_TOLERANCE = 0.02
MAP_SQUARE = 20


class CheckError(Exception):
    pass


def um(value):
    return value / UNIT


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"missing {what}: {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"empty {what}: {path}")


# Drawn shapes of one net

class Grid:
    """Every drawn shape of one supply net, indexed by layer and position."""

    def __init__(self, net, design, macros, technology):
        self.technology = technology
        self.kinds = []
        self.layer_of = []
        self.boxes = []
        self.widths = []
        self.owners = []
        self.labels = []
        self.index = collections.defaultdict(list)
        self.lines = collections.defaultdict(list)
        self.vias = []
        self.via_index = collections.defaultdict(list)
        self.macro_boxes = []
        self.used = set()
        pins = design.net_pins.get(net) or {net}

        for wire in design.wires:
            if wire.net != net:
                continue
            shape = self.add(wire.layer, wire.box, "wire", wire.width, None, wire.kind)
            x0, y0, x1, y1 = wire.box
            if y1 - y0 == wire.width:
                self.lines[(wire.layer, "y", (y0 + y1) // 2)].append((x0, x1, shape))
            if x1 - x0 == wire.width:
                self.lines[(wire.layer, "x", (x0 + x1) // 2)].append((y0, y1, shape))

        missing = set()
        for owner, (name, master, x, y, orient) in enumerate(design.components):
            macro = macros.get(master)
            if macro is None:
                missing.add(master)
                continue
            width = round(macro.size[0] * UNIT)
            height = round(macro.size[1] * UNIT)
            transform = layout.place(orient, width, height, x, y)
            kind = "macro pin" if macro.kind == "BLOCK" else "cell pin"
            if macro.kind == "BLOCK":
                self.macro_boxes.append((name, placed_outline(transform, width, height)))
            for pin_name, pin in macro.pins.items():
                if pin_name not in pins:
                    continue
                for layer_name, box in pin["rects"]:
                    shifted = [box[0] + macro.origin[0], box[1] + macro.origin[1],
                               box[2] + macro.origin[0], box[3] + macro.origin[1]]
                    rect = layout.placed_rect(transform, [round(value * UNIT) for value in shifted])
                    narrow = min(rect[2] - rect[0], rect[3] - rect[1])
                    self.add(layer_name, rect, kind, narrow, (owner, pin_name), f"{name}/{pin_name}")
        if missing:
            raise CheckError(f"masters missing from the LEF files: {', '.join(sorted(missing))}")

        for net_name, via, origin in design.via_shapes:
            if net_name != net:
                continue
            boxes = {layer_name: shift(box, origin) for layer_name, box in via.boxes.items()}
            into_macro = any(self.kinds[shape] == "macro pin" and overlaps(self.boxes[shape], boxes[via.lower])
                             for shape in self.shapes_near(via.lower, boxes[via.lower]))
            number = len(self.vias)
            self.vias.append({"via": via, "origin": origin, "boxes": boxes, "macro": into_macro, "rows": []})
            self.via_index[(via.cut, origin[0] // VIA_BUCKET, origin[1] // VIA_BUCKET)].append(number)
            for layer_name, box in boxes.items():
                narrow = min(box[2] - box[0], box[3] - box[1])
                self.add(layer_name, box, "via metal", narrow, None, via.name)

    def add(self, layer_name, box, kind, width, owner, label):
        shape = len(self.kinds)
        self.kinds.append(kind)
        self.layer_of.append(layer_name)
        self.boxes.append(box)
        self.widths.append(width)
        self.owners.append(owner)
        self.labels.append(label)
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.index[(layer_name, column, row)].append(shape)
        return shape

    def shapes_at(self, layer_name, x, y):
        found = []
        for shape in self.index.get((layer_name, x // BUCKET, y // BUCKET), ()):
            box = self.boxes[shape]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append(shape)
        return found

    def shapes_near(self, layer_name, box):
        found = set()
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                found.update(self.index.get((layer_name, column, row), ()))
        return found


def placed_outline(transform, width, height):
    corners = [transform(0, 0), transform(width, height)]
    return (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))


def shift(box, origin):
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Current file

def read_currents(path, technology):
    need_file(path, "current file")
    rows = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}:1: unexpected header '{','.join(header)}'")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError("not 7 fields")
                first, second = fields[0], fields[3]
                for name in (first, second):
                    if name not in technology.layers or technology.layers[name].kind != "ROUTING":
                        raise ValueError(f"unknown routing layer {name}")
                numbers = [float(value) for value in fields[1:3] + fields[4:7]]
                if not all(math.isfinite(value) for value in numbers):
                    raise ValueError("not a finite number")
            except ValueError as error:
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}' ({error})")
            point0 = (round(numbers[0] * UNIT), round(numbers[1] * UNIT))
            point1 = (round(numbers[2] * UNIT), round(numbers[3] * UNIT))
            rows.append((number, first, point0, second, point1, abs(numbers[4])))
    if not rows:
        raise CheckError(f"{path}: no rows after the header")
    return rows


# Row to shape

def match_wire(grid, layer_name, point0, point1):
    """Kind, width and shape of a row on one layer, or None."""
    if point0[1] == point1[1]:
        for start, end, shape in grid.lines.get((layer_name, "y", point0[1]), ()):
            if start <= min(point0[0], point1[0]) and max(point0[0], point1[0]) <= end:
                return "wire", grid.widths[shape], shape
    if point0[0] == point1[0]:
        for start, end, shape in grid.lines.get((layer_name, "x", point0[0]), ()):
            if start <= min(point0[1], point1[1]) and max(point0[1], point1[1]) <= end:
                return "wire", grid.widths[shape], shape

    shapes0 = grid.shapes_at(layer_name, *point0)
    shapes1 = grid.shapes_at(layer_name, *point1)
    common = set(shapes0) & set(shapes1)
    wires = [shape for shape in common if grid.kinds[shape] == "wire"]
    if wires:
        shape = min(wires, key=lambda each: grid.widths[each])
        return "wire", grid.widths[shape], shape

    # The analysis meshes a rail together with the pins on it, and some of its rows run from a
    # pin across the rail into the next pin. They carry rail current, so they are judged as rail.
    if shapes0 and shapes1:
        span = (min(point0[0], point1[0]), min(point0[1], point1[1]), max(point0[0], point1[0]), max(point0[1], point1[1]))
        crossed = [shape for shape in grid.shapes_near(layer_name, span)
                   if grid.kinds[shape] == "wire" and crosses(grid.boxes[shape], point0, point1)]
        if crossed:
            shape = min(crossed, key=lambda each: grid.widths[each])
            return "through pins", grid.widths[shape], shape

    for kind in ("macro pin", "via metal", "cell pin"):
        own = [shape for shape in common if grid.kinds[shape] == kind]
        if own:
            shape = min(own, key=lambda each: grid.widths[each])
            return kind, grid.widths[shape], shape

    # nodes on one pin made of several rectangles
    owners0 = {grid.owners[shape]: shape for shape in shapes0 if grid.owners[shape] is not None}
    for shape in shapes1:
        owner = grid.owners[shape]
        if owner is not None and owner in owners0:
            narrow = min(grid.widths[shape], grid.widths[owners0[owner]])
            return grid.kinds[shape], narrow, shape

    # nodes on two shapes that touch, which the analysis merges
    best = None
    for first in shapes0:
        for second in shapes1:
            if overlaps(grid.boxes[first], grid.boxes[second]):
                narrow = min(grid.widths[first], grid.widths[second])
                if best is None or narrow < best[1]:
                    kinds = {grid.kinds[first], grid.kinds[second]}
                    kind = "cell pin" if "cell pin" in kinds else "macro pin" if "macro pin" in kinds else "wire"
                    chosen = first if grid.kinds[first] == kind else second
                    best = (kind, narrow, chosen)
    return best


def crosses(box, point0, point1):
    """Whether the segment meets the closed box (Liang-Barsky clipping)."""
    low, high = 0.0, 1.0
    delta = (point1[0] - point0[0], point1[1] - point0[1])
    for axis in (0, 1):
        for edge, sign in ((box[axis], -1), (box[axis + 2], 1)):
            step = sign * delta[axis]
            room = sign * (edge - point0[axis])
            if step == 0:
                if room < 0:
                    return False
                continue
            fraction = room / step
            if step > 0:
                high = min(high, fraction)
            else:
                low = max(low, fraction)
            if low > high:
                return False
    return True


def connects(grid, layer_name, point, box):
    if inside(box, point):
        return 0
    for shape in grid.shapes_at(layer_name, *point):
        if overlaps(grid.boxes[shape], box):
            return 1
    return None


def match_via(grid, cut, lower, point_lower, upper, point_upper):
    """The via instance that a row between two layers stands for, or None."""
    candidates = set()
    for point in (point_lower, point_upper):
        column, row = point[0] // VIA_BUCKET, point[1] // VIA_BUCKET
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                candidates.update(grid.via_index.get((cut, column + step_x, row + step_y), ()))
    best = None
    for number in candidates:
        entry = grid.vias[number]
        origin = entry["origin"]
        reach = min(abs(origin[0] - point[0]) + abs(origin[1] - point[1]) for point in (point_lower, point_upper))
        if reach > VIA_REACH:
            continue
        outside_lower = connects(grid, lower, point_lower, entry["boxes"][lower])
        outside_upper = connects(grid, upper, point_upper, entry["boxes"][upper])
        if outside_lower is None or outside_upper is None:
            continue
        distance = sum(abs(origin[0] - point[0]) + abs(origin[1] - point[1]) for point in (point_lower, point_upper))
        key = (outside_lower + outside_upper, distance, number)
        if best is None or key < best:
            best = key
    return None if best is None else best[2]


class Result:
    def __init__(self, line, group, current, limit, size, place, text, points):
        self.line = line
        self.points = points
        self.group = group
        self.current = current
        self.limit = limit
        self.size = size
        self.place = place
        self.text = text
        self.use = current / limit if limit > 0 else math.inf


def check_rail(rows, grid, technology, factor):
    results = []
    unmatched = []
    via_rows = []
    order = {name: layer.index for name, layer in technology.layers.items()}

    for number, first, point0, second, point1, current in rows:
        scaled = current * factor
        if first == second:
            found = match_wire(grid, first, point0, point1)
            if found is None:
                unmatched.append((number, first, point0, second, point1))
                continue
            kind, width, shape = found
            grid.used.add(shape)
            density = technology.layers[first].density
            if density is None:
                raise CheckError(f"layer {first} has no DCCURRENTDENSITY in the technology LEF")
            if kind == "cell pin":
                group = f"{first} standard-cell supply pins"
            elif kind == "through pins":
                group = f"{first} wires, rows through pins"
            elif kind == "macro pin":
                group = f"{first} macro supply pins"
            else:
                group = f"{first} wires"
            place = ((point0[0] + point1[0]) // 2, (point0[1] + point1[1]) // 2)
            text = f"{first} ({um(point0[0]):.3f}, {um(point0[1]):.3f}) to ({um(point1[0]):.3f}, {um(point1[1]):.3f})"
            if kind in ("cell pin", "macro pin"):
                text += f" in {grid.labels[shape]}"
            elif kind == "via metal":
                text += f" in the {first} of {grid.labels[shape]}"
            results.append(Result(number, group, scaled, density * um(width) * 1e-3, um(width), place, text,
                                  (point0, point1)))
            continue

        lower, upper = (first, second) if order[first] < order[second] else (second, first)
        point_lower, point_upper = (point0, point1) if lower == first else (point1, point0)
        try:
            cut = technology.cut_between(lower, upper)
        except InputError:
            unmatched.append((number, first, point0, second, point1))
            continue
        found = match_via(grid, cut, lower, point_lower, upper, point_upper)
        if found is None:
            unmatched.append((number, first, point0, second, point1))
            continue
        grid.vias[found]["rows"].append(len(via_rows))
        via_rows.append((number, found, current, point_lower, point_upper))

    # one row for the array, or one for each cut
    model = collections.Counter()
    problems = []
    for entry in grid.vias:
        via = entry["via"]
        count = len(entry["rows"])
        place = f"{via.name} at ({um(entry['origin'][0]):.3f}, {um(entry['origin'][1]):.3f})"
        if count == 1:
            model["array"] += 1
            share = via.cuts
        elif count == via.cuts:
            model["cut"] += 1
            share = 1
        else:
            problems.append(f"{place} has {count} rows for {via.cuts} cuts")
            continue
        density = technology.layers[via.cut].density
        if density is None:
            raise CheckError(f"layer {via.cut} has no DCCURRENTDENSITY in the technology LEF")
        group = f"{via.cut} arrays into macro pins" if entry["macro"] else f"{via.cut} arrays"
        for index in entry["rows"]:
            number, _, current, point_lower, point_upper = via_rows[index]
            results.append(Result(number, group, current * factor, density * share * 1e-3, share,
                                  entry["origin"], f"{place}, {via.cuts} cuts", (point_lower, point_upper)))

    reach = 0
    for number, via_number, current, point_lower, point_upper in via_rows:
        origin = grid.vias[via_number]["origin"]
        reach = max(reach, max(abs(origin[0] - point[0]) + abs(origin[1] - point[1])
                               for point in (point_lower, point_upper)))
    grid.reach = reach

    unused = collections.Counter()
    for shape, kind in enumerate(grid.kinds):
        if kind == "wire" and shape not in grid.used and grid.labels[shape] != "DRCFILL":
            unused[grid.labels[shape]] += 1
    return results, unmatched, problems, model, via_rows, unused


# Taps

def read_taps(path, net):
    with open(path, "rb") as handle:
        try:
            data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{path}: {error}")
    taps = data.get("power", {}).get("sources", {}).get(net)
    if not taps:
        raise CheckError(f"{path}: no [power] sources.{net}")
    parsed = []
    for tap in taps:
        if len(tap) != 3 or not isinstance(tap[0], str):
            raise CheckError(f"{path}: cannot read tap {tap} of {net}")
        parsed.append((tap[0], round(float(tap[1]) * UNIT), round(float(tap[2]) * UNIT)))
    return parsed


def tap_currents(net, taps, rows, grid):
    layers = {tap[0] for tap in taps}
    touching = collections.defaultdict(list)
    for number, first, point0, second, point1, current in rows:
        if first in layers:
            touching[(first, point0)].append(((second, point1), current))
        if second in layers:
            touching[(second, point1)].append(((first, point0), current))

    found = []
    for layer_name, x, y in taps:
        straps = [shape for shape in grid.shapes_at(layer_name, x, y) if grid.kinds[shape] == "wire"]
        if not straps:
            raise CheckError(f"tap of {net} at ({um(x):.3f}, {um(y):.3f}) lies on no {layer_name} wire of {net}")
        strap = straps[0]
        half = grid.widths[strap] // 2
        square = (x - half, y - half, x + half, y + half)
        nodes = [node for node in touching if node[0] == layer_name and inside(grid.boxes[strap], node[1])]
        if not nodes:
            raise CheckError(f"tap of {net} at ({um(x):.3f}, {um(y):.3f}) has no node of the analysis on its strap")

        # A source node is the highest point of VDD and the lowest of VSS, so every row
        # at it carries current away from it and the magnitudes add up.
        chosen = [node for node in nodes if inside(square, node[1])]
        if not chosen:
            chosen = [min(nodes, key=lambda node: abs(node[1][0] - x) + abs(node[1][1] - y))]
        members = set(chosen)
        current = sum(amps for node in chosen for other, amps in touching[node] if other not in members)
        found.append({"point": (x, y), "layer": layer_name, "nodes": [node[1] for node in chosen],
                      "current": current})
    return found


def read_log(path):
    need_file(path, "IR log")
    power = voltage = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*Total power\s*:\s*(\S+)\s*W", line)
            if match:
                power = float(match.group(1))
            match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                voltage = float(match.group(1))
    if power is None or voltage is None:
        raise CheckError(f"{path}: no 'Total power' or 'Supply voltage' line")
    return power, voltage


# Via resistance from the pin voltages

def fit_via_model(net, via_rows, grid, technology, voltage_path):
    """How the drop across the stacks from the rails compares with R_cut / cuts and with R_cut."""
    pins = collections.defaultdict(list)
    with open(voltage_path) as handle:
        header = handle.readline().strip().split(",")
        if header[:3] != ["Instance", "Terminal", "Layer"] or len(header) != 6:
            raise CheckError(f"{voltage_path}:1: unexpected header '{','.join(header)}'")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 6:
                    raise ValueError("not 6 fields")
                pins[(fields[2], round(float(fields[4]) * UNIT))].append(
                    (round(float(fields[3]) * UNIT), float(fields[5])))
            except ValueError as error:
                raise CheckError(f"{voltage_path}:{number}: cannot parse '{line.strip()}' ({error})")
    for values in pins.values():
        values.sort()
    if not via_rows:
        return None

    from_below = collections.defaultdict(list)
    degree = collections.Counter()
    for index, (number, via_number, current, point_lower, point_upper) in enumerate(via_rows):
        via = grid.vias[via_number]["via"]
        from_below[(via.lower, point_lower)].append(index)
        degree[(via.lower, point_lower)] += 1
        degree[(via.upper, point_upper)] += 1
    routing = sorted((layer for layer in technology.layers.values() if layer.kind == "ROUTING"),
                     key=lambda layer: layer.index)
    bottom = routing[0].name

    # stacks from a rail node up through nodes that only the stack touches
    stacks = []
    for (layer_name, point), starts in from_below.items():
        if layer_name != bottom or len(starts) != 1:
            continue
        array = single = 0.0
        index = starts[0]
        while True:
            number, via_number, current, point_lower, point_upper = via_rows[index]
            via = grid.vias[via_number]["via"]
            if len(grid.vias[via_number]["rows"]) != 1:
                return None
            resistance = technology.layers[via.cut].resistance or 0.0
            array += current * resistance / via.cuts
            single += current * resistance
            top = (via.upper, point_upper)
            following = from_below.get(top, [])
            if len(following) != 1 or degree[top] != 2:
                break
            index = following[0]
        candidates = pins.get((layer_name, point[1]), [])
        position = bisect.bisect_left(candidates, (point[0], -math.inf))
        near = [candidates[i] for i in (position - 1, position) if 0 <= i < len(candidates)]
        near = [entry for entry in near if abs(entry[0] - point[0]) <= 1.5 * UNIT]
        if near:
            volts = min(near, key=lambda entry: abs(entry[0] - point[0]))[1]
            stacks.append((top, volts, array, single))

    # neighbouring stacks under one strap, whose own drop is left out
    sign = -1.0 if net.upper().startswith("VSS") or net.upper().startswith("GND") else 1.0
    straps = collections.defaultdict(list)
    for top, volts, array, single in stacks:
        shapes = [shape for shape in grid.shapes_at(top[0], *top[1]) if grid.kinds[shape] == "wire"]
        if shapes:
            box = grid.boxes[shapes[0]]
            along = top[1][1] if box[3] - box[1] > box[2] - box[0] else top[1][0]
            straps[shapes[0]].append((along, volts, sign * array, sign * single))
    pairs = []
    for members in straps.values():
        members.sort()
        for first, second in zip(members, members[1:]):
            if second[0] - first[0] <= 16 * UNIT:
                pairs.append(tuple(b - a for a, b in zip(first[1:], second[1:])))
    if len(pairs) < 10:
        return None
    denominator = sum(array * array for _, array, _ in pairs)
    if denominator == 0:
        return None
    return {
        "pairs": len(pairs),
        "stacks": len(stacks),
        "scale": -sum(volts * array for volts, array, _ in pairs) / denominator,
        "array": statistics.median(abs(volts + array) for volts, array, _ in pairs),
        "single": statistics.median(abs(volts + single) for volts, _, single in pairs),
    }


# Report

def table(head, body):
    widths = [max(len(str(row[column])) for row in [head] + body) for column in range(len(head))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def group_order(technology):
    def key(group):
        layer_name = group.split()[0]
        index = technology.layers[layer_name].index if layer_name in technology.layers else 99
        special = 1 if ("macro" in group or "standard-cell" in group) else 0
        return (special, index, group)
    return key


def rail_section(net, outcome, technology, factor, derating):
    lines = [f"Rail {net}", "=" * (5 + len(net)), ""]
    results = outcome["results"]
    groups = collections.defaultdict(list)
    for result in results:
        groups[result.group].append(result)
    body = []
    for group in sorted(groups, key=group_order(technology)):
        members = groups[group]
        worst = max(members, key=lambda result: result.use)
        over = sum(1 for result in members if result.use > 1.0)
        size = f"{worst.size:.3f} um" if "arrays" not in group else f"{worst.size} cuts"
        derated = " to ".join(f"{100 * worst.use * scale:.0f}%" for scale in derating)
        body.append([group, len(members), f"{100 * worst.use:.2f}%", derated, f"{1e3 * worst.current:.4f}",
                     f"{1e3 * worst.limit:.3f}", size, f"{um(worst.place[0]):.3f}", f"{um(worst.place[1]):.3f}",
                     net, over])
    lines += table(["Class", "Checked", "Worst use", "At 125 C", "Current mA", "Limit mA", "Width or cuts",
                    "X um", "Y um", "Net", "Over 100%"], body)
    lines.append("")
    unmatched = outcome["unmatched"]
    if unmatched:
        lines.append(f"{len(unmatched)} of the {outcome['rows']} rows of the current file match no drawn shape:")
        for number, first, point0, second, point1 in unmatched[:20]:
            lines.append(f"  row {number}: {first} ({um(point0[0]):.4f}, {um(point0[1]):.4f}) to {second} "
                         f"({um(point1[0]):.4f}, {um(point1[1]):.4f})")
    else:
        lines.append(f"All {outcome['rows']} rows of the current file match a drawn shape.")
    for problem in outcome["problems"][:20]:
        lines.append(f"Via {problem}.")
    lines.append(f"Currents are the analysis' currents times {factor}. Checked counts rows; a via array counts once.")
    lines.append("")

    lines.append("Worst rows")
    lines.append("")
    ranked = sorted(results, key=lambda result: result.use, reverse=True)[:8]
    lines += table(["Use", "Current mA", "Limit mA", "Class", "Row", "Where"],
                   [[f"{100 * result.use:.2f}%", f"{1e3 * result.current:.4f}", f"{1e3 * result.limit:.3f}",
                     result.group, result.line, result.text] for result in ranked])
    lines.append("")

    taps = outcome["taps"]
    cut = outcome["tap_cut"]
    per_cut = technology.layers[cut].density if cut else None
    lines.append("Supply taps")
    lines.append("")
    body = []
    for number, tap in enumerate(taps, 1):
        nodes = ", ".join(f"({um(node[0]):.3f}, {um(node[1]):.3f})" for node in tap["nodes"])
        scaled = tap["current"] * factor
        cuts = math.ceil(scaled * 1e3 / per_cut - 1e-9) if per_cut else "-"
        body.append([number, tap["layer"], f"{um(tap['point'][0]):.3f}", f"{um(tap['point'][1]):.3f}", nodes,
                     f"{1e3 * tap['current']:.3f}", f"{1e3 * scaled:.3f}", cuts])
    lines += table(["Tap", "Layer", "X um", "Y um", "Node of the analysis", "Current mA",
                    f"x {factor} mA", f"{cut} cuts"], body)
    lines.append("")
    total = sum(tap["current"] for tap in taps)
    lines.append(f"The taps deliver {1e3 * total:.3f} mA together, against {1e3 * outcome['expected']:.3f} mA from the "
                 f"log's total power of {outcome['power']:.3e} W at {outcome['voltage']:.2f} V.")
    if per_cut:
        lines.append(f"Each tap needs the {cut} cuts shown at {per_cut:g} mA a cut for {factor} times its current.")
    lines.append("")

    model = outcome["model"]
    lines.append("Via arrays in the analysis")
    lines.append("")
    lines.append(f"{model.get('array', 0)} drawn via arrays have one row each and {model.get('cut', 0)} have one "
                 f"row for each cut.")
    lines.append(f"The nodes of a via's row lie up to {um(outcome['reach']):.3f} um from the via's origin, "
                 f"because the analysis moves them onto nodes of the wires.")
    fit = outcome["fit"]
    if fit:
        lines.append(f"Across {fit['pairs']} pairs of neighbouring rail stacks under one strap, the pin voltages "
                     f"agree with R_cut / cuts for each array to a median of {1e6 * fit['array']:.1f} uV, and with "
                     f"R_cut for each array to {1e6 * fit['single']:.1f} uV. The fitted scale on R_cut / cuts is "
                     f"{fit['scale']:.2f}.")
        if fit["array"] * 3 < fit["single"]:
            lines.append("So the analysis models each via array as one resistor, its cuts in parallel.")
        elif fit["single"] * 3 < fit["array"]:
            lines.append("So the analysis models each via array as one resistor of a single cut.")
        else:
            lines.append("The two models cannot be told apart here.")
    else:
        lines.append("The resistance of an array could not be fitted from the pin voltages of this run.")
    if outcome["unused"]:
        lines.append("Wires of the DEF with no row: " + ", ".join(f"{count} {kind}" for kind, count
                                                                   in sorted(outcome["unused"].items())) + ".")
    lines.append("")
    return lines


def header_lines(inputs, technology, factor):
    lines = ["Grid electromigration of the supply nets", "========================================", "",
             "Written by scripts/em_grid.py.", ""]
    lines += table(["Input", "SHA-256"], [[path, digest] for path, digest in inputs])
    lines.append("")
    lines.append("Limits from the technology LEF (DCCURRENTDENSITY AVERAGE)")
    lines.append("")
    body = []
    for layer in sorted(technology.layers.values(), key=lambda layer: layer.index):
        if layer.density is None:
            continue
        unit = "mA per um of drawn width" if layer.kind == "ROUTING" else "mA per cut"
        body.append([layer.name, f"{layer.density:g}", unit])
    lines += table(["Layer", "Limit", "Unit"], body)
    lines.append("")
    lines.append("A wire's limit is the density times its drawn width, and a pin's is the density times the "
                 "narrow side of its rectangle. A via array's limit is its cuts times the limit of one cut, "
                 "which assumes that the cuts share the current equally. The analysis gives one current for "
                 "the array, so the sharing is not checked.")
    lines.append(f"Every current is the analysis' current times {factor}, the load at which the drop is judged.")
    lines.append("The kit gives its limits for 11 years at 105 C. The column 'At 125 C' is the worst use against "
                 "limits derated to 125 C by Black's equation, with a current exponent of 2 and an activation "
                 "energy of 0.7 to 0.9 eV, which are assumed and not the kit's. It fails nothing.")
    lines.append("")
    lines.append("The analysis meshes each Metal1 rail together with the supply pins of the cells on it, and some "
                 "of its rows run from a pin across the rail into the pin on the other side. Those rows carry rail "
                 "current and are judged with the rail's width, in a class of their own. It also joins the nodes "
                 "of each pin through the cell's terminal, which the current file does not list, so along a few "
                 "cells part of the rail current is in no row. The rows at either end of such a stretch carry it, "
                 "less the load of those cells.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off folder with ir/NET.current.csv")
    parser.add_argument("def_file", metavar="def", help="routed DEF that the sign-off run read")
    parser.add_argument("output", help="folder for the report and pictures")
    parser.add_argument("--factor", type=float, default=1.25, help="factor on every current (default 1.25)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--taps", default=os.path.join(ROOT, "signoff", "pdc_block.toml"),
                        help="configuration with [power] sources (default signoff/pdc_block.toml)")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--lef", action="append", help="cell and macro LEF, once a file (default: the kit's "
                        "standard cells and the two SRAMs)")
    parser.add_argument("--tap-cut", default="TopVia2", help="cut layer of the chip's taps")
    parser.add_argument("--no-pictures", action="store_true")
    # Black's equation with a current exponent of 2 and 0.7 to 0.9 eV gives these factors from the
    # kit's 105 C to 125 C. They are not the kit's, so the column informs and fails nothing.
    parser.add_argument("--derate", type=float, nargs="+", default=[1.72, 2.00],
                        help="factors on the use for the 125 C column (default 1.72 2.00)")
    arguments = parser.parse_args()
    cell_lefs = arguments.lef or CELL_LEFS
    started = time.time()

    failures = []

    def item(passed, text):
        print(("PASS " if passed else "FAIL ") + text, flush=True)
        if not passed:
            failures.append(text)

    try:
        for path, what in [(arguments.def_file, "DEF"), (arguments.tech_lef, "technology LEF"),
                           (arguments.taps, "tap configuration")] + [(path, "cell LEF") for path in cell_lefs]:
            need_file(path, what)
        if not os.path.isdir(arguments.signoff):
            raise CheckError(f"missing sign-off folder: {arguments.signoff}")
        technology = layout.read_technology(arguments.tech_lef)
        design = layout.read_design(arguments.def_file, technology)
        masters = {master for _, master, _, _, _ in design.components}
        macros = layout.read_macros(cell_lefs, masters)
    except (CheckError, InputError, OSError) as error:
        item(False, str(error))
        return finish(arguments.output, ["Grid electromigration of the supply nets", ""], failures, started)
    except (ValueError, IndexError) as error:
        item(False, f"cannot read the LEF or DEF input ({type(error).__name__}: {error})")
        return finish(arguments.output, ["Grid electromigration of the supply nets", ""], failures, started)

    inputs = [(arguments.def_file, sha256(arguments.def_file)), (arguments.tech_lef, sha256(arguments.tech_lef))]
    inputs += [(path, sha256(path)) for path in cell_lefs]
    inputs.append((arguments.taps, sha256(arguments.taps)))
    report_json = os.path.join(arguments.signoff, "report.json")
    if os.path.isfile(report_json):
        with open(report_json) as handle:
            named = {path: digest for path, digest in json.load(handle).get("inputs", {}).items()
                     if path.endswith(".def")}
        digest = inputs[0][1]
        item(not named or digest in named.values(),
             f"the sign-off run read this DEF ({', '.join(named) or 'no DEF named in report.json'})")

    folder = os.path.join(arguments.signoff, "ir")
    logs = {}
    for net in arguments.nets:
        log_path = os.path.join(folder, f"{net}.log")
        try:
            logs[net] = read_log(log_path)
            inputs.append((log_path, sha256(log_path)))
        except (CheckError, OSError) as error:
            item(False, str(error))

    outcomes = {}
    for net in arguments.nets:
        try:
            current_path = os.path.join(folder, f"{net}.current.csv")
            if not os.path.exists(current_path):
                raise CheckError(f"missing rail {net}: no {current_path}")
            need_file(current_path, "current file")
            if net not in logs:
                raise CheckError(f"rail {net} is left out, its log could not be read")
            inputs.append((current_path, sha256(current_path)))
            voltage_path = os.path.join(folder, f"{net}.voltage.csv")
            need_file(voltage_path, "voltage file")
            inputs.append((voltage_path, sha256(voltage_path)))
            if net not in design.net_pins:
                raise CheckError(f"missing rail {net}: no SPECIALNETS {net} in {arguments.def_file}")

            rows = read_currents(current_path, technology)
            grid = Grid(net, design, macros, technology)
            results, unmatched, problems, model, via_rows, unused = check_rail(rows, grid, technology, arguments.factor)
            taps = tap_currents(net, read_taps(arguments.taps, net), rows, grid)
            fit = fit_via_model(net, via_rows, grid, technology, voltage_path)
            outcomes[net] = {"results": results, "taps": taps, "model": model, "fit": fit, "unused": unused,
                             "reach": grid.reach, "rows": len(rows), "unmatched": unmatched,
                             "problems": problems,
                             "grid": grid, "tap_cut": arguments.tap_cut if arguments.tap_cut in technology.layers
                             else None}
        except (CheckError, InputError, OSError) as error:
            item(False, str(error))
            continue

        item(not unmatched, f"{net}: every one of {len(rows)} rows matches a drawn shape"
             + (f" ({len(unmatched)} do not)" if unmatched else ""))
        for number, first, point0, second, point1 in unmatched[:10]:
            print(f"     row {number} of {current_path} matches no drawn shape: {first} "
                  f"({um(point0[0]):.4f}, {um(point0[1]):.4f}) to {second} ({um(point1[0]):.4f}, {um(point1[1]):.4f})")
        item(not problems, f"{net}: every drawn via has one row, or one row for each cut"
             + (f" ({len(problems)} do not)" if problems else ""))
        for problem in problems[:10]:
            print(f"     {problem}")
        item(not unused, f"{net}: every drawn wire other than fill carries a row"
             + (f" ({sum(unused.values())} do not)" if unused else ""))
        groups = collections.defaultdict(list)
        for result in results:
            groups[result.group].append(result)
        for group in sorted(groups, key=group_order(technology)):
            worst = max(groups[group], key=lambda result: result.use)
            over = sum(1 for result in groups[group] if result.use > 1.0)
            item(over == 0, f"{net} {group}: worst {100 * worst.use:.2f}% of {1e3 * worst.limit:.3f} mA at "
                 f"({um(worst.place[0]):.3f}, {um(worst.place[1]):.3f}), {over} over 100%")

    # taps against the log's total
    voltage = max([volts for power, volts in logs.values()] + [0.0])
    if logs and voltage <= 0:
        item(False, "no log gives a supply voltage, so the taps cannot be compared with the total power")
    elif logs:
        for net, outcome in outcomes.items():
            power = logs[net][0]
            expected = power / voltage if voltage > 0 else 0.0
            total = sum(tap["current"] for tap in outcome["taps"])
            outcome.update({"expected": expected, "power": power, "voltage": voltage})
            agree = expected > 0 and abs(total - expected) <= TAP_TOLERANCE * expected
            item(agree, f"{net}: the taps deliver {1e3 * total:.3f} mA, the log's total "
                 f"power gives {1e3 * expected:.3f} mA (within {100 * TAP_TOLERANCE:g}%)")

    # report
    os.makedirs(arguments.output, exist_ok=True)
    lines = header_lines(inputs, technology, arguments.factor)
    for net, outcome in outcomes.items():
        if "expected" in outcome:
            lines += rail_section(net, outcome, technology, arguments.factor, arguments.derate)

    if not arguments.no_pictures and outcomes:
        try:
            import em_grid_picture as picture
            for net, outcome in outcomes.items():
                if not outcome["results"]:
                    continue
                worst = max(outcome["results"], key=lambda result: result.use)
                zoom = os.path.join(arguments.output, f"{net}_worst.png")
                whole = os.path.join(arguments.output, f"{net}_map.png")
                picture.worst_place(zoom, net, outcome["grid"], outcome["results"], worst)
                picture.block_map(whole, net, design.die, outcome["grid"].macro_boxes, outcome["results"], MAP_SQUARE)
                lines.append(f"Pictures of {net}: {zoom} and {whole}")
        except Exception as error:
            item(False, f"pictures: {type(error).__name__}: {error}")

    return finish(arguments.output, lines, failures, started)


def finish(output, lines, failures, started):
    lines.append("")
    if failures:
        lines.append("Result: FAIL")
        lines += [f"  {failure}" for failure in failures]
    else:
        lines.append("Result: PASS")
    lines.append(f"Run time {time.time() - started:.0f} s.")
    os.makedirs(output, exist_ok=True)
    report = os.path.join(output, "em_grid.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"report: {report}")
    print("em_grid: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
