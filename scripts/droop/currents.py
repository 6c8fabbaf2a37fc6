#!/usr/bin/env python3
"""Current pulses, rail capacitance and DC current of every instance in the droop analysis's windows."""

import argparse
import json
import math
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(SCRIPTS, "activity"))
sys.path.insert(0, os.path.join(SCRIPTS, "macro_power"))
import design  # noqa: E402
import liberty  # noqa: E402
import run as harness  # noqa: E402
from design import InputError  # noqa: E402

GENERATOR = "scripts/droop/currents.py"
SUPPLY = 1.2
SQUARE = 100.0
CHECK_TOLERANCE = 0.005

# The zero-delay simulation has no glitches, so multi-input logic cells draw a quarter more, as a pulse of its own.
GLITCH_SHARE = 0.25

# Pulse widths fitted to ngspice transients of the cells that carry most of the edge charge (shapes.py).
# An output pulse is 2.2 times the output slew wide, the smallest ratio of charge to peak measured on
# a rising output, so the model's peak is never below the measured one there. A clock pin's pulse
# starts at the pin's arrival and lasts 80 ps, the narrowest measured register clock event, because
# the clock buffering inside the cell does not follow the pin's slew.
OUTPUT_BASE_FACTOR = 2.2
CLOCK_PIN_PEAK = 0.040
CLOCK_PIN_BASE = 0.080

# Slew (ns) at which a Liberty table is read where the timing table gives the pin none, the tables' first index
LIBERTY_FIRST_SLEW = 0.0186

# Release 1.6's decap measurement, the smallest over 1.08 and 1.2 V, 25 and 125 C
DECAP_FF = {"sg13g2_decap_8": 34.75, "sg13g2_decap_4": 17.56}
QUIET_SHARE = 0.5

# The access current of a macro peaks a quarter of the way into its clock-to-output time.
MACRO_PEAK_SHARE = 0.25

CYCLE_COLUMNS = ["case", "grade", "mode", "test", "period_ns", "run", "window", "cycle", "cycle_ns", "t0_ns", "end_ns",
                 "block_pC", "reason"]
TIMING_COLUMNS = ["instance", "pin", "direction", "slew_rise_ns", "slew_fall_ns", "arrivals"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
INTRINSIC_COLUMNS = ["cell", "width_um", "height_um", "placed", "area_share", "measured", "low_ff", "high_ff", "cap_ff",
                     "source"]


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: unparsed number '{text}'") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def table_rows(path, columns):
    """Rows of a tab-separated table with comment lines and the given header."""
    rows = []
    header = None
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            if line.startswith("#") or (header is None and line.startswith("clock\t")):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != columns:
                    raise InputError(f"{path}:{line_number}: header is not {' '.join(columns)}")
                header = fields
                continue
            if len(fields) != len(columns):
                raise InputError(f"{path}:{line_number}: unparsed line, {len(fields)} fields")
            rows.append((line_number, fields))
    if header is None:
        raise InputError(f"{path}: no header line")
    return rows


# Inputs

def read_cycles(path):
    cases = []
    for line_number, fields in table_rows(path, CYCLE_COLUMNS):
        row = dict(zip(CYCLE_COLUMNS, fields))
        where = f"{path}:{line_number}"
        for key in ("period_ns", "cycle_ns", "t0_ns", "end_ns", "block_pC"):
            row[key] = number(row[key], where)
        row["cycle"] = int(number(row["cycle"], where))
        if row["mode"] not in ("func", "shift", "mbist") or row["grade"] not in ("133", "160"):
            raise InputError(f"{where}: mode {row['mode']} or grade {row['grade']} is not known")
        cases.append(row)
    if not cases:
        raise InputError(f"{path}: no cycles")
    return cases


def read_powers(path, netlist):
    powers = np.zeros((len(netlist.instances), 3))
    seen = np.zeros(len(netlist.instances), dtype=bool)
    for line_number, fields in table_rows(path, POWER_COLUMNS):
        where = f"{path}:{line_number}"
        name = fields[0].replace("\\", "")
        index = netlist.instance_index.get(name)
        if index is None:
            raise InputError(f"{where}: instance {name} is unknown to the netlist")
        if seen[index]:
            raise InputError(f"{where}: instance {name} given twice")
        if fields[1] != netlist.cells[index]:
            raise InputError(f"{where}: {name} is a {fields[1]} here and a {netlist.cells[index]} in the netlist")
        values = [number(value, where) for value in fields[2:5]]
        if min(values) < 0:
            raise InputError(f"{where}: negative power")
        powers[index] = values
        seen[index] = True
    if not seen.all():
        missing = [netlist.instances[index] for index in np.flatnonzero(~seen)[:5]]
        raise InputError(f"{path} lacks {int((~seen).sum())} instances of the netlist, such as {' '.join(missing)}")
    return powers


class Timing:
    """Late arrival per clock edge and slew of every signal pin, from arrivals.tcl."""

    def __init__(self, path, netlist):
        self.path = path
        self.clocks = {}
        with open(path) as table:
            for line in table:
                if line.startswith("clock\t"):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 5:
                        raise InputError(f"{path}: unparsed clock line '{line.strip()}'")
                    self.clocks[fields[1]] = tuple(number(value, path) for value in fields[2:])
        if not self.clocks:
            raise InputError(f"{path}: no clock lines")

        # Edge 0 is an arrival from no clock, then each clock's rising and falling edge.
        self.edges = [("-", "-")] + [(clock, edge) for clock in self.clocks for edge in ("rise", "fall")]
        edge_index = {edge: index for index, edge in enumerate(self.edges)}
        offsets = {("-", "-"): 0.0}
        for clock, (_, rise, fall) in self.clocks.items():
            offsets[(clock, "rise")] = rise
            offsets[(clock, "fall")] = fall

        pin_index = {}
        for instance, pins in enumerate(netlist.pins):
            for pin, _ in pins:
                pin_index[(instance, pin)] = len(pin_index)
        self.arrival = np.full((len(pin_index), len(self.edges), 2), np.nan)
        self.slew = np.full((len(pin_index), 2), np.nan)
        found = np.zeros(len(pin_index), dtype=bool)
        for line_number, fields in table_rows(path, TIMING_COLUMNS):
            where = f"{path}:{line_number}"
            name = fields[0].replace("\\", "")
            instance = netlist.instance_index.get(name)
            if instance is None:
                raise InputError(f"{where}: instance {name} is unknown to the netlist")
            row = pin_index.get((instance, fields[1]))
            if row is None:
                raise InputError(f"{where}: {name} has no connected pin {fields[1]} in the netlist")
            found[row] = True
            for column, text in ((1, fields[3]), (0, fields[4])):
                if text != "-":
                    self.slew[row, column] = number(text, where)
            for item in filter(None, fields[5].split(",")):
                parts = item.split(":")
                if len(parts) != 4 or (parts[0], parts[1]) not in edge_index:
                    raise InputError(f"{where}: unparsed arrival '{item}'")
                edge = edge_index[(parts[0], parts[1])]
                for column, text in ((1, parts[2]), (0, parts[3])):
                    if text != "-":
                        self.arrival[row, edge, column] = number(text, where) - offsets[(parts[0], parts[1])]
        self.found = found
        self.pin_index = pin_index


class LayoutNames:
    """Component names as the DEF writes them, keyed by the netlist's names."""

    def __init__(self, path):
        self.raw = {}
        inside = False
        with open(path) as source:
            for line in source:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                    if found:
                        self.raw[design.def_unescape(found.group(1))] = found.group(1)
        if not self.raw:
            raise InputError(f"{path}: no COMPONENTS section")


def read_intrinsic(path):
    values = {}
    for line_number, fields in table_rows(path, INTRINSIC_COLUMNS):
        cap = fields[8]
        values[fields[0]] = None if cap == "-" else number(cap, f"{path}:{line_number}")
    return values


class ActivityRun:
    """A run of scripts/activity/run.py: its windows, dumps and counts."""

    def __init__(self, folder, nets):
        self.folder = folder
        self.nets = nets
        self.windows = {}
        self.dumps = []
        config = os.path.join(folder, "count", "config.txt")
        with open(config) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["window"]:
                    self.windows[words[3]] = (len(self.windows), float(words[1]), float(words[2]))
                elif words[:1] == ["dump"]:
                    self.dumps.append((float(words[1]), float(words[2])))

    def counts(self, label, where="count"):
        if label not in self.windows:
            raise InputError(f"{self.folder}: no window {label}")
        index = self.windows[label][0]
        path = os.path.join(self.folder, where, f"window{index}.toggles.u64")
        toggles = np.fromfile(path, dtype=np.uint64)
        if toggles.size != self.nets:
            raise InputError(f"{path}: {toggles.size} nets where the netlist has {self.nets}")
        return toggles.astype(np.int64)

    def dump(self, first, last):
        matches = [index for index, span in enumerate(self.dumps)
                   if abs(span[0] - first) < 1e-6 and abs(span[1] - last) < 1e-6]
        if not matches:
            raise InputError(f"{self.folder}: no toggle dump from {first} to {last} ns")
        stem = os.path.join(self.folder, "count", f"dump{matches[0]}")
        times = np.fromfile(stem + ".time.u64", dtype=np.uint64).astype(np.int64)
        nets = np.fromfile(stem + ".net.u32", dtype=np.uint32).astype(np.int64)
        values = np.fromfile(stem + ".value.u8", dtype=np.uint8)
        initial = np.fromfile(stem + ".initial.u8", dtype=np.uint8)
        if not (times.size == nets.size == values.size) or initial.size != self.nets:
            raise InputError(f"{stem}.*: a dump of unequal lengths")
        if nets.size and (nets.max() >= self.nets or values.max() > 1):
            raise InputError(f"{stem}.*: a net or value out of range")
        if np.any(np.diff(times) < 0):
            raise InputError(f"{stem}.time.u64: times go backwards")
        return times, nets, values, initial


class Reference:
    """The per-cycle charge of a release run of the harness."""

    def __init__(self, folder, nets):
        self.run = ActivityRun(folder, nets)
        self.folder = folder
        config = os.path.join(folder, "charge", "config.txt")
        self.squares = None
        with open(config) as text:
            for line in text:
                if line.startswith("squares "):
                    self.squares = int(line.split()[1])
        if not self.squares:
            raise InputError(f"{config}: no squares line")

    def cycles(self, label):
        index = self.run.windows[label][0]
        stem = os.path.join(self.folder, "charge", f"window{index}")
        starts = np.fromfile(stem + ".cycles.f64", dtype=np.float64)
        matrix = np.fromfile(stem + ".charge.f64", dtype=np.float64)
        if starts.size == 0 or matrix.size != starts.size * self.squares:
            raise InputError(f"{stem}: charge rows do not match {starts.size} cycles")
        return starts, matrix.reshape(starts.size, self.squares)


# Liberty energies of the standard cells

class CellLibrary:
    """Internal energy tables of the standard cells' typical Liberty."""

    def __init__(self, path):
        with open(path) as source:
            library = liberty.Parser(liberty.tokenize(source.read()), path).library()
        self.path = path
        self.parsed = {}
        self.cells = {cell.args[0]: cell for cell in library.children("cell")}
        self.templates = {}
        for template in library.children("power_lut_template"):
            variables = [template.attr(f"variable_{axis}") for axis in (1, 2)]
            self.templates[template.args[0]] = [variable for variable in variables if variable]

    def pin(self, cell, pin):
        group = self.cells.get(cell)
        if group is None:
            raise InputError(f"{self.path}: no cell {cell}")
        for candidate in group.children("pin"):
            if candidate.args[0] == pin:
                return candidate
        raise InputError(f"{self.path}: {cell} has no pin {pin}")

    def clock_pins(self, cell):
        group = self.cells.get(cell)
        if group is None:
            raise InputError(f"{self.path}: no cell {cell}")
        return [pin.args[0] for pin in group.children("pin") if pin.attr("clock") == "true"]

    def lookup(self, table, label, slew, load):
        """Value of a power table at an input slew (ns) and an output load (pF), linear in both."""
        if table.args == ["scalar"]:
            return float(table.attr("values")[0])
        if id(table) not in self.parsed:
            self.parsed[id(table)] = self.parse(table, label)
        values, axes, variables = self.parsed[id(table)]
        points = []
        for variable in variables:
            if variable == "input_transition_time":
                points.append(slew)
            elif variable == "total_output_net_capacitance":
                points.append(load)
            else:
                raise InputError(f"{label}: power table variable {variable} is not known")
        return float(interpolate(values, axes, points))

    def parse(self, table, label):
        variables = self.templates.get(table.args[0])
        if variables is None:
            raise InputError(f"{label}: no power template {table.args[0]}")
        axes = []
        for axis, variable in enumerate(variables, 1):
            index = table.attr(f"index_{axis}")
            if index is None:
                raise InputError(f"{label}: {table.kind} has no index_{axis}")
            axes.append([float(value) for value in index[0].replace(",", " ").split()])
        values = np.array([[float(value) for value in row.replace(",", " ").split()]
                           for row in table.attr("values")])
        if values.size != int(np.prod([len(axis) for axis in axes])):
            raise InputError(f"{label}: {table.kind} holds {values.size} values for its indexes")
        return values.reshape([len(axis) for axis in axes]), axes, variables

    def internal_energy(self, cell, pin, related, edge, slew, load=0.0):
        """Internal energy in pJ of a pin's edge: the default group (no when) of the related pin, or the mean of
        the groups with a nonzero value where the Liberty gives no default."""
        label = f"{self.path}: {cell}/{pin}"
        groups = [group for group in self.pin(cell, pin).children("internal_power")
                  if group.attr("related_pin") == related]
        if not groups:
            raise InputError(f"{label}: no internal power related to {related}")
        kind = "rise_power" if edge == "rise" else "fall_power"
        tables = []
        for group in groups:
            found = group.children(kind)
            if len(found) != 1:
                raise InputError(f"{label}: {len(found)} {kind} tables in a group")
            tables.append((group.attr("when"), found[0]))
        defaults = [table for when, table in tables if when is None]
        if defaults:
            return self.lookup(defaults[0], label, slew, load)
        values = [self.lookup(table, label, slew, load) for _, table in tables]
        values = [value for value in values if value > 0]
        return sum(values) / len(values) if values else 0.0


def interpolate(values, axes, points):
    """Multilinear interpolation, linear beyond the table's ends."""
    if not axes:
        return values
    axis, rest = np.array(axes[0]), axes[1:]
    point = points[0]
    if len(axis) == 1:
        return interpolate(values[0], rest, points[1:])
    upper = int(np.clip(np.searchsorted(axis, point), 1, len(axis) - 1))
    lower = upper - 1
    weight = (point - axis[lower]) / (axis[upper] - axis[lower])
    return ((1 - weight) * interpolate(values[lower], rest, points[1:])
            + weight * interpolate(values[upper], rest, points[1:]))


# Instance classes

def register_cells(lib_path):
    """Cells with a flip-flop, latch or clock-gating function in the Liberty file."""
    registers, gates = set(), set()
    cell = None
    with open(lib_path) as lib:
        for line in lib:
            found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                registers.add(cell)
            elif cell and "clock_gating_integrated_cell" in line:
                gates.add(cell)
    if not registers:
        raise InputError(f"{lib_path}: no flip-flop or latch cells")
    return registers, gates


REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+\Z")


def classify(netlist, directions, registers, gates, clock_ports):
    """register, clock_tree, clock_gate, macro, decap, fill or comb for every instance."""
    kinds = []
    for cell in netlist.cells:
        if cell.startswith("RM_IHPSG13_"):
            kinds.append("macro")
        elif cell in DECAP_FF:
            kinds.append("decap")
        elif re.fullmatch(r"sg13g2_fill_\d+", cell):
            kinds.append("fill")
        elif cell in registers:
            kinds.append("register")
        elif cell in gates:
            kinds.append("clock_gate")
        else:
            kinds.append("comb")

    # Repeaters reached from a clock port through repeaters and clock gates
    loads = [[] for _ in netlist.nets]
    outputs = [[] for _ in netlist.instances]
    for instance, (cell, pins) in enumerate(zip(netlist.cells, netlist.pins)):
        for pin, net in pins:
            if directions.get(cell, {}).get(pin) == "output":
                outputs[instance].append(net)
            else:
                loads[net].append(instance)
    queue = [netlist.net_index[port] for port in clock_ports if port in netlist.net_index]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for instance in loads[net]:
            cell = netlist.cells[instance]
            if REPEATER.match(cell) or kinds[instance] == "clock_gate":
                if REPEATER.match(cell):
                    kinds[instance] = "clock_tree"
                for output in outputs[instance]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return kinds


# One analysis

class Design:
    def __init__(self, args):
        self.args = args
        self.netlist = design.Netlist(args.netlist)
        self.layout = harness.Layout(self.netlist, args.def_path, args.lef, SQUARE)
        self.names = LayoutNames(args.def_path)
        missing = [name for name in self.netlist.instances if name not in self.names.raw]
        if missing:
            raise InputError(f"{args.def_path}: no component {missing[0]}")
        _, self.directions = design.read_lef(args.lef)
        self.powers = read_powers(args.powers, self.netlist)
        self.capacitance, _ = harness.net_capacitance(self.netlist, args.spef)
        self.timing = Timing(args.timing, self.netlist)
        self.intrinsic = read_intrinsic(args.intrinsic)
        registers, gates = register_cells(args.liberty)
        self.kinds = classify(self.netlist, self.directions, registers, gates, list(self.timing.clocks))

        netlist = self.netlist
        self.pin_instance = np.array([i for i, pins in enumerate(netlist.pins) for _ in pins], dtype=np.int64)
        self.pin_net = np.array([net for pins in netlist.pins for _, net in pins], dtype=np.int64)
        self.pin_name = [pin for pins in netlist.pins for pin, _ in pins]
        order = np.argsort(self.pin_net, kind="stable")
        self.net_pins = order
        self.net_offsets = np.zeros(len(netlist.nets) + 1, dtype=np.int64)
        np.cumsum(np.bincount(self.pin_net, minlength=len(netlist.nets)), out=self.net_offsets[1:])
        self.no_output = np.array([not any(self.directions.get(cell, {}).get(pin) == "output" for pin, _ in pins)
                                   for cell, pins in zip(netlist.cells, netlist.pins)])
        self.driver = np.full(len(netlist.nets), -1, dtype=np.int64)
        for row, (instance, net) in enumerate(zip(self.pin_instance, self.pin_net)):
            if self.directions.get(netlist.cells[instance], {}).get(self.pin_name[row]) == "output":
                self.driver[net] = instance
        # Pin roles: outputs carry a cell's charge, clock pins of registers and clock gates their Liberty
        # clock energy, and multi-input logic cells take the glitch pulse.
        self.library = CellLibrary(args.liberty)
        kinds = np.array(self.kinds)
        self.pin_output = np.array([self.directions.get(netlist.cells[instance], {}).get(name) == "output"
                                    for instance, name in zip(self.pin_instance, self.pin_name)])
        clock_names = {cell: set(self.library.clock_pins(cell)) for cell in set(netlist.cells)
                       if cell in registers or cell in gates}
        self.pin_clock = np.array([name in clock_names.get(netlist.cells[instance], ())
                                   for instance, name in zip(self.pin_instance, self.pin_name)])
        self.pin_clock &= np.isin(kinds[self.pin_instance], ["register", "clock_gate"])
        self.pin_output &= ~np.isin(kinds[self.pin_instance], ["macro", "decap", "fill"])
        data_inputs = np.array([sum(direction == "input" for direction in self.directions.get(cell, {}).values())
                                for cell in netlist.cells])
        self.multi_input = (kinds == "comb") & (data_inputs >= 2)
        inputs = [[] for _ in netlist.instances]
        for row, instance in enumerate(self.pin_instance):
            if self.multi_input[instance] and not self.pin_output[row]:
                inputs[instance].append(row)
        self.input_rows = np.full((len(netlist.instances), max(len(rows) for rows in inputs) or 1), -1,
                                  dtype=np.int64)
        for instance, rows in enumerate(inputs):
            self.input_rows[instance, :len(rows)] = rows

        self.macro_libs = {}
        for cell in set(netlist.cells):
            if cell.startswith("RM_IHPSG13_"):
                path = os.path.join(args.sram_lib_dir, f"{cell}_typ_1p20V_25C.lib")
                if not os.path.isfile(path):
                    raise InputError(f"{path}: no typical Liberty for the macro {cell}")
                self.macro_libs[cell] = path

    def clock_energies(self):
        """Liberty energy in pJ of each register's and clock gate's clock pin, rising and falling, at the pin's
        slews."""
        energies = np.zeros((len(self.netlist.instances), 2))
        for row in np.flatnonzero(self.pin_clock):
            instance = self.pin_instance[row]
            cell = self.netlist.cells[instance]
            for column, edge in ((0, "rise"), (1, "fall")):
                slew = self.timing.slew[row, 1 - column]
                if np.isnan(slew):
                    slew = self.timing.slew[row, column]
                if np.isnan(slew):
                    energies[instance, column] = np.nan
                    continue
                energies[instance, column] = self.library.internal_energy(cell, self.pin_name[row], None, edge,
                                                                          float(slew))
        return energies

    def output_energies(self):
        """Liberty internal energy in pJ of each cell's output toggle: over its output pins and their related input
        pins the largest mean of rise and fall, at the related pin's slew and the output net's wire load."""
        energies = np.full(len(self.netlist.instances), np.nan)
        row_of = {(instance, name): row for row, (instance, name) in enumerate(zip(self.pin_instance, self.pin_name))}
        for row in np.flatnonzero(self.pin_output):
            instance = self.pin_instance[row]
            cell = self.netlist.cells[instance]
            related = {group.attr("related_pin") for group in self.library.pin(cell, self.pin_name[row])
                       .children("internal_power")} - {None}
            load = float(self.capacitance[self.pin_net[row]])
            for pin in related:
                source = row_of.get((instance, pin))
                slew = np.nanmean(self.timing.slew[source]) if source is not None else np.nan
                if np.isnan(slew):
                    slew = LIBERTY_FIRST_SLEW
                energy = sum(self.library.internal_energy(cell, self.pin_name[row], pin, edge, float(slew), load)
                             for edge in ("rise", "fall")) / 2
                energies[instance] = np.fmax(energies[instance], energy)
        return energies


class Window:
    """Energy per pin toggle over the harness window, as scripts/activity/run.py weights it."""

    def __init__(self, layout_design, activity, release, reference, label):
        netlist = layout_design.netlist
        counts = activity.counts(label)
        for other in (release, reference):
            if not np.array_equal(counts, other.run.counts(label)):
                changed = int(np.count_nonzero(counts != other.run.counts(label)))
                raise InputError(f"window {label}: this run counted other toggles than {other.folder} on "
                                 f"{changed} nets")
        _, first, last = activity.windows[label]
        _, ref_first, ref_last = reference.run.windows[label]
        if abs(first - ref_first) > 1e-6 or abs(last - ref_last) > 1e-6:
            raise InputError(f"window {label} spans {first} to {last} ns here and {ref_first} to {ref_last} ns "
                             f"in {reference.folder}")
        length = (last - first) * 1e-9
        power = layout_design.powers[:, 0] + layout_design.powers[:, 1]
        charge = power * length / SUPPLY * 1e12
        pin_counts = counts[layout_design.pin_net].astype(np.float64)
        pin_toggles = np.bincount(layout_design.pin_instance, weights=pin_counts, minlength=len(netlist.instances))
        self.per_toggle = np.divide(charge, pin_toggles, out=np.zeros_like(charge), where=pin_toggles > 0)
        self.starts, self.matrix = reference.cycles(label)
        self.harness_steady = np.where(pin_toggles > 0, 0.0, charge) / self.starts.size
        self.label = label

        # Charge rule over the harness window, in pC a rail
        internal = layout_design.powers[:, 0] * length / SUPPLY * 1e12
        switching = layout_design.powers[:, 1] * length / SUPPLY * 1e12
        outputs = np.bincount(layout_design.pin_instance, weights=pin_counts * layout_design.pin_output,
                              minlength=len(netlist.instances))
        clocks = np.bincount(layout_design.pin_instance, weights=pin_counts * layout_design.pin_clock,
                             minlength=len(netlist.instances))
        energies = layout_design.clock_energies()
        untimed = (clocks > 0) & np.isnan(energies).any(axis=1)
        if untimed.any():
            raise InputError(f"clock pin of {netlist.instances[np.flatnonzero(untimed)[0]]} toggles in window {label} "
                             "and has no slew in the timing table")
        energies = np.nan_to_num(energies)
        self.clock_rise = energies[:, 0] / SUPPLY
        self.clock_fall = energies[:, 1] / SUPPLY

        # The clock edges over the window alternate, so half of them rise.
        clock_charge = clocks / 2 * (self.clock_rise + self.clock_fall)
        rest = internal - clock_charge
        self.clock_excess = np.maximum(-rest, 0.0)
        rest = np.maximum(rest, 0.0)
        self.internal_share = np.divide(rest, outputs, out=np.zeros_like(rest), where=outputs > 0)

        # A cell whose output seldom toggles would put on those few toggles all the internal energy of
        # its inputs' toggles, and a register all the clocking that the Liberty's default clock energy
        # misses, up to tens of nC a toggle. An output toggle therefore carries at most the Liberty
        # energy of its arcs, and the rest stays DC.
        limit = layout_design.output_energies() / SUPPLY
        capped = np.isfinite(limit) & (self.internal_share > limit)
        self.surplus = np.where(capped, (self.internal_share - np.nan_to_num(limit)) * outputs, 0.0)
        self.internal_share = np.where(capped, limit, self.internal_share)
        self.switching_rise = np.divide(2 * switching, outputs, out=np.zeros_like(switching), where=outputs > 0)
        self.outputs = outputs
        self.clock_charge = clock_charge

        # Energy that no output toggle carries stays as DC, and an idle macro keeps its instance power.
        macro = np.array(layout_design.kinds) == "macro"
        idle = np.where(outputs > 0, self.surplus, rest + switching)
        idle[macro] = np.where(pin_toggles[macro] > 0, 0.0, charge[macro])
        self.steady = idle / self.starts.size


class States:
    """Value of a net just before a time step, from the dump's start values and toggles."""

    def __init__(self, initial, times, nets, values):
        order = np.lexsort((times, nets))
        self.initial = initial
        self.times = times[order]
        self.values = values[order]
        self.offsets = np.searchsorted(nets[order], np.arange(initial.size + 1))

    def before(self, net, step):
        first, last = self.offsets[net], self.offsets[net + 1]
        earlier = np.searchsorted(self.times[first:last], step)
        return int(self.values[first + earlier - 1]) if earlier else int(self.initial[net])


def analyse(layout_design, case, activity, window, out, ticks_per_ns):
    netlist = layout_design.netlist
    timing = layout_design.timing
    name = case["case"]
    times, nets, values, initial = activity.dump(case["t0_ns"], case["end_ns"])
    t0 = round(case["t0_ns"] * ticks_per_ns)
    end = round(case["end_ns"] * ticks_per_ns)
    if times.size and (times[0] < t0 or times[-1] >= end):
        raise InputError(f"{name}: the dump holds toggles outside {case['t0_ns']} to {case['end_ns']} ns")
    report = []

    # Dump against the count pass over the same window
    summed = np.bincount(nets, minlength=len(netlist.nets))
    counted = activity.counts(name)
    if not np.array_equal(summed, counted):
        differ = np.flatnonzero(summed != counted)
        raise InputError(f"{name}: the dump's toggles differ from the count pass on {differ.size} nets, such as "
                         f"{netlist.nets[differ[0]]} ({summed[differ[0]]} against {counted[differ[0]]})")
    report.append(f"dump: {times.size} toggles on {int((summed > 0).sum())} nets, equal to the count pass net for net")

    # Clock edges of every time step
    # A clock with no port of its name is a virtual one that times the bench's own changes of a port,
    # and a step with no clock edge takes it as well as the arrivals from no clock.
    step_edges = {}
    bench_edges = [0]
    for edge_number, (clock, edge) in enumerate(timing.edges):
        if clock == "-":
            continue
        port = netlist.net_index.get(clock)
        if port is None or netlist.port_net.get(port) != "input":
            bench_edges.append(edge_number)
            continue
        for time in times[(nets == port) & (values == (1 if edge == "rise" else 0))]:
            step_edges.setdefault(int(time), []).append(edge_number)
    cycle_tick = round(case["cycle_ns"] * ticks_per_ns)
    clock_port = netlist.net_index["clk"]
    if not np.any((times == cycle_tick) & (nets == clock_port) & (values == 1)):
        raise InputError(f"{name}: clk does not rise at {case['cycle_ns']} ns in the dump")

    # A scan capture cycle has scan_en low at its edge, a shift cycle high.
    if case["mode"] == "shift":
        held = States(initial, times, nets, values).before(netlist.net_index["scan_en"], cycle_tick + 1)
        if held != (0 if "capture" in case["reason"] else 1):
            raise InputError(f"{name}: scan_en is {held} at the clk edge of {case['cycle_ns']} ns, so the cycle is "
                             f"no {'capture' if 'capture' in case['reason'] else 'shift'}")
        report.append(f"scan_en {held} at the selected edge")

    # Pin toggles
    counts = layout_design.net_offsets[nets + 1] - layout_design.net_offsets[nets]
    toggle = np.repeat(np.arange(times.size), counts)
    starts = np.repeat(layout_design.net_offsets[nets], counts)
    within = np.arange(toggle.size) - np.repeat(np.cumsum(counts) - counts, counts)
    pin = layout_design.net_pins[starts + within]
    instance = layout_design.pin_instance[pin]
    transition = values[toggle].astype(np.int64)
    if not timing.found[pin].all():
        missing = pin[~timing.found[pin]][0]
        raise InputError(f"{name}: pin {netlist.instances[layout_design.pin_instance[missing]]}/"
                         f"{layout_design.pin_name[missing]} toggles and has no line in the timing table")

    # Late arrival from the edges of the toggle's step, or from no clock where the step has no edge;
    # from any edge where none of them reaches the pin
    arrival = np.full(pin.size, np.nan)
    step_of = times[toggle]
    for step in np.unique(step_of):
        edges = step_edges.get(int(step), bench_edges)
        chosen = step_of == step
        candidates = timing.arrival[pin[chosen]][:, edges, :]
        picked = candidates[np.arange(candidates.shape[0]), :, transition[chosen]]
        arrival[chosen] = np.where(np.isnan(picked).all(axis=1), np.nan,
                                   np.nanmax(np.where(np.isnan(picked), -np.inf, picked), axis=1))
    fallback = np.isnan(arrival)
    anywhere = timing.arrival[pin, :, transition]
    any_arrival = np.where(np.isnan(anywhere), -np.inf, anywhere).max(axis=1)
    arrival[fallback] = any_arrival[fallback]
    # A cell with no output, an antenna diode, has no arcs to time it, so it takes the latest
    # arrival of its net's other pins.
    untimed = ~np.isfinite(arrival)
    loads_only = untimed & layout_design.no_output[instance]
    if loads_only.any():
        latest = np.full(times.size, -np.inf)
        np.maximum.at(latest, toggle[~untimed], arrival[~untimed])
        arrival[loads_only] = latest[toggle[loads_only]]
        untimed = ~np.isfinite(arrival)
    if untimed.any():
        first = pin[untimed][0]
        raise InputError(f"{name}: {int(untimed.sum())} pin toggles have no arrival in the timing table, such as "
                         f"{netlist.instances[layout_design.pin_instance[first]]}/{layout_design.pin_name[first]}")
    slew = timing.slew[pin, transition]
    slew[loads_only & np.isnan(slew)] = 0.0
    if np.isnan(slew).any():
        first = pin[np.isnan(slew)][0]
        raise InputError(f"{name}: pin {netlist.instances[layout_design.pin_instance[first]]}/"
                         f"{layout_design.pin_name[first]} toggles and has no slew in the timing table")
    report.append(f"pin toggles: {pin.size}, {int(fallback.sum())} placed by an arrival from an edge that is not "
                  f"their step's ({int(np.count_nonzero(~np.isin(step_of, list(step_edges))))} at steps "
                  f"with no clock edge)")

    offset = (step_of - t0) / ticks_per_ns + arrival
    base = window.per_toggle[instance]

    # Check against the harness: the selected cycle's toggles, by square, at its weights
    in_cycle = step_of >= cycle_tick
    square = layout_design.layout.instance_square
    squares = window.matrix.shape[1]
    mine = np.bincount(square[instance[in_cycle]], weights=base[in_cycle], minlength=squares)
    mine += np.bincount(square, weights=window.harness_steady, minlength=squares)
    cycle_row = int(np.argmin(np.abs(window.starts - case["cycle_ns"])))
    if abs(window.starts[cycle_row] - case["cycle_ns"]) > 1e-3 or cycle_row != case["cycle"]:
        raise InputError(f"{name}: the harness has no cycle {case['cycle']} at {case['cycle_ns']} ns")
    theirs = window.matrix[cycle_row] + np.bincount(square, weights=window.harness_steady, minlength=squares)
    scale = np.maximum(np.abs(theirs), 1e-9)
    error = np.abs(mine - theirs) / scale
    worst = int(np.argmax(error))
    columns = layout_design.layout.columns
    report.append(f"check: {int((theirs > 0).sum())} squares with charge, block {mine.sum():.4f} pC here and "
                  f"{theirs.sum():.4f} pC in the harness, worst square ({worst % columns * SQUARE:g}, "
                  f"{worst // columns * SQUARE:g}) off by {error[worst]:.2e}")
    if error[worst] > CHECK_TOLERANCE:
        raise InputError(f"{name}: square ({worst % columns * SQUARE:g}, {worst // columns * SQUARE:g}) draws "
                         f"{mine[worst]:.6g} pC from the pulses and {theirs[worst]:.6g} pC in the harness's cycle at "
                         f"{case['cycle_ns']} ns, more than {CHECK_TOLERANCE:.1%} apart")

    # Output toggles: the internal share, and the switching charge on a rising output
    kinds = np.array(layout_design.kinds)
    is_output = layout_design.pin_output[pin]
    unweighted = is_output & (window.outputs[instance] == 0)
    if unweighted.any():
        first = pin[unweighted][0]
        raise InputError(f"{name}: {netlist.instances[layout_design.pin_instance[first]]}/"
                         f"{layout_design.pin_name[first]} toggles in the case and never over the harness window")
    rising = transition == 1
    charge = window.internal_share[instance] + np.where(rising, window.switching_rise[instance], 0.0)
    half = OUTPUT_BASE_FACTOR * slew / 2
    pulses = [tuple(part[is_output] for part in (instance, offset - half, offset, offset + half, charge,
                                               kinds[instance]))]

    # Clock pins of registers and clock gates
    is_clock = layout_design.pin_clock[pin]
    clock_charge = np.where(rising, window.clock_rise[instance], window.clock_fall[instance])
    pulses.append(tuple(part[is_clock] for part in (instance, offset, offset + CLOCK_PIN_PEAK,
                                                 offset + CLOCK_PIN_BASE, clock_charge, kinds[instance])))

    # Glitches of multi-input logic, spread from the earliest input arrival to the output's
    glitch = is_output & layout_design.multi_input[instance]
    earliest = np.full(pin.size, np.nan)
    for step in np.unique(step_of[glitch]):
        chosen = np.flatnonzero(glitch & (step_of == step))
        rows = layout_design.input_rows[instance[chosen]]
        padded = rows < 0
        for group in (step_edges.get(int(step), bench_edges), list(range(len(timing.edges)))):
            picked = timing.arrival[np.maximum(rows, 0)][:, :, group, :]
            picked = np.where(np.isnan(picked), -np.inf, picked).max(axis=(2, 3))
            picked[padded] = -np.inf
            found = np.where(np.isfinite(picked), picked, np.inf).min(axis=1)
            open_rows = np.isnan(earliest[chosen]) & np.isfinite(found)
            earliest[chosen[open_rows]] = found[open_rows]
    glitch_end = offset
    glitch_start = np.fmin(earliest + (step_of - t0) / ticks_per_ns, glitch_end - 2 * half)
    pulses.append(tuple(part[glitch] for part in (instance, glitch_start, (glitch_start + glitch_end) / 2,
                                                  glitch_end, GLITCH_SHARE * charge,
                                                  np.full(pin.size, "glitch", dtype=object))))
    report.append(f"toggles with charge: {int(is_output.sum())} output, {int(is_clock.sum())} clock pin, "
                  f"{int(glitch.sum())} with a glitch pulse, {int((glitch & np.isnan(earliest)).sum())} of them "
                  f"with no timed input")

    # Macros draw their Liberty energies in place of the instance-power weighting.
    is_macro = kinds[instance] == "macro"
    harness_macro = float(base[is_macro & in_cycle].sum() + window.harness_steady[kinds == "macro"].sum())
    macro_rows, macro_totals = macro_pulses(layout_design, case, times, nets, values,
                                            States(initial, times, nets, values), t0, ticks_per_ns, step_edges,
                                            bench_edges)
    if macro_rows:
        pulses.append(tuple(np.array(column) for column in zip(*macro_rows)))
    liberty_macro = sum(total for total in macro_totals.values())
    report.append(f"macros: {len(macro_totals)} accessed or toggling, {liberty_macro:.4f} pC a rail from the Liberty "
                  f"energies in the window, {harness_macro:.4f} pC from the instance-power weighting in the selected "
                  f"cycle")

    instances = np.concatenate([part[0] for part in pulses]).astype(np.int64)
    start = np.concatenate([part[1] for part in pulses])
    peak = np.concatenate([part[2] for part in pulses])
    stop = np.concatenate([part[3] for part in pulses])
    amount = np.concatenate([part[4] for part in pulses]) * 1e3
    kind = np.concatenate([part[5] for part in pulses])

    # Coinciding pulses of an instance become one.
    key = np.stack([instances, np.round(start * 1e5).astype(np.int64), np.round(peak * 1e5).astype(np.int64),
                    np.round(stop * 1e5).astype(np.int64)], axis=1)
    unique, inverse = np.unique(key, axis=0, return_inverse=True)
    inverse = inverse.reshape(-1)
    merged = np.bincount(inverse, weights=amount, minlength=unique.shape[0])
    merged_kind = np.empty(unique.shape[0], dtype=object)
    merged_kind[inverse] = kind
    keep = merged > 0

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        os.remove(os.path.join(folder, stale))
    with open(os.path.join(folder, "case.json"), "w") as output:
        json.dump({"name": name, "grade": case["grade"], "period_ns": case["period_ns"], "t0_ns": case["t0_ns"],
                   "duration_ns": round(case["end_ns"] - case["t0_ns"], 6), "mode": case["mode"]}, output, indent=1)
        output.write("\n")
    raw = layout_design.names.raw
    with open(os.path.join(folder, "pulses.tsv"), "w") as output:
        output.write(f"# generated by {GENERATOR} from the toggle dump of {activity.folder}, "
                     f"{case['mode']} at grade {case['grade']}, cycle {case['cycle_ns']:.4f} ns and the one before\n")
        output.write(f"# charge per rail: output toggles carry the internal share and, rising, twice the switching "
                     f"share; clock pins their Liberty energy; glitch pulses {GLITCH_SHARE:g} of a multi-input logic "
                     f"cell's toggle; no margin; times from the window start at the late arrival\n")
        output.write("instance\tstart_ns\tpeak_ns\tend_ns\tcharge_fc\tkind\n")
        order = np.lexsort((unique[:, 1], unique[:, 0]))
        for row in order:
            if not keep[row]:
                continue
            output.write(f"{raw[netlist.instances[unique[row, 0]]]}\t{unique[row, 1] / 1e5:.5f}\t"
                         f"{unique[row, 2] / 1e5:.5f}\t{unique[row, 3] / 1e5:.5f}\t{merged[row]:.6g}\t"
                         f"{merged_kind[row]}\n")
    total_fc = float(merged[keep].sum())
    written, by_instance = read_back(os.path.join(folder, "pulses.tsv"))
    if abs(written - amount.sum()) > 1e-4 * max(amount.sum(), 1.0):
        raise InputError(f"{name}: pulses.tsv holds {written:.6g} fC where the toggles drew {amount.sum():.6g} fC")
    report.append(f"pulses: {int(keep.sum())} after merging {amount.size}, {total_fc / 1e3:.4f} pC a rail in the "
                  f"window, {written / 1e3:.4f} pC read back")

    # Each instance's written charge against the rule's sum over its toggles in the window
    count = len(netlist.instances)
    rises = np.bincount(instance, weights=is_output & rising, minlength=count)
    falls = np.bincount(instance, weights=is_output & ~rising, minlength=count)
    clock_rises = np.bincount(instance, weights=is_clock & rising, minlength=count)
    clock_falls = np.bincount(instance, weights=is_clock & ~rising, minlength=count)
    outputs_charge = (rises + falls) * window.internal_share + rises * window.switching_rise
    expected = (outputs_charge * np.where(layout_design.multi_input, 1 + GLITCH_SHARE, 1.0)
                + clock_rises * window.clock_rise + clock_falls * window.clock_fall) * 1e3
    macros = {raw[netlist.instances[index]] for index in np.flatnonzero(kinds == "macro")}
    rule_check(name, by_instance, {raw[netlist.instances[index]]: expected[index]
                                   for index in np.flatnonzero(expected > 0)}, macros)
    cycles = round((case["end_ns"] - case["t0_ns"]) / case["period_ns"])
    harness = float(base.sum() + window.harness_steady.sum() * cycles)
    idle = float(window.steady.sum() * cycles)
    report.append(f"rule: {int((expected > 0).sum())} instances equal to the rule's sum, {expected.sum() / 1e3:.4f} pC "
                  f"a rail; with the macros and the idle instances' DC {(written / 1e3 + idle):.4f} pC against the "
                  f"harness's {harness:.4f} pC over the window")
    report.append(f"clock pins: {window.clock_charge.sum():.4f} pC over the harness window, more than the instance's "
                  f"internal energy at {int((window.clock_excess > 0).sum())} instances by "
                  f"{window.clock_excess.sum():.4f} pC; output share capped at the Liberty arc energy at "
                  f"{int((window.surplus > 0).sum())} instances, {window.surplus.sum():.4f} pC moved to DC")

    # Capacitance of what holds still in the window
    toggled = summed > 0
    caps = []
    for index, (cell, kind_name) in enumerate(zip(netlist.cells, layout_design.kinds)):
        if kind_name == "decap":
            caps.append((index, DECAP_FF[cell], "decap"))
        elif kind_name in ("macro", "fill"):
            continue
        else:
            if cell not in layout_design.intrinsic or layout_design.intrinsic[cell] is None:
                raise InputError(f"cell {cell} ({netlist.instances[index]}) has no intrinsic capacitance")
            if layout_design.intrinsic[cell] > 0:
                caps.append((index, layout_design.intrinsic[cell], "intrinsic"))
    quiet = np.flatnonzero(~toggled & (layout_design.driver >= 0))
    quiet_cap = np.bincount(layout_design.driver[quiet], weights=layout_design.capacitance[quiet] * 1e3 * QUIET_SHARE,
                            minlength=len(netlist.instances))
    caps += [(index, quiet_cap[index], "quiet_net") for index in np.flatnonzero(quiet_cap > 0)]
    with open(os.path.join(folder, "caps.tsv"), "w") as output:
        output.write(f"# generated by {GENERATOR}: decap at release 1.6's measured values, intrinsic capacitance of "
                     f"every placed cell, half the typical SPEF capacitance of the quiet nets\n")
        output.write("instance\tcap_ff\tkind\n")
        for index, value, kind_name in sorted(caps, key=lambda item: (item[0], item[2])):
            output.write(f"{raw[netlist.instances[index]]}\t{value:.6g}\t{kind_name}\n")
    totals = {}
    for _, value, kind_name in caps:
        totals[kind_name] = totals.get(kind_name, 0.0) + value
    report.append("caps: " + ", ".join(f"{kind_name} {value / 1e3:.2f} pF"
                                       for kind_name, value in sorted(totals.items())))

    # Leakage and any instance energy that no toggle carries, as DC
    current = (layout_design.powers[:, 2] / SUPPLY + window.steady * 1e-12 / (case["period_ns"] * 1e-9)) * 1e6
    with open(os.path.join(folder, "dc.tsv"), "w") as output:
        output.write(f"# generated by {GENERATOR}: leakage over 1.2 V, and the energy that no output toggle "
                     f"carries over the harness window, spread over the cycle\n")
        output.write("instance\tcurrent_ua\n")
        for index in np.flatnonzero(current > 0):
            output.write(f"{raw[netlist.instances[index]]}\t{current[index]:.6g}\n")
    report.append(f"dc: {current.sum() / 1e3:.4f} mA a rail")
    return report, macro_totals


def rule_check(name, written, expected, skipped=()):
    """Each instance's charge in a pulse table (fC by layout name) against the rule's sum."""
    for instance in sorted((set(written) | set(expected)) - set(skipped)):
        found, wanted = written.get(instance, 0.0), expected.get(instance, 0.0)
        if abs(found - wanted) > 1e-5 * wanted + 1e-6:
            raise InputError(f"{name}: {instance} holds {found:.6g} fC in pulses.tsv where the rule gives "
                             f"{wanted:.6g} fC")


def read_back(path):
    """Total charge of a written pulse table and each instance's, with every row checked for shape."""
    total = 0.0
    by_instance = {}
    for line_number, fields in table_rows(path, ["instance", "start_ns", "peak_ns", "end_ns", "charge_fc", "kind"]):
        start, peak, end, charge = (number(value, f"{path}:{line_number}") for value in fields[1:5])
        if not start <= peak <= end or charge <= 0:
            raise InputError(f"{path}:{line_number}: a pulse that is not a triangle of positive charge")
        total += charge
        by_instance[fields[0]] = by_instance.get(fields[0], 0.0) + charge
    return total, by_instance


def macro_pulses(layout_design, case, times, nets, values, states, t0, ticks_per_ns, step_edges, bench_edges):
    """Access energy at each rising clock of a macro port, the Liberty energy of its other input toggles, and the
    switching of its output nets."""
    netlist = layout_design.netlist
    timing = layout_design.timing
    rows = []
    totals = {}
    for index in np.flatnonzero(np.array(layout_design.kinds) == "macro"):
        cell = netlist.cells[index]
        path = layout_design.macro_libs[cell]
        pins = dict(netlist.pins[index])
        clocks = liberty.clock_pins(path)
        energies = liberty.pin_energies(path)
        enables = liberty.pin_enables(path)
        directions = layout_design.directions.get(cell, {})
        row_of = {pin: layout_design.timing.pin_index[(index, pin)] for pin in pins}

        # Clock-to-output time of the port from the timer: the latest data output after the clock
        outputs = [pin for pin in pins if directions.get(pin) == "output"]
        for pin_name, net in pins.items():
            chosen = np.flatnonzero(nets == net)
            if chosen.size == 0:
                continue
            base_name = pin_name.split("[")[0]
            for toggle in chosen:
                step = int(times[toggle])
                rising = int(values[toggle])
                row = row_of[pin_name]
                arrival = pin_arrival(timing, row, step_edges.get(step, bench_edges), rising)
                if arrival is None:
                    raise InputError(f"{case['case']}: macro pin {netlist.instances[index]}/{pin_name} toggles and "
                                     "has no arrival in the timing table")
                at = (step - t0) / ticks_per_ns + arrival
                slew = timing.slew[row, rising]
                if base_name in clocks:
                    if not rising:
                        continue
                    prefix = base_name[:-3]
                    controls = [pins.get(f"{prefix}{control}") for control in ("MEN", "WEN", "REN")]
                    if None in controls:
                        raise InputError(f"{netlist.instances[index]}: port {prefix} has an unconnected control")
                    state = tuple(states.before(control, step) for control in controls)
                    energy = liberty.clock_energies(path, base_name)[state]
                    if energy <= 0:
                        continue
                    delays = []
                    for output in outputs:
                        if output.split("[")[0].endswith("DOUT"):
                            late = pin_arrival(timing, row_of[output], step_edges.get(step, bench_edges), None)
                            if late is not None:
                                delays.append(late - arrival)
                    if not delays or max(delays) <= 0:
                        raise InputError(f"{netlist.instances[index]}: no clock-to-output time for {base_name}")
                    access = max(delays)
                    charge = energy / SUPPLY
                    rows.append((index, at, at + MACRO_PEAK_SHARE * access, at + access, charge, "macro_access"))
                elif directions.get(pin_name) == "output":
                    charge = layout_design.capacitance[net] * SUPPLY
                    rows.append((index, at - slew / 2, at, at + slew / 2, charge, "macro_output"))
                else:
                    if base_name not in energies:
                        raise InputError(f"{path}: no energy for the input {base_name} of {cell}")
                    enable = enables.get(base_name)
                    key = 1
                    if enable is not None:
                        key = states.before(pins[enable], step)
                    rise, fall = energies[base_name][key]
                    charge = (rise if rising else fall) / SUPPLY
                    if charge > 0:
                        rows.append((index, at - slew / 2, at, at + slew / 2, charge, "macro_pin"))
        total = sum(row[4] for row in rows if row[0] == index)
        if total > 0:
            totals[netlist.instances[index]] = total
    return rows, totals


def pin_arrival(timing, row, edges, rising):
    """Late arrival of a pin from the given edges, or from any edge where none of them reaches it."""
    transitions = [rising] if rising is not None else [0, 1]
    for group in (edges, range(len(timing.edges))):
        picked = timing.arrival[row][list(group)][:, transitions] if len(group) else np.array([])
        if picked.size and not np.isnan(picked).all():
            return float(np.nanmax(picked))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", required=True, help="table of the selected cycles from cycles.py")
    parser.add_argument("--case", action="append", default=[], help="case to write (default: all of --mode)")
    parser.add_argument("--mode", help="write every case of this mode and --grade")
    parser.add_argument("--grade", help="grade of --mode")
    parser.add_argument("--activity", required=True, help="run of the activity harness with the cases' dumps")
    parser.add_argument("--powers", required=True, help="instance powers of the sign-off run")
    parser.add_argument("--timing", required=True, help="arrivals and slews from arrivals.tcl")
    parser.add_argument("--intrinsic", required=True, help="table of intrinsic_cap.py")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="typical SPEF of the sign-off run")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--sram-lib-dir", required=True, help="folder of the macros' typical Liberty files")
    parser.add_argument("--ticks-per-ns", type=int, default=1000, help="time steps of the simulation per ns")
    parser.add_argument("--out", required=True, help="folder of the case folders")
    parser.add_argument("--report", help="file for the checks and figures of each case")
    parser.add_argument("--reference", help="harness run whose per-cycle charge the pulses must match, where its "
                                            "instance powers are not those of the cycle table's run")
    args = parser.parse_args()
    try:
        write_cases(args)
    except (InputError, liberty.LibertyError, OSError, KeyError, ValueError) as error:
        print(f"CURRENTS ERROR: {error}", file=sys.stderr)
        sys.exit(1)


def write_cases(args):
    cases = read_cycles(args.cycles)
    if args.case:
        chosen = [case for case in cases if case["case"] in args.case]
        unknown = set(args.case) - {case["case"] for case in chosen}
        if unknown:
            raise InputError(f"{args.cycles} has no case {' '.join(sorted(unknown))}")
    elif args.mode and args.grade:
        chosen = [case for case in cases if case["mode"] == args.mode and case["grade"] == args.grade]
    else:
        raise InputError("give --case, or --mode and --grade")
    if not chosen:
        raise InputError("no case to write")

    layout_design = Design(args)
    activity = ActivityRun(args.activity, len(layout_design.netlist.nets))
    windows = {}
    lines = []
    for case in chosen:
        label = case["window"]
        key = (case["run"], label)
        if key not in windows:
            nets = len(layout_design.netlist.nets)
            release = Reference(case["run"], nets)
            windows[key] = Window(layout_design, activity, release,
                                  Reference(args.reference, nets) if args.reference else release, label)
        report, macros = analyse(layout_design, case, activity, windows[key], args.out, args.ticks_per_ns)
        lines.append(f"{case['case']}: {case['mode']} {case['grade']}, cycle {case['cycle_ns']:.4f} ns, window "
                     f"{case['t0_ns']:.4f} + {case['end_ns'] - case['t0_ns']:.4f} ns ({case['reason']})")
        lines += [f"  {line}" for line in report]
        lines += [f"  macro {macro}: {charge:.4f} pC" for macro, charge in sorted(macros.items())]
        print(f"{case['case']}: " + "; ".join(line for line in report if line.startswith(("check", "pulses"))))
    if args.report:
        with open(args.report, "w") as output:
            output.write(f"# generated by {GENERATOR}\n")
            output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
