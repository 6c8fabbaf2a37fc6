#!/usr/bin/env python3
"""Count the accesses and pin toggles of every SRAM macro over windows of a bench run."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "scripts", "activity"))
import liberty  # noqa: E402
import paths  # noqa: E402
from design import InputError, Netlist  # noqa: E402
from run import Window, figures_of  # noqa: E402

GENERATOR = "scripts/macro_power/count.py"
PROBE_SUFFIX = ".i_SRAM_1P_behavioral_bm_bist.macro_power_probe"
STATES = [f"{state:03b}" for state in range(8)]
PORTS = {"A_CLK": "clock", "A_BIST_CLK": "bist"}
GROUPS = ["A_MEN", "A_WEN", "A_REN", "A_DLY", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
          "A_ADDR", "A_BIST_ADDR", "A_DIN", "A_BM", "A_BIST_DIN", "A_BIST_BM"]
SINGLES = ["A_CLK", "A_MEN", "A_WEN", "A_REN", "A_DLY", "A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN",
           "A_BIST_REN"]
TOGGLES = ["rise_en1", "fall_en1", "rise_en0", "fall_en0", "enable_changed"]


def count_columns():
    columns = [f"{clock}_{state}" for clock in PORTS for state in STATES]
    columns += ["bist_selected_edges", "ignored_port_accesses"]
    columns += [f"{group}_{kind}" for group in GROUPS for kind in TOGGLES]
    columns += [f"{pin}_high_ns" for pin in SINGLES]
    return columns


def key(name):
    """Instance name with every hierarchy separator as a dot, as RTL and netlist names meet"""
    return name.replace("\\", "").replace("/", ".")


def simulate(binary, name, plusargs, out, log_name, timeout, root):
    command = [binary, "+verilator+seed+1", *plusargs]
    log_path = os.path.join(out, log_name)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise InputError(f"{name} pass: the bench did not finish within {timeout} s (log {log_path})") from None
    with open(log_path) as log:
        text = log.read()
    errors = [line for line in text.splitlines() if line.startswith("MACRO POWER ERROR")]
    if errors:
        raise InputError(f"{name} pass: {errors[0]} (log {log_path})")
    if code != 0:
        raise InputError(f"{name} pass: the bench exited with {code} (log {log_path}, command {shlex.join(command)})")
    verdicts = [line.strip() for line in text.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        raise InputError(f"{name} pass: the bench did not end in BENCH PASS (log {log_path})")
    return text, time.time() - started


def cells_by_width(paths):
    cells = {}
    for path in paths:
        widths = liberty.pin_widths(path)
        shape = (widths.get("A_DIN"), widths.get("A_ADDR"))
        if shape in cells:
            raise InputError(f"{path} and {cells[shape][1]} both have {shape[0]} data and {shape[1]} address bits")
        cells[shape] = (liberty.cell_name(path), path)
    return cells


def netlist_macros(path, cells):
    """Macro instances of a netlist, and a check that every input pin bit of each is connected"""
    netlist = Netlist(path)
    names = {cell for cell, _ in cells.values()}
    found = {}
    for instance, cell, pins in zip(netlist.instances, netlist.cells, netlist.pins):
        if cell not in names:
            continue
        lib_path = next(lib for name, lib in cells.values() if name == cell)
        connected = {pin for pin, _ in pins}
        widths = liberty.pin_widths(lib_path)
        for pin in liberty.pin_energies(lib_path).keys() | set(liberty.clock_pins(lib_path)):
            bits = [pin] if widths[pin] == 1 else [f"{pin}[{bit}]" for bit in range(widths[pin])]
            missing = [bit for bit in bits if bit not in connected]
            if missing:
                raise InputError(f"{path}: pin {missing[0]} of {instance} ({cell}) is not connected "
                                 f"({len(missing)} bits of {pin} missing)")
        found[key(instance)] = (instance, cell)
    if not found:
        raise InputError(f"{path} holds no instance of {', '.join(sorted(names))}")
    return found


def sign_off_window(args):
    """Test and window of the [power] table of a sign-off configuration"""
    try:
        with open(args.config, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{args.config}: {error}") from None
    run_name = power.get("workload", "")
    if not run_name.startswith("test=") or "from_ns" not in power or "to_ns" not in power:
        raise InputError(f"{args.config} gives no [power] workload = \"test=NAME\" with from_ns and to_ns")
    if args.test or args.window:
        raise InputError("--config gives the test and window, so --test and --window must be left out")
    args.test = run_name[len("test="):]
    label = os.path.splitext(os.path.basename(args.config))[0]
    args.window = [f"{label}={power['from_ns']}:{power['to_ns']}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder of the counter build (build.py)")
    parser.add_argument("--config", help="sign-off configuration whose [power] run and window are counted")
    parser.add_argument("--test")
    parser.add_argument("--period", required=True, help="clk period in ns, as +period_ns takes it")
    parser.add_argument("--window", action="append", default=[],
                        help="FROM:TO in ns or FIGURE names, LABEL=FROM:TO, or NAME for NAME_start_ns:NAME_end_ns")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of a macro (repeatable)")
    parser.add_argument("--netlist", help="final netlist, whose macro instances must all be counted")
    parser.add_argument("--scope", default="TOP.pdc_tb.dut.", help="scope of the design in the bench")
    parser.add_argument("--plusarg", action="append", default=[], help="more plusargs ahead of +test")
    parser.add_argument("--trace", action="store_true", help="write the pins before every A_CLK edge of the first window")
    parser.add_argument("--root", default=ROOT, help="folder the bench runs in, for its case files")
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", required=True)
    paths.add_options(parser)
    args = parser.parse_args()
    try:
        if args.config:
            sign_off_window(args)
        if not args.test or not args.window:
            parser.error("give --test and --window, or --config")
        run(args)
    except (InputError, paths.PathError, liberty.LibertyError, OSError) as error:
        print(f"MACRO POWER ERROR: {error}", file=sys.stderr)
        sys.exit(1)


def run(args):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    for stale in os.listdir(out):
        if stale.startswith(("counts_", "raw.tsv", "run.txt", "trace.txt")):
            os.remove(os.path.join(out, stale))
    build = os.path.abspath(args.build)
    try:
        with open(os.path.join(build, "build.json")) as record:
            built = json.load(record)["settings"]
    except (OSError, ValueError, KeyError):
        raise InputError(f"{build} holds no finished macro power build") from None
    namer = paths.namer_of(args)
    if built["kind"] == "netlist":
        design = "netlist " + " ".join(namer.name(path) for path in built["design"])
    else:
        design = f"rtl of {namer.name(os.path.dirname(os.path.dirname(built['design'][0])))}"
    bench_name = namer.name(built["bench"])
    binary = os.path.join(build, "bench")
    if not re.match(r"\d+(\.\d*)?\Z", args.period) or float(args.period) <= 0:
        raise InputError(f"the period '{args.period}' is not a positive number of ns")
    windows = [Window(spec) for spec in args.window]
    labels = [window.label for window in windows]
    if len(set(labels)) != len(labels):
        raise InputError(f"two windows share a label: {' '.join(labels)}")
    cells = cells_by_width(args.liberty)
    expected = netlist_macros(args.netlist, cells) if args.netlist else None
    bench = [*args.plusarg, "+test=" + args.test, "+period_ns=" + args.period]

    # Named window ends come from a run of the bench alone, which prints them at its end.
    figures = None
    if any(window.named() for window in windows):
        text, _ = simulate(binary, "bench", bench, out, "bench.log", args.timeout, args.root)
        figures = figures_of(text)
    for window in windows:
        window.resolve(figures or {})

    config = os.path.join(out, "config.txt")
    with open(config, "w") as handle:
        handle.write(f"out {out}\n")
        if args.trace:
            handle.write(f"trace {os.path.join(out, 'trace.txt')}\n")
        for window in windows:
            handle.write(f"window {window.span[0]!r} {window.span[1]!r} {window.label}\n")
    text, count_seconds = simulate(binary, "count", [f"+macro_power={config}", *bench], out, "count.log", args.timeout,
                                   args.root)
    if figures is not None and figures_of(text) != figures:
        raise InputError("the count pass printed other FIGURE lines than the bench pass, so the bench does not "
                         "repeat itself")

    # Raw counts of the probes, one line a window and macro
    raw_path = os.path.join(out, "raw.tsv")
    with open(raw_path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    columns = count_columns()
    renamed = {f"model_{PORTS[clock]}_{state}": f"{clock}_{state}" for clock in PORTS for state in STATES}
    for window in windows:
        lines = []
        seen = set()
        for row in (row for row in rows if row["window"] == window.label):
            scope = row["scope"]
            if not scope.startswith(args.scope) or not scope.endswith(PROBE_SUFFIX):
                raise InputError(f"probe {scope} is not inside {args.scope}")
            name = scope[len(args.scope):-len(PROBE_SUFFIX)]
            shape = (int(row["data_width"]), int(row["addr_width"]))
            if shape not in cells:
                raise InputError(f"macro {name} has {shape[0]} data and {shape[1]} address bits, and no Liberty "
                                 "given has that shape")
            cell = cells[shape][0]
            if expected is not None:
                if key(name) not in expected:
                    raise InputError(f"macro {name} of the run is no macro instance of {args.netlist}")
                name, netlist_cell = expected[key(name)]
                if netlist_cell != cell:
                    raise InputError(f"macro {name} is a {netlist_cell} in the netlist and has the shape of {cell}")
            seen.add(key(name))
            for port, kind in PORTS.items():
                for state in STATES:
                    model, step = int(row[f"model_{kind}_{state}"]), int(row[f"step_{kind}_{state}"])
                    if model != step:
                        raise InputError(f"window {window.label}, {name}: {port} edges in state {state} are {model} "
                                         f"as the model samples them and {step} from the previous time step, so an "
                                         "enable changes in the time step of the clock edge")
            values = []
            for column in columns:
                source = next((raw for raw, mine in renamed.items() if mine == column), column)
                if source not in row:
                    raise InputError(f"{raw_path} has no column {source}")
                values.append(row[source])
            lines.append([name, cell, *values])
        if expected is not None and seen != set(expected):
            missing = sorted(expected[item][0] for item in set(expected) - seen)
            raise InputError(f"window {window.label}: no counts for {len(missing)} macros of the netlist, such as "
                             f"{missing[0]}")
        if not lines:
            raise InputError(f"window {window.label}: no macro was counted")
        lines.sort()
        with open(os.path.join(out, f"counts_{window.label}.tsv"), "w") as table:
            table.write(f"# macro counts, generated by {GENERATOR}: test {args.test}, period {args.period} ns, window "
                        f"{window.span[0]:.12g} to {window.span[1]:.12g} ns, {design}, bench {bench_name}\n")
            table.write("\t".join(["instance", "cell", "from_ns", "to_ns", *columns]) + "\n")
            for line in lines:
                table.write("\t".join([line[0], line[1], f"{window.span[0]:.12g}", f"{window.span[1]:.12g}", *line[2:]])
                            + "\n")
        print(f"window {window.label}: {window.span[0]:.12g} to {window.span[1]:.12g} ns, {len(lines)} macros")
    print(f"count pass {count_seconds:.1f} s, whole run {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
