#!/usr/bin/env python3
"""Net activity and per-cycle charge of the final netlist under the bench."""

import argparse
import json
import math
import os
import re
import resource
import shlex
import shutil
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design  # noqa: E402
from design import InputError  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
GENERATOR = "scripts/activity/run.py"
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?\Z")


class Window:
    def __init__(self, spec):
        label, _, span = spec.rpartition("=")
        if ":" not in span:
            # A bare name stands for the pair NAME_start_ns and NAME_end_ns.
            label = label or span
            span = f"{span}_start_ns:{span}_end_ns"
        first, _, last = span.partition(":")
        if not first or not last:
            raise InputError(f"window '{spec}' is not FROM:TO, LABEL=FROM:TO or NAME")
        self.ends = [first, last]
        if not label:
            label = first[:-len("_start_ns")] if (first.endswith("_start_ns") and last ==
                                                   first[:-len("_start_ns")] + "_end_ns") else f"{first}-{last}"
        if not re.match(r"[A-Za-z0-9_.+-]+\Z", label):
            raise InputError(f"window label '{label}' holds characters that can't go into a file name")
        self.label = label
        self.spec = spec
        self.span = None

    def named(self):
        return [end for end in self.ends if not NUMBER.match(end)]

    def resolve(self, figures):
        values = []
        for end in self.ends:
            if NUMBER.match(end):
                values.append(float(end))
            elif end in figures:
                values.append(figures[end])
            else:
                printed = ", ".join(sorted(figures)) or "none"
                raise InputError(f"window '{self.spec}': the run printed no FIGURE line named {end} "
                                 f"(it printed: {printed})")
        if not 0 <= values[0] < values[1]:
            raise InputError(f"window '{self.spec}' runs from {values[0]} to {values[1]} ns, "
                             "which is no interval of the run")
        self.span = tuple(values)


# Simulation passes

def simulate(binary, name, plusargs, out, log_name, timeout):
    """Runs one pass of the bench and returns its log, wall time and peak memory."""
    command = [binary, "+verilator+seed+1", *plusargs]
    log_path = os.path.join(out, log_name)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise InputError(f"{name} pass: the bench did not finish within {timeout} s (log {log_path})") from None
    seconds = time.time() - started
    with open(log_path) as log:
        text = log.read()
    errors = [line for line in text.splitlines() if line.startswith("ACTIVITY ERROR")]
    if errors:
        raise InputError(f"{name} pass: {errors[0][len('ACTIVITY ERROR: '):]} (log {log_path})")
    if code != 0:
        raise InputError(f"{name} pass: the bench exited with {code} (log {log_path}, command "
                         f"{shlex.join(command)})")
    verdicts = [line.strip() for line in text.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        raise InputError(f"{name} pass: the bench did not end in BENCH PASS (log {log_path})")
    peak = re.search(r"^activity peak memory\s+(\d+) kB$", text, re.M)
    return text, seconds, int(peak.group(1)) / 1024.0 if peak else float("nan")


def figures_of(text):
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            try:
                value = float(words[2])
            except ValueError:
                raise InputError(f"can't read the line '{line}' of the bench") from None
            if words[1] in figures and figures[words[1]] != value:
                raise InputError(f"the bench printed FIGURE {words[1]} twice, as {figures[words[1]]} and {value}")
            figures[words[1]] = value
    return figures


def write_config(path, nets, scope, clock, out, windows, charge=None, squares=0, dumps=()):
    with open(path, "w") as config:
        config.write(f"scope {scope}\nnets {nets}\nclock {clock}\nout {out}\n")
        for window in windows:
            config.write(f"window {window.span[0]!r} {window.span[1]!r} {window.label}\n")
        for first, last in dumps:
            config.write(f"dump {first!r} {last!r}\n")
        if charge:
            config.write(f"charge {charge}\nsquares {squares}\n")


def window_counts(directory, index, nets):
    stem = os.path.join(directory, f"window{index}")
    toggles = np.fromfile(stem + ".toggles.u64", dtype=np.uint64)
    high = np.fromfile(stem + ".high.f64", dtype=np.float64)
    if toggles.size != nets or high.size != nets:
        raise InputError(f"{stem}: the sampler wrote {toggles.size} nets where the netlist has {nets}")
    return toggles.astype(np.int64), high


# Placement, powers and parasitics

class Layout:
    def __init__(self, netlist, def_path, lef_paths, square):
        sizes, directions = design.read_lef(lef_paths)
        die, placed = design.read_def(def_path)
        if die[2] <= 0 or die[3] <= 0:
            raise InputError(f"{def_path}: the die area {die} does not lie above and right of (0, 0)")
        self.square = square
        self.columns = math.ceil(die[2] / square - 1e-9)
        self.rows = math.ceil(die[3] / square - 1e-9)
        count = len(netlist.instances)
        self.instance_square = np.empty(count, dtype=np.int64)
        for index, (name, cell) in enumerate(zip(netlist.instances, netlist.cells)):
            if name not in placed:
                raise InputError(f"{def_path}: instance {name} of the netlist is not among the components")
            def_cell, origin = placed[name]
            if def_cell != cell:
                raise InputError(f"{def_path}: instance {name} is a {def_cell} there and a {cell} in the netlist")
            if origin is None:
                raise InputError(f"{def_path}: instance {name} is not placed")
            if cell not in sizes:
                raise InputError(f"no LEF gives the size of {cell}")
            x, y = design.centre(origin, sizes[cell])
            column, row = int(x // square), int(y // square)
            if not (0 <= column < self.columns and 0 <= row < self.rows):
                raise InputError(f"{def_path}: the centre ({x}, {y}) of {name} is outside the die")
            self.instance_square[index] = row * self.columns + column
        extra = len(placed) - count
        if extra:
            names = sorted(set(placed) - set(netlist.instances))[:5]
            raise InputError(f"{def_path} holds components that the netlist lacks ({extra}, such as "
                             f"{' '.join(names)})")

        # Drivers
        self.driver_square = np.full(len(netlist.nets), -1, dtype=np.int32)
        for index, (name, cell, pins) in enumerate(zip(netlist.instances, netlist.cells, netlist.pins)):
            for pin, net in pins:
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise InputError(f"no LEF gives the direction of pin {pin} of {cell} (instance {name})")
                if direction == "output":
                    if self.driver_square[net] >= 0 or netlist.port_net.get(net) == "input":
                        raise InputError(f"net {netlist.nets[net]} has more than one driver")
                    self.driver_square[net] = self.instance_square[index]


def instance_energy_rates(netlist, powers_path):
    powers = design.read_instance_powers(powers_path)
    unknown = [name for name in powers if name not in netlist.instance_index]
    if unknown:
        raise InputError(f"{powers_path} names instances that the netlist {netlist.path} lacks "
                         f"({len(unknown)}, such as {' '.join(unknown[:5])})")
    missing = [name for name in netlist.instances if name not in powers]
    if missing:
        raise InputError(f"{powers_path} lacks instances of the netlist {netlist.path} "
                         f"({len(missing)}, such as {' '.join(missing[:5])})")
    return np.array([powers[name] for name in netlist.instances])


def net_capacitance(netlist, spef_path):
    totals = design.read_spef_totals(spef_path)
    unknown = [name for name in totals if name not in netlist.net_index]
    if unknown:
        raise InputError(f"{spef_path} names nets that the netlist lacks ({len(unknown)}, such as "
                         f"{' '.join(unknown[:5])})")
    capacitance = np.zeros(len(netlist.nets))
    for name, value in totals.items():
        capacitance[netlist.net_index[name]] = value
    absent = [name for name in netlist.nets if name not in totals]
    return capacitance, absent


# Output

def write_nets(path, netlist, toggles, high, window, header):
    length = (window.span[1] - window.span[0]) * 1e-9
    with open(path, "w") as table:
        table.write(f"# {header}\n")
        table.write("net\ttransitions_per_s\thigh_fraction\n")
        for name, count, ns in zip(netlist.nets, toggles, high):
            table.write(f"{name}\t{count / length:.9g}\t{ns * 1e-9 / length:.9g}\n")


def percentile(values, share):
    return float(np.percentile(values, share)) if values.size else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder of the activity build")
    parser.add_argument("--test", required=True)
    parser.add_argument("--period", required=True, help="clk period in ns, as +period_ns takes it")
    parser.add_argument("--window", action="append", required=True,
                        help="FROM:TO in ns or FIGURE names, LABEL=FROM:TO, or NAME for NAME_start_ns:NAME_end_ns")
    powers = parser.add_mutually_exclusive_group(required=True)
    powers.add_argument("--signoff", help="sign-off folder, whose power/instances.tsv gives the instance powers")
    powers.add_argument("--powers", help="instance power table in the sign-off's form")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeatable)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--square", type=float, default=100.0, help="side of a square in um")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in V that turns energy into charge")
    parser.add_argument("--plusarg", action="append", default=[], help="more plusargs ahead of +test")
    parser.add_argument("--timeout", type=float, default=1800, help="limit of one simulation pass in s")
    parser.add_argument("--dump", action="append", default=[],
                        help="FROM:TO in ns: the count pass also writes every toggle in it to count/dumpN.*")
    args = parser.parse_args()

    try:
        run(args)
    except (InputError, OSError) as error:
        print(f"ACTIVITY ERROR: {error}", file=sys.stderr)
        sys.exit(1)


def run(args):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    build = os.path.abspath(args.build)
    for stale in os.listdir(out):
        if stale in ("count", "charge"):
            shutil.rmtree(os.path.join(out, stale))
        elif stale.startswith(("nets_", "charge_", "block_", "summary")):
            os.remove(os.path.join(out, stale))

    # Inputs, all read before the first pass
    try:
        with open(os.path.join(build, "build.json")) as record:
            built = json.load(record)["settings"]
    except (OSError, ValueError, KeyError):
        raise InputError(f"{build} holds no finished activity build") from None
    binary = os.path.join(build, "bench")
    if not NUMBER.match(args.period) or float(args.period) <= 0:
        raise InputError(f"the period '{args.period}' is not a positive number of ns")
    windows = [Window(spec) for spec in args.window]
    dumps = []
    for spec in args.dump:
        first, _, last = spec.partition(":")
        if not (NUMBER.match(first) and NUMBER.match(last)) or not 0 <= float(first) < float(last):
            raise InputError(f"dump '{spec}' is not FROM:TO in ns")
        dumps.append((float(first), float(last)))
    labels = [window.label for window in windows]
    if len(set(labels)) != len(labels):
        raise InputError(f"two windows share a label: {' '.join(labels)}")
    for path in [args.netlist, args.def_path, args.spef, *args.lef]:
        if not os.path.isfile(path):
            raise InputError(f"{path} does not exist")
    powers_path = args.powers or os.path.join(args.signoff, "power", "instances.tsv")
    if not os.path.isfile(powers_path):
        raise InputError(f"the sign-off folder {args.signoff} has no power/instances.tsv" if args.signoff
                         else f"{powers_path} does not exist")

    netlist = design.Netlist(args.netlist)
    with open(os.path.join(build, "names.txt")) as names:
        if names.read().split("\n")[:-1] != netlist.nets:
            raise InputError(f"the netlist {args.netlist} is not the one of the build in {build}")
    if args.clock not in netlist.net_index or netlist.port_net.get(netlist.net_index[args.clock]) != "input":
        raise InputError(f"the clock {args.clock} is not an input port of {netlist.module}")
    clock = netlist.net_index[args.clock]
    power = instance_energy_rates(netlist, powers_path)
    layout = Layout(netlist, args.def_path, args.lef, args.square)
    capacitance, no_parasitics = net_capacitance(netlist, args.spef)
    squares = layout.columns * layout.rows
    pin_instance = np.array([index for index, pins in enumerate(netlist.pins) for _ in pins], dtype=np.int64)
    pin_net = np.array([net for pins in netlist.pins for _, net in pins], dtype=np.int64)
    bench = ["+test=" + args.test, "+period_ns=" + args.period]
    passes = []

    # Named ends of the windows come from a first run of the bench alone.
    figures = {}
    if any(window.named() for window in windows):
        text, seconds, memory = simulate(binary, "bench", [*args.plusarg, *bench], out, "bench.log", args.timeout)
        passes.append(("bench", seconds, memory))
        figures = figures_of(text)
    for window in windows:
        window.resolve(figures)

    # Toggles per net
    counts_dir = os.path.join(out, "count")
    os.makedirs(counts_dir, exist_ok=True)
    config = os.path.join(counts_dir, "config.txt")
    write_config(config, len(netlist.nets), built["scope"], clock, counts_dir, windows, dumps=dumps)
    text, seconds, memory = simulate(binary, "count", [f"+activity={config}", *args.plusarg, *bench], out,
                                     "count.log", args.timeout)
    passes.append(("count", seconds, memory))
    for index in range(len(dumps)):
        stem = os.path.join(counts_dir, f"dump{index}")
        sizes = [os.path.getsize(f"{stem}.{kind}") // width
                 for kind, width in (("time.u64", 8), ("net.u32", 4), ("value.u8", 1))]
        if len(set(sizes)) != 1 or os.path.getsize(stem + ".initial.u8") != len(netlist.nets):
            raise InputError(f"{stem}.*: the sampler wrote a dump of unequal lengths")
    counted = []
    for index, window in enumerate(windows):
        toggles, high = window_counts(counts_dir, index, len(netlist.nets))
        counted.append(toggles)
        header = (f"generated by {GENERATOR}: test {args.test}, period {args.period} ns, window "
                  f"{window.span[0]:g} to {window.span[1]:g} ns, netlist {args.netlist}")
        write_nets(os.path.join(out, f"nets_{window.label}.tsv"), netlist, toggles, high, window, header)

    # Energy of each toggle, per window: an instance's energy over the window shared by its pin
    # toggles, in pC at the supply. Charge files hold one weight per net and square.
    charge_dir = os.path.join(out, "charge")
    os.makedirs(charge_dir, exist_ok=True)
    layout.driver_square.tofile(os.path.join(charge_dir, "driver.i32"))
    capacitance.tofile(os.path.join(charge_dir, "capacitance.f64"))
    steady = []
    for index, window in enumerate(windows):
        length = (window.span[1] - window.span[0]) * 1e-9
        charge = power * length / args.supply * 1e12
        pin_toggles = np.bincount(pin_instance, weights=counted[index][pin_net].astype(np.float64),
                                  minlength=len(netlist.instances))
        per_toggle = np.divide(charge, pin_toggles, out=np.zeros_like(charge), where=pin_toggles > 0)
        steady.append(np.bincount(layout.instance_square, weights=np.where(pin_toggles > 0, 0.0, charge),
                                  minlength=squares))
        weight = per_toggle[pin_instance]
        keep = weight > 0
        key = pin_net[keep] * squares + layout.instance_square[pin_instance[keep]]
        unique, inverse = np.unique(key, return_inverse=True)
        summed = np.bincount(inverse, weights=weight[keep])
        nets_of = unique // squares
        offsets = np.zeros(len(netlist.nets) + 1, dtype=np.int64)
        np.cumsum(np.bincount(nets_of, minlength=len(netlist.nets)), out=offsets[1:])
        stem = os.path.join(charge_dir, f"window{index}")
        offsets.tofile(stem + ".offsets.i64")
        (unique % squares).astype(np.int32).tofile(stem + ".squares.i32")
        summed.astype(np.float64).tofile(stem + ".weights.f64")
    config = os.path.join(charge_dir, "config.txt")
    write_config(config, len(netlist.nets), built["scope"], clock, charge_dir, windows, charge_dir, squares)
    text, seconds, memory = simulate(binary, "charge", [f"+activity={config}", *args.plusarg, *bench], out,
                                     "charge.log", args.timeout)
    passes.append(("charge", seconds, memory))

    # Per square and block figures
    present = np.zeros(len(netlist.instances), dtype=bool)
    present[pin_instance] = True
    present |= power > 0
    members = np.bincount(layout.instance_square[present], minlength=squares)
    blocks = []
    for index, window in enumerate(windows):
        again, _ = window_counts(charge_dir, index, len(netlist.nets))
        if not np.array_equal(again, counted[index]):
            changed = int(np.count_nonzero(again != counted[index]))
            raise InputError(f"window {window.label}: the charge pass counted other toggles than the count "
                             f"pass on {changed} nets, so the bench does not repeat itself")
        stem = os.path.join(charge_dir, f"window{index}")
        starts = np.fromfile(stem + ".cycles.f64", dtype=np.float64)
        matrix = np.fromfile(stem + ".charge.f64", dtype=np.float64)
        if starts.size == 0:
            raise InputError(f"window {window.label} holds no whole clk cycle")
        if matrix.size != starts.size * squares:
            raise InputError(f"window {window.label}: the charge pass wrote {starts.size} cycles and "
                             f"{matrix.size} values for {squares} squares")
        matrix = matrix.reshape(starts.size, squares)
        matrix += steady[index] / starts.size
        worst = np.loadtxt(stem + ".worst.tsv", ndmin=2)
        if worst.shape != (squares, 4):
            raise InputError(f"{stem}.worst.tsv does not hold one line per square")
        worst_cycle = worst[:, 2].astype(np.int64)
        header = (f"# generated by {GENERATOR}: test {args.test}, period {args.period} ns, window "
                  f"{window.span[0]:g} to {window.span[1]:g} ns, {starts.size} clk cycles, squares of "
                  f"{args.square:g} um from (0, 0), charge at {args.supply:g} V, powers {powers_path}\n")
        with open(os.path.join(out, f"charge_{window.label}.tsv"), "w") as table:
            table.write(header)
            table.write("x_um\ty_um\tinstances\tworst_pC\tworst_start_ns\tmean_pC\tp99.9_pC\tquiet_pF\n")
            for square in range(squares):
                column = matrix[:, square]
                peak = int(np.argmax(column))
                if worst_cycle[square] >= 0 and column[worst_cycle[square]] < column[peak] - 1e-9 * abs(column[peak]):
                    raise InputError(f"window {window.label}: the sampler's worst cycle of square {square} "
                                     "is not the worst of its rows")
                table.write(f"{square % layout.columns * args.square:g}\t{square // layout.columns * args.square:g}"
                            f"\t{members[square]}\t{column[peak]:.6g}\t{starts[peak]:.4f}\t{column.mean():.6g}"
                            f"\t{percentile(column, 99.9):.6g}\t{worst[square, 3]:.6g}\n")
        total = matrix.sum(axis=1)
        peak = int(np.argmax(total))
        block = dict(window=window.label, from_ns=window.span[0], to_ns=window.span[1], cycles=starts.size,
                     worst_pC=total[peak], worst_start_ns=starts[peak], mean_pC=total.mean(),
                     p99_9_pC=percentile(total, 99.9), energy_pJ=float(matrix.sum() * args.supply))
        blocks.append(block)
        with open(os.path.join(out, f"block_{window.label}.tsv"), "w") as table:
            table.write(header)
            table.write("figure\tvalue\n")
            for key in ("cycles", "worst_pC", "worst_start_ns", "mean_pC", "p99_9_pC"):
                table.write(f"{key}\t{block[key]:.6g}\n" if key != "worst_start_ns" else
                            f"{key}\t{block[key]:.4f}\n")

    # Summary
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write(f"# generated by {GENERATOR}\n")
        summary.write(f"test {args.test} period_ns {args.period} netlist {args.netlist}\n")
        summary.write(f"nets {len(netlist.nets)} instances {len(netlist.instances)} pins {pin_net.size} "
                      f"squares {layout.columns}x{layout.rows}\n")
        summary.write(f"nets without a *D_NET in the SPEF, taken as 0 pF: {len(no_parasitics)}"
                      f"{' (' + ' '.join(no_parasitics[:20]) + ')' if no_parasitics else ''}\n")
        for block in blocks:
            summary.write(f"window {block['window']} {block['from_ns']:g} to {block['to_ns']:g} ns: "
                          f"{block['cycles']} cycles, block worst {block['worst_pC']:.4g} pC at "
                          f"{block['worst_start_ns']:.4f} ns, mean {block['mean_pC']:.4g} pC, 99.9th percentile "
                          f"{block['p99_9_pC']:.4g} pC, dynamic energy {block['energy_pJ']:.6g} pJ\n")
        for name, seconds, memory in passes:
            summary.write(f"pass {name}: {seconds:.1f} s, peak memory {memory:.0f} MB\n")
        summary.write(f"whole run: {time.time() - started:.1f} s, peak memory of this script {own:.0f} MB\n")
    with open(os.path.join(out, "summary.txt")) as summary:
        sys.stdout.write(summary.read())


if __name__ == "__main__":
    main()
