#!/usr/bin/env python3
"""Clock cycles that the droop analysis takes, from the activity harness's per-cycle charge."""

import argparse
import os
import re
import sys
import tomllib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from currents import InputError, number  # noqa: E402

GENERATOR = "scripts/droop/cycles.py"
WORST_BLOCK_CYCLES = 3
SQUARES_HEADER = ["x_um", "y_um", "instances", "worst_pC", "worst_start_ns", "mean_pC", "p99.9_pC", "quiet_pF"]
COLUMNS = ["case", "grade", "mode", "test", "period_ns", "run", "window", "cycle", "cycle_ns", "t0_ns", "end_ns",
           "block_pC", "reason"]


# Harness outputs

class ChargeRun:
    """One run of scripts/activity/run.py: its windows and the charge of every square in every cycle."""

    def __init__(self, folder):
        self.folder = folder
        config = os.path.join(folder, "charge", "config.txt")
        if not os.path.isfile(config):
            raise InputError(f"{folder}: no charge/config.txt, so no finished charge pass")
        self.windows = []
        self.squares = None
        with open(config) as text:
            for number_, line in enumerate(text, 1):
                words = line.split()
                if words[:1] == ["window"]:
                    if len(words) != 4:
                        raise InputError(f"{config}:{number_}: unparsed line '{line.strip()}'")
                    self.windows.append((words[3], number(words[1], config), number(words[2], config)))
                elif words[:1] == ["squares"]:
                    self.squares = int(words[1])
        if not self.windows or not self.squares:
            raise InputError(f"{config}: no window or squares line")

    def index(self, label):
        for index, (name, _, _) in enumerate(self.windows):
            if name == label:
                return index
        raise InputError(f"{self.folder}: no window {label} (it has {', '.join(w[0] for w in self.windows)})")

    def index_of_span(self, first, last):
        for index, (_, start, end) in enumerate(self.windows):
            if abs(start - first) < 1e-6 and abs(end - last) < 1e-6:
                return index
        raise InputError(f"{self.folder}: no window from {first} to {last} ns")

    def cycles(self, index):
        stem = os.path.join(self.folder, "charge", f"window{index}")
        starts = np.fromfile(stem + ".cycles.f64", dtype=np.float64)
        matrix = np.fromfile(stem + ".charge.f64", dtype=np.float64)
        if starts.size == 0 or matrix.size != starts.size * self.squares:
            raise InputError(f"{stem}: {starts.size} cycles and {matrix.size} charges for {self.squares} squares")
        return starts, matrix.reshape(starts.size, self.squares)

    def block(self, label):
        path = os.path.join(self.folder, f"block_{label}.tsv")
        figures = {}
        with open(path) as table:
            for number_, line in enumerate(table, 1):
                if line.startswith("#") or line.startswith("figure\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise InputError(f"{path}:{number_}: unparsed line '{line.strip()}'")
                figures[fields[0]] = number(fields[1], f"{path}:{number_}")
        for key in ("cycles", "worst_pC", "worst_start_ns", "mean_pC"):
            if key not in figures:
                raise InputError(f"{path}: no {key}")
        return figures

    def squares_table(self, label):
        path = os.path.join(self.folder, f"charge_{label}.tsv")
        rows = []
        header = None
        with open(path) as table:
            for number_, line in enumerate(table, 1):
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if header is None:
                    if fields != SQUARES_HEADER:
                        raise InputError(f"{path}:{number_}: header is not {' '.join(SQUARES_HEADER)}")
                    header = fields
                    continue
                if len(fields) != len(header):
                    raise InputError(f"{path}:{number_}: unparsed line, {len(fields)} fields")
                rows.append({key: number(value, f"{path}:{number_}") for key, value in zip(header, fields)})
        if len(rows) != self.squares:
            raise InputError(f"{path}: {len(rows)} squares where the run has {self.squares}")
        return rows


def cycle_at(starts, time, where):
    index = int(np.argmin(np.abs(starts - time)))
    if abs(starts[index] - time) > 1e-3:
        raise InputError(f"{where}: no cycle starts at {time} ns")
    return index


def window_of(starts, index, period):
    """The selected cycle and the one before it, from the edge that starts the earlier one."""
    t0 = starts[index - 1] if index > 0 else starts[index] - period
    end = starts[index + 1] if index + 1 < starts.size else starts[index] + period
    return t0, end


# Selections

class Selection:
    def __init__(self):
        self.rows = []

    def add(self, **row):
        self.rows.append(row)

    def write(self, path, sources):
        with open(path, "w") as table:
            table.write(f"# generated by {GENERATOR} from {', '.join(sources)}\n")
            table.write("\t".join(COLUMNS) + "\n")
            for row in self.rows:
                table.write("\t".join(format_field(row[key]) for key in COLUMNS) + "\n")


def format_field(value):
    if isinstance(value, float):
        return f"{value:.4f}" if abs(value) < 1e7 else f"{value:.6g}"
    return str(value)


def workload(selection, run, grade, period):
    label = "workload"
    index = run.index(label)
    starts, matrix = run.cycles(index)
    figures = run.block(label)
    block = matrix.sum(axis=1)
    steady = figures["mean_pC"] - block.mean()
    order = np.argsort(-block, kind="stable")
    worst = int(order[0])
    if abs(block[worst] + steady - figures["worst_pC"]) > 1e-4 * figures["worst_pC"] or \
            abs(starts[worst] - figures["worst_start_ns"]) > 1e-3:
        raise InputError(f"{run.folder}: the block's worst cycle is {block[worst] + steady:.6g} pC at "
                         f"{starts[worst]:.4f} ns here and {figures['worst_pC']:.6g} pC at "
                         f"{figures['worst_start_ns']:.4f} ns in block_{label}.tsv")
    chosen = {}
    for rank, cycle in enumerate(order[:WORST_BLOCK_CYCLES], 1):
        chosen[int(cycle)] = [f"block {rank}"]
    table = run.squares_table(label)
    columns = round(max(row["x_um"] for row in table) / 100.0) + 1
    for square, row in enumerate(table):
        if row["instances"] == 0 or row["worst_pC"] <= 0:
            continue
        cycle = cycle_at(starts, row["worst_start_ns"], f"{run.folder} square ({row['x_um']:g}, {row['y_um']:g})")
        if square != round(row["y_um"] / 100.0) * columns + round(row["x_um"] / 100.0):
            raise InputError(f"{run.folder}: squares are not in row order")
        chosen.setdefault(cycle, []).append(f"square {row['x_um']:g} {row['y_um']:g}")
    for cycle in sorted(chosen, key=lambda c: (-block[c], c)):
        reasons = chosen[cycle]
        rank = next((reason.split()[1] for reason in reasons if reason.startswith("block")), None)
        name = f"func{grade}_block{rank}" if rank else f"func{grade}_c{cycle}"
        t0, end = window_of(starts, cycle, period)
        selection.add(case=name, grade=grade, mode="func", test="workload", period_ns=period, run=run.folder,
                      window=label, cycle=cycle, cycle_ns=float(starts[cycle]), t0_ns=float(t0), end_ns=float(end),
                      block_pC=float(block[cycle] + steady), reason=",".join(reasons))


def worst_in_window(selection, run, label, name, grade, mode, test, period, reason, only=None):
    index = run.index(label)
    starts, matrix = run.cycles(index)
    figures = run.block(label)
    block = matrix.sum(axis=1)
    steady = figures["mean_pC"] - block.mean()
    # A cycle whose earlier one lies in the window as well
    candidates = np.arange(1, starts.size) if only is None else only[only > 0]
    cycle = int(candidates[np.argmax(block[candidates])])
    t0, end = window_of(starts, cycle, period)
    selection.add(case=name, grade=grade, mode=mode, test=test, period_ns=period, run=run.folder, window=label,
                  cycle=cycle, cycle_ns=float(starts[cycle]), t0_ns=float(t0), end_ns=float(end),
                  block_pC=float(block[cycle] + steady), reason=reason)
    return starts


def capture_cycles(run, label, bench, loads):
    """Clock edges of the capture cycles in the scan window, from the scan bench's tester timing."""
    with open(bench) as source:
        text = source.read()
    values = {}
    for key in ("PERIOD", "PULSE_TIME"):
        found = re.search(rf"localparam\s+real\s+{key}\s*=\s*([0-9.]+)\s*;", text)
        if not found:
            raise InputError(f"{bench}: no localparam {key}")
        values[key] = float(found.group(1))
    with open(loads) as source:
        words = [line.split("//")[0].strip() for line in source]
    header = int(next(word for word in words if word), 16)
    shifts = header >> 16 & 0xFFFF
    patterns = header >> 32 & 0xFFFF
    period = values["PERIOD"]

    # One period of test setup, then per pattern its shift cycles and one capture
    edges = [period + (pattern * (shifts + 1) + shifts) * period + values["PULSE_TIME"]
             for pattern in range(patterns)]
    starts, _ = run.cycles(run.index(label))
    inside = [cycle_at(starts, edge, f"{run.folder} capture") for edge in edges if starts[0] <= edge <= starts[-1]]
    if not inside:
        raise InputError(f"{run.folder}: no capture cycle inside the window {label}")
    return np.array(inside)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="folder of the power checks (activity/, scan/)")
    parser.add_argument("--configs", default="signoff", help="folder of the sign-off configurations")
    parser.add_argument("--scan-bench", default="scripts/scan_power/scan_power_tb.sv")
    parser.add_argument("--scan-loads", default="tests/cases/scan_loads.hex")
    parser.add_argument("--out", required=True, help="table of the selected cycles")
    args = parser.parse_args()
    try:
        select(args)
    except (InputError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"CYCLES ERROR: {error}", file=sys.stderr)
        sys.exit(1)


def select(args):
    selection = Selection()
    sources = []
    for grade, period in (("133", 7.5), ("160", 6.25)):
        run = ChargeRun(os.path.join(args.power, "activity", f"workload_{period:g}"))
        workload(selection, run, grade, period)
        sources.append(run.folder)

        # The memory-BIST window is the one that the grade's BIST configuration signs off.
        config = os.path.join(args.configs, "pdc_mbist.toml" if grade == "133" else "pdc160_mbist.toml")
        with open(config, "rb") as text:
            power = tomllib.load(text).get("power", {})
        if "from_ns" not in power or "to_ns" not in power:
            raise InputError(f"{config}: no [power] from_ns and to_ns")
        run = ChargeRun(os.path.join(args.power, "activity", f"mbist_{period:g}"))
        label = run.windows[run.index_of_span(float(power["from_ns"]), float(power["to_ns"]))][0]
        worst_in_window(selection, run, label, f"mbist{grade}_block1", grade, "mbist", "mbist", period,
                        f"block 1 of {label}")
        sources.append(run.folder)

    # Scan at 25 MHz, judged at the 133 MHz sign-off's powers as scripts/power.mk runs it
    flush = ChargeRun(os.path.join(args.power, "scan", "charge_flush"))
    worst_in_window(selection, flush, "flush", "shift_flush", "133", "shift", "scan_power", 40.0,
                    "block 1 of flush, every chain toggling")
    scan = ChargeRun(os.path.join(args.power, "scan", "charge_scan"))
    captures = capture_cycles(scan, "scan", args.scan_bench, args.scan_loads)
    worst_in_window(selection, scan, "scan", "shift_capture", "133", "shift", "scan_power", 40.0,
                    f"block 1 of {captures.size} capture cycles of scan", only=captures)
    sources += [flush.folder, scan.folder]

    names = [row["case"] for row in selection.rows]
    if len(set(names)) != len(names):
        raise InputError("two selected cycles share a case name")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    selection.write(args.out, sources)
    counts = {}
    for row in selection.rows:
        counts[(row["mode"], row["grade"])] = counts.get((row["mode"], row["grade"]), 0) + 1
    for (mode, grade), count in sorted(counts.items()):
        print(f"{mode} {grade}: {count} windows")
    for row in selection.rows:
        if "block" in row["reason"]:
            print(f"{row['case']}: cycle at {row['cycle_ns']:.4f} ns, {row['block_pC']:.1f} pC ({row['reason'][:60]})")


if __name__ == "__main__":
    main()
