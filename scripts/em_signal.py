#!/usr/bin/env python3
"""Signal electromigration check of pdc on one sign-off folder and its routed layout."""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

SUPPLY = 1.32
MARGIN = 1.25
TOP_SHARE = 0.01
PASS_LONGEST = 20
LONG_NET = 200.0
WORST_NETS = 10


class CheckError(Exception):
    pass


def readable(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is missing or empty")


# Workload activity
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    """Rate table of the workload, one line a pin or port, ahead of the Tcl loop that loads it."""
    readable(path, "activity file")
    rates = {}
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    loader = None
    depth = 0
    for number, line in enumerate(lines, 1):
        if loader is None:
            match = ACTIVITY_LINE.fullmatch(line)
            if not match:
                if not line.startswith("foreach ") or not rates:
                    raise CheckError(f"{path}:{number}: activity line not understood: {line[:120]!r}")
                loader = number
            else:
                key = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    rate, high = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise CheckError(f"{path}:{number}: activity values not understood: {line[:120]!r}")
                if not (0 <= rate < math.inf and 0 <= high <= 1):
                    raise CheckError(f"{path}:{number}: activity values out of range: {line[:120]!r}")
                if key in rates:
                    raise CheckError(f"{path}:{number}: second entry for {key}")
                rates[key] = rate
                continue
        if line.lstrip().startswith("set ") and "::so::activity(" in line:
            raise CheckError(f"{path}:{number}: activity entry after the loader code of line {loader}")
        depth += line.count("{") - line.count("}")
    if loader is not None and depth != 0:
        raise CheckError(f"{path}: the loader code from line {loader} does not close")
    if not rates:
        raise CheckError(f"{path} holds no activity entry")
    return rates


# Technology LEF: limits and capacitance per layer
def read_tech_lef(path):
    readable(path, "technology LEF")
    layers = {}
    other_limits = []
    commented = 0
    layer = None
    for number, raw in enumerate(open(path), 1):
        line, _, comment = raw.partition("#")
        line = line.strip()
        if "CURRENT" in comment.upper():
            commented += 1
        if not line:
            continue
        words = line.rstrip(";").split()
        if {"ACCURRENTDENSITY", "PEAK", "RMS", "FREQUENCY"} & set(words):
            other_limits.append(f"line {number}: {line}")
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = {"name": words[1]}
            continue
        if layer is None:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == layer["name"]:
            layers[layer["name"]] = layer
            layer = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            if len(words) != 3:
                raise CheckError(f"{path}:{number}: DCCURRENTDENSITY other than one value: {line}")
            layer["dc_average"] = float(words[2])
        elif words[0] == "DCCURRENTDENSITY":
            other_limits.append(f"line {number}: {line}")
        elif words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            layer["area_cap"] = float(words[2])
        elif words[0] == "EDGECAPACITANCE":
            layer["edge_cap"] = float(words[1])
    return layers, other_limits, commented


# Geometry dump of the OpenROAD script
class Net:
    __slots__ = ("name", "classes", "drivers", "driver", "key", "wire_cap", "pin_cap", "slew",
                 "pins", "segments", "vias", "odd")

    def __init__(self, fields):
        self.name = fields[0]
        self.classes = fields[1].split(",")
        self.drivers = int(fields[2])
        self.driver = fields[3]
        self.key = fields[4]
        self.wire_cap = float(fields[5])
        self.pin_cap = float(fields[6])
        self.slew = float(fields[7])
        self.pins = []
        self.segments = []
        self.vias = []
        self.odd = []


def read_dump(path):
    readable(path, "geometry dump")
    header = {"vias": {}, "trees": {}}
    nets = {}
    net = None
    pin = None
    ended = False
    for number, raw in enumerate(open(path), 1):
        if number == 1 and raw.startswith("# written by "):
            continue
        fields = raw.split()
        if not fields or ended:
            raise CheckError(f"{path}:{number}: line not understood: {raw.strip()[:120]!r}")
        kind = fields[0]
        try:
            if kind == "S" and len(fields) == 7:
                net.segments.append((fields[1], int(fields[2])) + tuple(int(v) for v in fields[3:]))
            elif kind == "V" and len(fields) == 4:
                net.vias.append((fields[1], int(fields[2]), int(fields[3])))
            elif kind == "R" and len(fields) == 6:
                pin[3].append((fields[1],) + tuple(int(v) for v in fields[2:]))
            elif kind == "P" and len(fields) == 4 and fields[1] in "DL":
                pin = (fields[1], fields[2], float(fields[3]), [])
                net.pins.append(pin)
            elif kind == "N" and len(fields) == 9:
                net = Net(fields[1:])
                pin = None
                nets[net.name] = net
            elif kind == "VWIRE" and len(fields) == 1:
                net.odd.append(kind)
            elif kind == "TECH_LEF" and len(fields) == 2:
                header["tech_lef"] = fields[1]
            elif kind == "DBU" and len(fields) == 2:
                header["dbu"] = int(fields[1])
            elif kind == "VIA" and len(fields) == 7:
                header["vias"][fields[2]] = (fields[3], fields[4], fields[5], int(fields[6]))
            elif kind == "TREE" and len(fields) in (3, 4):
                header["trees"][fields[1]] = (fields[2], fields[3] if len(fields) == 4 else "")
            elif kind == "TREE_MISSING" and len(fields) == 3:
                raise CheckError(f"port {fields[2]} of tree {fields[1]} is not in the design")
            elif kind == "END" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except (ValueError, AttributeError, TypeError):
            raise CheckError(f"{path}:{number}: line not understood: {raw.strip()[:120]!r}")
    if not ended:
        raise CheckError(f"{path} is cut short (no END line)")
    if "dbu" not in header or "tech_lef" not in header:
        raise CheckError(f"{path} lacks its header")
    return header, nets


# Routed tree of one net
class Tree:
    """Wire pieces, vias and pins of a net as a graph rooted at the driver pin."""

    def __init__(self, net, header, lef):
        self.net = net
        self.dbu = header["dbu"]
        self.edges = []          # [kind, node a, node b, cap, info]
        self.problems = []
        self.loops = 0
        self.floating = 0
        self.crossed_pins = 0
        self._union = {}
        self._build(header, lef)

    def _find(self, key):
        root = key
        while self._union.get(root, root) != root:
            root = self._union[root]
        while key != root:
            key, self._union[key] = self._union.get(key, key), root
        return root

    def _join(self, first, second):
        first, second = self._find(first), self._find(second)
        if first != second:
            self._union[second] = first

    def _build(self, header, lef):
        net = self.net
        points = defaultdict(set)    # layer -> {(x, y)}
        wires = []
        for layer, width, x1, y1, x2, y2 in net.segments:
            if x1 != x2 and y1 != y2:
                self.problems.append(f"diagonal segment on {layer}")
                continue
            wires.append([layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)])
            points[layer].add((x1, y1))
            points[layer].add((x2, y2))
        vias = []
        for name, x, y in net.vias:
            if name not in header["vias"]:
                raise CheckError(f"via {name} of net {net.name} is not in the via table")
            bottom, top, cut, cuts = header["vias"][name]
            vias.append((name, bottom, top, cut, cuts, x, y))
            points[bottom].add((x, y))
            points[top].add((x, y))

        # Pins land on the wires where a point of the pin's layer lies inside a pin shape, or
        # failing that where a wire crosses it.
        pin_links = []
        for index, (role, name, cap, shapes) in enumerate(net.pins):
            hits = set()
            for layer, xl, yl, xh, yh in shapes:
                for x, y in points.get(layer, ()):
                    if xl <= x <= xh and yl <= y <= yh:
                        hits.add((layer, x, y))
            if not hits:
                self.crossed_pins += 1
                for layer, xl, yl, xh, yh in shapes:
                    for wire in wires:
                        if wire[0] != layer:
                            continue
                        half = wire[1] // 2
                        if wire[2] - half <= xh and wire[4] + half >= xl and \
                                wire[3] - half <= yh and wire[5] + half >= yl:
                            x = min(max((xl + xh) // 2, wire[2]), wire[4])
                            y = min(max((yl + yh) // 2, wire[3]), wire[5])
                            hits.add((layer, x, y))
                            points[layer].add((x, y))
            pin_links.append((index, hits))

        # Crossings on one layer without a shared point
        for layer in points:
            on_layer = [wire for wire in wires if wire[0] == layer]
            for i, first in enumerate(on_layer):
                for second in on_layer[i + 1:]:
                    if (first[2] == first[4]) == (second[2] == second[4]):
                        continue
                    vertical, horizontal = (first, second) if first[2] == first[4] else (second, first)
                    x, y = vertical[2], horizontal[3]
                    if horizontal[2] <= x <= horizontal[4] and vertical[3] <= y <= vertical[5]:
                        points[layer].add((x, y))

        # Wire pieces between the points on each wire, and points within a wire's width of its
        # centre line merged onto it
        seen_pieces = set()
        for layer, width, xl, yl, xh, yh in wires:
            half = width // 2
            if xl == xh:
                stops = {}
                for x, y in points[layer]:
                    if abs(x - xl) <= half and yl <= y <= yh:
                        stops.setdefault(y, []).append((x, y))
                axis = sorted(stops)
                for y in axis:
                    for point in stops[y]:
                        self._join((layer, xl, y), (layer,) + point)
                chain = [(layer, xl, y) for y in axis]
            else:
                stops = {}
                for x, y in points[layer]:
                    if abs(y - yl) <= half and xl <= x <= xh:
                        stops.setdefault(x, []).append((x, y))
                axis = sorted(stops)
                for x in axis:
                    for point in stops[x]:
                        self._join((layer, x, yl), (layer,) + point)
                chain = [(layer, x, yl) for x in axis]
            for first, second in zip(chain, chain[1:]):
                piece = (first, second)
                if piece in seen_pieces:
                    continue
                seen_pieces.add(piece)
                length = (second[1] - first[1]) + (second[2] - first[2])
                microns = length / self.dbu
                width_um = width / self.dbu
                data = lef[layer]
                cap = (data["area_cap"] * width_um + 2 * data["edge_cap"]) * microns * 1e-12
                self.edges.append(["wire", first, second, cap, (layer, width, first[1:], second[1:])])
        for name, bottom, top, cut, cuts, x, y in vias:
            self.edges.append(["via", (bottom, x, y), (top, x, y), 0.0, (name, cut, cuts, (x, y))])
        for index, hits in pin_links:
            for hit in hits:
                self.edges.append(["pin", ("pin", index), hit, 0.0, None])
            if not hits:
                role, name = net.pins[index][:2]
                self.problems.append(f"pin {name} not reached by the routing")

        # Merge the points, then drop pieces that collapse
        for edge in self.edges:
            edge[1] = self._find(edge[1])
            edge[2] = self._find(edge[2])
        self.edges = [edge for edge in self.edges if edge[1] != edge[2] or edge[0] == "via"]

    def solve(self, wire_total):
        """Scale wire capacitance to the extracted total and return C_down of every edge."""
        drawn = sum(edge[3] for edge in self.edges)
        scale = wire_total / drawn if drawn > 0 else 0.0
        adjacent = defaultdict(list)
        for number, edge in enumerate(self.edges):
            adjacent[edge[1]].append(number)
            adjacent[edge[2]].append(number)
        drivers = [index for index, pin in enumerate(self.net.pins) if pin[0] == "D"]
        root = ("pin", drivers[0])
        order = [root]
        parent_edge = {root: None}
        queue = deque([root])
        used = set()
        closing = []
        while queue:
            node = queue.popleft()
            for number in adjacent[node]:
                if number in used:
                    continue
                used.add(number)
                edge = self.edges[number]
                other = edge[2] if edge[1] == node else edge[1]
                if other in parent_edge:
                    self.loops += 1
                    closing.append(number)
                    continue
                parent_edge[other] = number
                order.append(other)
                queue.append(other)
        self.floating = sum(1 for number in range(len(self.edges)) if number not in used)
        for index, pin in enumerate(self.net.pins):
            if pin[0] == "L" and ("pin", index) not in parent_edge and \
                    not any(p.startswith(f"pin {pin[1]} ") for p in self.problems):
                self.problems.append(f"pin {pin[1]} not connected to the driver")

        below = defaultdict(float)
        for index, pin in enumerate(self.net.pins):
            if pin[0] == "L":
                below[("pin", index)] += pin[2]
        depth = {node: place for place, node in enumerate(order)}
        for number in closing:
            edge = self.edges[number]
            deeper = max(edge[1], edge[2], key=lambda node: depth[node])
            below[deeper] += edge[3] * scale
        down = {}
        for node in reversed(order):
            number = parent_edge[node]
            if number is None:
                continue
            edge = self.edges[number]
            total = below[node] + edge[3] * scale
            down[number] = total
            upstream = edge[1] if edge[2] == node else edge[2]
            below[upstream] += total
        # The tree can't tell how a loop shares its current, so every edge of a loop is given all
        # the charge beyond the loop's first node.
        for number in closing:
            edge = self.edges[number]
            first, second = edge[1], edge[2]
            path = [number]
            while first != second:
                if depth[first] < depth[second]:
                    first, second = second, first
                step = parent_edge[first]
                path.append(step)
                first = self.edges[step][1] if self.edges[step][2] == first else self.edges[step][2]
            for step in path:
                down[step] = max(down.get(step, 0.0), below[first])
        reached = sum(pin[2] for index, pin in enumerate(self.net.pins)
                      if pin[0] == "L" and ("pin", index) in parent_edge)
        expected = drawn * scale + reached
        if abs(below[root] - expected) > 1e-6 * max(expected, 1e-18):
            self.problems.append(f"tree holds {below[root]:.4g} F against {expected:.4g} F")
        return down, scale


def length_of(net, dbu):
    return sum(abs(s[4] - s[2]) + abs(s[5] - s[3]) for s in net.segments) / dbu


def fmt_place(edge, dbu):
    if edge[0] == "via":
        x, y = edge[4][3]
        return f"({x / dbu:.2f}, {y / dbu:.2f})"
    (x1, y1), (x2, y2) = edge[4][2], edge[4][3]
    return f"({x1 / dbu:.2f}, {y1 / dbu:.2f})-({x2 / dbu:.2f}, {y2 / dbu:.2f})"


def run_openroad(args, dump):
    env = dict(os.environ)
    env.update({
        "EM_DEF": args.def_file, "EM_SPEF": args.spef, "EM_SDC": args.sdc, "EM_DUMP": dump,
        "PDC_GRADE": args.grade, "NUM_CORES": str(args.threads),
        "EM_CLOCK_PORTS": " ".join(args.clock_ports), "EM_SCAN_PORT": args.scan_port,
        "EM_PASS_UNIT": args.pass_unit,
    })
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    log = os.path.join(args.out, "openroad.log")
    if os.path.exists(dump):
        os.remove(dump)
    with open(log, "w") as handle:
        try:
            status = subprocess.run([args.openroad, "-no_init", "-exit", "scripts/em_signal.tcl"],
                                    env=env, cwd=root,
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except FileNotFoundError:
            raise CheckError(f"OpenROAD ({args.openroad}) can't be started")
        except subprocess.TimeoutExpired:
            raise CheckError(f"OpenROAD ran out of its {args.timeout} s, see {log}")
    text = open(log).read()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors:
        detail = errors[-1] if errors else f"exit status {status}"
        raise CheckError(f"OpenROAD failed ({detail}), see {log}")
    # A parasitics file of another layout reads with warnings and leaves nets without wire.
    strays = [line for line in text.splitlines()
              if line.startswith("[WARNING") and os.path.basename(args.spef) in line]
    if strays:
        raise CheckError(f"{len(strays)} warnings on reading the parasitics, the first: {strays[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off folder of the workload run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--sdc", required=True, help="constraints of the mode")
    parser.add_argument("--grade", required=True, help="speed grade, PDC_GRADE of the constraints")
    parser.add_argument("--out", required=True, help="folder for the report and the data")
    parser.add_argument("--spef", help="default: SIGNOFF/parasitics/slow_1p08V_125C.spef")
    parser.add_argument("--activity", help="default: SIGNOFF/activity/activity.tcl")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "hclk", "tck"])
    parser.add_argument("--scan-port", default="scan_en")
    parser.add_argument("--clock-period", action="append", default=[], metavar="PORT=NS",
                        help="period of a clock port (default clk by the grade, hclk 10, tck 50)")
    parser.add_argument("--shift-period", type=float, default=40.0, help="scan shift period in ns")
    parser.add_argument("--pass-unit", default="u_pass_pipe")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed to OpenROAD")
    parser.add_argument("--reuse-dump", action="store_true",
                        help="read OUT/geometry.txt of an earlier run on the same inputs instead of running OpenROAD")
    args = parser.parse_args()
    args.period = {"clk": {"133": 7.5, "160": 6.25}.get(args.grade, 7.5), "hclk": 10.0, "tck": 50.0}
    for item in args.clock_period:
        port, _, value = item.partition("=")
        args.period[port] = float(value)
    if set(args.clock_ports) - set(args.period):
        parser.error(f"no period for {', '.join(sorted(set(args.clock_ports) - set(args.period)))}")
    if not args.signoff and not (args.spef and args.activity):
        parser.error("give --signoff, or both --spef and --activity")
    args.spef = args.spef or os.path.join(args.signoff, "parasitics", "slow_1p08V_125C.spef")
    args.activity = args.activity or os.path.join(args.signoff, "activity", "activity.tcl")
    for name in ("def_file", "sdc", "spef", "activity", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "em_signal.rpt")
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    failures = []
    try:
        for path, what in ((args.def_file, "layout"), (args.sdc, "constraints"), (args.spef, "parasitics")):
            readable(path, what)
        rates = read_activity(args.activity)
        dump = os.path.join(args.out, "geometry.txt")
        if not args.reuse_dump:
            run_openroad(args, dump)
        header, nets = read_dump(dump)
        lef, other_limits, commented = read_tech_lef(header["tech_lef"])
        failures = check(args, header, nets, lef, other_limits, commented, rates, say)
    except CheckError as error:
        failures.append(str(error))
        say(f"Error: {error}")
    say()
    if failures:
        say(f"Signal EM check FAILED ({len(failures)} problems)")
    else:
        say("Signal EM check passed")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def check(args, header, nets, lef, other_limits, commented, rates, say):
    failures = []
    dbu = header["dbu"]

    # Limits
    limits = {}
    for name, data in lef.items():
        if data.get("type") in ("ROUTING", "CUT") and "dc_average" in data:
            limits[name] = data["dc_average"]
    for name, data in lef.items():
        if data.get("type") == "ROUTING" and ("area_cap" not in data or "edge_cap" not in data):
            raise CheckError(f"layer {name} has no capacitance in {header['tech_lef']}")

    # Classes
    members = defaultdict(list)
    for net in nets.values():
        for tag in net.classes:
            members[tag].append(net)
    for tag in [f"clock:{port}" for port in args.clock_ports] + [f"scan:{args.scan_port}"]:
        if tag not in header["trees"]:
            raise CheckError(f"no tree traced for {tag}")
        if not members[tag]:
            raise CheckError(f"tree {tag} holds no net")
    others = [net for net in nets.values()
              if not any(tag.startswith(("clock:", "scan:")) for tag in net.classes)]
    ranked = []
    unranked = []
    for net in others:
        if net.drivers != 1:
            unranked.append(net)
            continue
        if net.key not in rates:
            unranked.append(net)
            continue
        switched = (net.wire_cap + net.pin_cap) * SUPPLY * rates[net.key]
        ranked.append((switched, net.name, net))
    ranked.sort(key=lambda item: (-item[0], item[1]))
    top_count = math.ceil(TOP_SHARE * len(others))
    top = [item[2] for item in ranked[:top_count]]
    top_names = {net.name for net in top}
    if unranked:
        names = ", ".join(net.name for net in unranked[:5])
        failures.append(f"{len(unranked)} nets can't be ranked (no single driver or no activity), "
                        f"among them {names}")

    pass_nets = members.get("pass", [])
    if not pass_nets:
        raise CheckError(f"no net found on unit {args.pass_unit}")
    by_length = sorted(pass_nets, key=lambda net: (-length_of(net, dbu), net.name))
    longest = by_length[:PASS_LONGEST]
    pass_in_top = [net for net in pass_nets if net.name in top_names]
    pass_long = [net for net in pass_nets if length_of(net, dbu) > LONG_NET]
    pass_long_in_top = [net for net in pass_long if net.name in top_names]
    longest_in_top = [net for net in longest if net.name in top_names]

    classes = {}
    for port in args.clock_ports:
        classes[f"clock:{port}"] = members[f"clock:{port}"]
    classes[f"scan:{args.scan_port}"] = members[f"scan:{args.scan_port}"]
    classes["top"] = top
    classes["pass"] = longest
    order = [f"clock:{port}" for port in args.clock_ports] + [f"scan:{args.scan_port}", "top", "pass"]

    say("Signal electromigration check of pdc, written by scripts/em_signal.py")
    say()
    if args.signoff:
        say(f"Sign-off folder   {args.signoff}")
    say(f"Layout            {args.def_file}")
    say(f"Parasitics        {args.spef}")
    say(f"Activity          {args.activity} ({len(rates)} entries)")
    say(f"Constraints       {args.sdc}, PDC_GRADE {args.grade}")
    say(f"Technology LEF    {header['tech_lef']}")
    say(f"Supply            {SUPPLY} V, margin {MARGIN} on the rectified average")
    say()
    say("Each net is a graph of its routed wire pieces, vias and pins, rooted at the driver pin's")
    say("shapes. Wire capacitance is spread by drawn area and edge and scaled to the extracted")
    say("total, pin capacitance comes from the Liberty, and a piece carries all that lies beyond")
    say("its end nearer the driver, its own capacitance included.")
    say()
    say("Limits (DCCURRENTDENSITY AVERAGE of the LEF): "
        + ", ".join(f"{name} {value:g}" for name, value in limits.items()
                    if lef[name]["type"] == "ROUTING")
        + " mA/um of width; "
        + ", ".join(f"{name} {value:g}" for name, value in limits.items()
                    if lef[name]["type"] == "CUT")
        + " mA per cut")
    say("Other current entries in the LEF: " + ("; ".join(other_limits) if other_limits else
                                                  "none, so no AC, RMS or peak limit")
        + f" ({commented} comments name a current)")
    say()
    say("Trees")
    for tag in order[:len(args.clock_ports) + 1]:
        port, stops = header["trees"][tag]
        say(f"  {tag:14s} {len(members[tag]):5d} nets from port {port}, ending on {stops}")
    say()
    say(f"Other nets: {len(others)}, top {TOP_SHARE:.0%} by switched charge: {len(top)} nets "
        f"(last admitted {ranked[top_count - 1][0] * 1e6:.3f} uA of C x V x TR)"
        if top else f"Other nets: {len(others)}, none ranked")
    say(f"Passing bus ({args.pass_unit}): {len(pass_nets)} nets, {len(pass_in_top)} of them in the "
        f"top {TOP_SHARE:.0%}. {len(pass_long)} are longer than {LONG_NET:.0f} um, and "
        f"{len(pass_long_in_top)} of those are in the top {TOP_SHARE:.0%}.")
    say(f"Its {len(longest)} longest ({length_of(longest[-1], dbu):.0f} to "
        f"{length_of(longest[0], dbu):.0f} um) are checked as a class of their own, "
        f"{len(longest_in_top)} of them from the top {TOP_SHARE:.0%}"
        + ("." if len(longest_in_top) == len(longest) else
           f" and {len(longest) - len(longest_in_top)} added."))
    say()
    rank = {item[1]: place for place, item in enumerate(ranked, 1)}
    say(f"  {'Net':40s} {'Length (um)':>11s} {'Rank':>6s}  Top")
    for net in longest:
        say(f"  {net.name:40s} {length_of(net, dbu):11.1f} {rank.get(net.name, '-'):>6}  "
            f"{'yes' if net.name in top_names else 'no'}")
    say()

    # Nets
    results = {}
    element_rows = []
    checked = []
    for tag in order:
        for net in classes[tag]:
            if net.name not in results:
                checked.append(net)
                results[net.name] = None
    for net in checked:
        problems = []
        if net.drivers != 1:
            problems.append(f"{net.drivers} drivers")
        if net.key not in rates:
            problems.append(f"no activity entry for its driver {net.key}")
        if not net.segments and not net.vias:
            problems.append("no routing")
        elif net.wire_cap <= 0:
            problems.append("no extracted wire capacitance")
        if problems:
            failures.append(f"net {net.name}: " + ", ".join(problems))
            results[net.name] = None
            continue
        rate = rates[net.key]
        # A gate that the workload keeps shut still opens in another mode, so a clock net runs at
        # its clock's free-running rate, and the scan_en tree at the most that a procedure can
        # toggle it, two transitions a shift cycle.
        for tag in net.classes:
            if tag.startswith("clock:"):
                rate = max(rate, 2e9 / args.period[tag[6:]])
            elif tag.startswith("scan:"):
                rate = max(rate, 2e9 / args.shift_period)
        tree = Tree(net, header, lef)
        down, scale = tree.solve(net.wire_cap)
        if tree.problems:
            failures.append(f"net {net.name}: " + ", ".join(sorted(set(tree.problems))))
        if net.odd:
            failures.append(f"net {net.name}: wire holds {', '.join(sorted(set(net.odd)))}")
        if rate > 0 and net.slew <= 0:
            failures.append(f"net {net.name}: no slew at its driver {net.driver}")
        worst = None
        pieces = vias = 0
        for number, edge in enumerate(tree.edges):
            if edge[0] == "pin" or number not in down:
                continue
            c_down = down[number]
            current = MARGIN * c_down * SUPPLY * rate
            charge = c_down * SUPPLY
            if rate > 0 and net.slew > 0:
                peak = 2 * charge / net.slew
                rms = charge * math.sqrt(4 * rate / (3 * net.slew))
            else:
                peak = rms = 0.0
            if edge[0] == "wire":
                pieces += 1
                layer, width = edge[4][:2]
                if layer not in limits:
                    raise CheckError(f"layer {layer} has no DCCURRENTDENSITY in the LEF")
                limit = limits[layer] * width / dbu
                what = (layer, f"{width / dbu:.2f}", "")
            else:
                vias += 1
                name, cut, cuts = edge[4][:3]
                if cut not in limits:
                    raise CheckError(f"cut layer {cut} has no DCCURRENTDENSITY in the LEF")
                limit = limits[cut] * cuts
                what = (cut, f"{cuts} cut" + ("s" if cuts > 1 else ""), name)
            use = current * 1e3 / limit
            row = (use, net.name, what, current, limit, peak, rms, fmt_place(edge, dbu), c_down)
            element_rows.append(row)
            if worst is None or use > worst[0]:
                worst = row
        if worst is None:
            failures.append(f"net {net.name}: no wire or via reached from its driver")
            continue
        results[net.name] = {"net": net, "rate": rate, "worst": worst, "pieces": pieces,
                             "vias": vias, "scale": scale, "loops": tree.loops,
                             "floating": tree.floating, "crossed": tree.crossed_pins}

    # Classes
    say("Per class (current is the rectified average with the margin; RMS and peak have no limit)")
    say()
    for tag in order:
        title = {"top": f"top {TOP_SHARE:.0%} data", "pass": "passing bus"}.get(tag, tag)
        done = [results[net.name] for net in classes[tag] if results.get(net.name)]
        names = {net.name for net in classes[tag]}
        rows = [row for row in element_rows if row[1] in names]
        pieces = sum(item["pieces"] for item in done)
        vias = sum(item["vias"] for item in done)
        say(f"{title}: {len(classes[tag])} nets, {pieces} wire pieces, {vias} vias")
        if not rows:
            say("  nothing checked")
            say()
            continue
        use = max(rows, key=lambda row: row[0])
        rms = max(rows, key=lambda row: row[6])
        peak = max(rows, key=lambda row: row[5])
        say(f"  worst use   {use[0]:7.1%}  {use[1]}  {use[2][0]} {use[2][1]} {use[2][2]}".rstrip())
        say(f"              {use[3] * 1e3:.4f} mA of {use[4]:.3f} mA at {use[7]}")
        say(f"  worst RMS   {rms[6] * 1e3:.4f} mA  {rms[1]}  {rms[2][0]} {rms[2][1]} at {rms[7]}")
        say(f"  worst peak  {peak[5] * 1e3:.4f} mA  {peak[1]}  {peak[2][0]} {peak[2][1]} at {peak[7]}")
        say()

    # Worst nets
    finished = [item for item in results.values() if item]
    finished.sort(key=lambda item: (-item["worst"][0], item["net"].name))
    say(f"The {WORST_NETS} worst nets")
    say()
    say(f"{'Use':>7s}  {'Net':40s} {'Class':14s} {'TR (1/s)':>10s} {'C (fF)':>8s} {'Slew (ps)':>9s}  Element")
    for item in finished[:WORST_NETS]:
        net = item["net"]
        row = item["worst"]
        tag = ",".join(net.classes) if net.name not in top_names else ",".join(net.classes) + ",top"
        say(f"{row[0]:7.1%}  {net.name:40s} {tag:14s} {item['rate']:10.4g} "
            f"{(net.wire_cap + net.pin_cap) * 1e15:8.2f} {net.slew * 1e12:9.1f}  "
            f"{row[2][0]} {row[2][1]} {row[3] * 1e3:.4f} mA at {row[7]}")
    say()

    over = [row for row in element_rows if row[0] > 1.0]
    for row in sorted(over, reverse=True)[:20]:
        failures.append(f"net {row[1]}: {row[2][0]} {row[2][1]} carries {row[3] * 1e3:.4f} mA "
                        f"against {row[4]:.4f} mA ({row[0]:.1%}) at {row[7]}")
    if len(over) > 20:
        failures.append(f"{len(over) - 20} more elements over their limit")
    loops = sum(item["loops"] for item in finished)
    floating = sum(item["floating"] for item in finished)
    crossed = sum(item["crossed"] for item in finished)
    scales = sorted(item["scale"] for item in finished)
    say(f"Checked {len(finished)} nets, {len(element_rows)} wire pieces and vias, "
        f"{len(over)} over the limit")
    say(f"Extracted over drawn wire capacitance: {scales[0]:.2f} to {scales[-1]:.2f}, "
        f"median {scales[len(scales) // 2]:.2f}")
    say(f"Pins met only by a wire crossing them: {crossed}; loops broken: {loops} "
        f"(nets: {', '.join(item['net'].name for item in finished if item['loops']) or 'none'}); "
        f"pieces off the driver's tree: {floating}")

    # Data for later study
    with open(os.path.join(args.out, "em_signal_nets.tsv"), "w") as handle:
        handle.write("# written by scripts/em_signal.py\n")
        handle.write("net\tclasses\tdriver\ttransitions_per_s\twire_cap_F\tpin_cap_F\tslew_s\t"
                     "wire_scale\tpieces\tvias\tloops\tworst_use\tworst_layer\tworst_current_A\tworst_place\n")
        for item in finished:
            net = item["net"]
            row = item["worst"]
            tag = ",".join(net.classes) + (",top" if net.name in top_names else "")
            handle.write(f"{net.name}\t{tag}\t{net.driver}\t{item['rate']:.6g}\t{net.wire_cap:.6g}\t"
                         f"{net.pin_cap:.6g}\t{net.slew:.6g}\t{item['scale']:.4f}\t{item['pieces']}\t"
                         f"{item['vias']}\t{item['loops']}\t{row[0]:.4f}\t{row[2][0]}\t{row[3]:.6g}\t{row[7]}\n")
    with open(os.path.join(args.out, "em_signal_elements.tsv"), "w") as handle:
        handle.write("# written by scripts/em_signal.py\n")
        handle.write("net\tlayer\twidth_or_cuts\tvia\tc_down_F\tcurrent_A\tlimit_mA\tuse\t"
                     "peak_A\trms_A\tplace\n")
        for row in sorted(element_rows, key=lambda row: (-row[0], row[1])):
            handle.write(f"{row[1]}\t{row[2][0]}\t{row[2][1]}\t{row[2][2] or '-'}\t{row[8]:.6g}\t"
                         f"{row[3]:.6g}\t{row[4]:.4f}\t{row[0]:.5f}\t{row[5]:.6g}\t{row[6]:.6g}\t"
                         f"{row[7]}\n")

    if failures:
        say()
        for failure in failures:
            say(f"FAIL {failure}")
    return failures


if __name__ == "__main__":
    main()
