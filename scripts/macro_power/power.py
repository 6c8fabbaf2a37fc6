#!/usr/bin/env python3
"""Access power of every SRAM macro from counted accesses, against the timer's figure."""

import argparse
import csv
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import liberty  # noqa: E402
import paths  # noqa: E402
from count import GROUPS, PORTS, SINGLES, STATES, TOGGLES, key  # noqa: E402

GENERATOR = "scripts/macro_power/power.py"
RULE_TOLERANCE = 0.005

# Kinds of a clock edge by (MEN, WEN, REN) before it
KINDS = [("read", ["101"]), ("write", ["110"]), ("read_write", ["111"]), ("enabled_idle", ["100"]),
         ("disabled", ["000", "001", "010", "011"])]


class CheckError(Exception):
    pass


# Inputs

def read_counts(path):
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("# macro counts"):
            raise CheckError(f"{path} does not begin with the header line of macro counts")
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path} holds no macro")
    columns = [f"{clock}_{state}" for clock in PORTS for state in STATES]
    columns += ["bist_selected_edges", "ignored_port_accesses"]
    columns += [f"{group}_{kind}" for group in GROUPS for kind in TOGGLES] + [f"{pin}_high_ns" for pin in SINGLES]
    for row in rows:
        for column in ["instance", "cell", "from_ns", "to_ns", *columns]:
            if row.get(column) in (None, ""):
                raise CheckError(f"{path}: {row.get('instance', '?')} has no {column}")
        try:
            for column in columns:
                row[column] = float(row[column]) if column.endswith("_high_ns") else int(row[column])
            row["from_ns"], row["to_ns"] = float(row["from_ns"]), float(row["to_ns"])
        except ValueError as error:
            raise CheckError(f"{path}: {row['instance']}: {error}") from None
        if row["to_ns"] <= row["from_ns"]:
            raise CheckError(f"{path}: {row['instance']} has an empty window")
    names = [row["instance"] for row in rows]
    if len(set(names)) != len(names):
        raise CheckError(f"{path} lists an instance twice")
    return first[len("# macro counts"):].strip(" ,\n"), rows


def read_activity(path):
    """Rate and high fraction of each pin of a sign-off activity file, by dotted name"""
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise CheckError(f"{path}: can't read the line '{line.strip()}'")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise CheckError(f"{path} sets no activity")
    return activity


def read_timer(path, cells, window=None):
    """Internal power in W of each macro instance from sign-off's instances.tsv or a window analysis's macros.tsv"""
    figures = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    for row in reader:
        if "internal_w" in row:
            if row["cell"] in cells:
                figures[key(row["instance"])] = float(row["internal_w"])
        elif "internal_mw" in row and "window" in row and row["cell"] in cells:
            if window is None:
                raise CheckError(f"{path} holds windows, so the window must be named")
            if row["window"] == window:
                figures[key(row["instance"])] = float(row["internal_mw"]) * 1e-3
        elif "internal_mw" not in row or "window" not in row:
            raise CheckError(f"{path} has neither internal_w nor window and internal_mw columns")
    if not figures:
        raise CheckError(f"{path} gives no macro power" + (f" for window {window}" if window else ""))
    return figures


# Energies

class Energies:
    def __init__(self, path):
        self.path = path
        self.cell = liberty.cell_name(path)
        self.clocks = {clock: liberty.clock_energies(path, clock) for clock in PORTS}
        self.pins = liberty.pin_energies(path)
        self.widths = liberty.pin_widths(path)
        enables = liberty.pin_enables(path)
        if set(self.pins) != set(GROUPS):
            extra = sorted(set(self.pins) - set(GROUPS))
            lacking = sorted(set(GROUPS) - set(self.pins))
            raise CheckError(f"{path}: the counter covers the pins {', '.join(GROUPS)}; the Liberty has "
                             f"{', '.join(extra) or 'none'} beyond them and lacks {', '.join(lacking) or 'none'}")
        for pin, enable in enables.items():
            own = "A_BIST_MEN" if pin.startswith("A_BIST_") else "A_MEN"
            if enable not in (None, own):
                raise CheckError(f"{path}: the energy of {pin} depends on {enable}, and the counter splits "
                                 f"its toggles by {own}")
        self.groups = {pin: liberty.internal_groups(path, pin) for pin in [*PORTS, *GROUPS]}


def exact_energy(row, energies):
    """Energy in pJ of the counted events: clock edges by state, pin toggles by enable"""
    parts = {}
    for clock in PORTS:
        parts[clock] = sum(row[f"{clock}_{state}"] * energies.clocks[clock][tuple(int(bit) for bit in state)]
                           for state in STATES)
    pins = 0.0
    for group in GROUPS:
        table = energies.pins[group]
        pins += (row[f"{group}_rise_en1"] * table[1][0] + row[f"{group}_fall_en1"] * table[1][1]
                 + row[f"{group}_rise_en0"] * table[0][0] + row[f"{group}_fall_en0"] * table[0][1])
    parts["pins"] = pins
    return parts


def timer_rule(energies, rate, duty):
    """Internal power in W by the timer's rule: each group's mean energy times the pin's rate and
    the probability of its when, every pin taken as independent. rate and duty are per pin bit."""
    total = 0.0
    for pin, groups in energies.groups.items():
        bits = [pin] if energies.widths[pin] == 1 else [f"{pin}[{bit}]" for bit in range(energies.widths[pin])]
        for bit in bits:
            if bit not in rate:
                raise CheckError(f"no activity for pin {bit}")
            for when, rise, fall in groups:
                chance = when.duty(duty) if when is not None else 1.0
                total += (rise + fall) / 2.0 * 1e-12 * rate[bit] * chance
    return total


def counted_activity(row, energies):
    """Per-bit rates and duties from the counts, spreading a bus's toggles evenly over its bits"""
    length = (row["to_ns"] - row["from_ns"]) * 1e-9
    rate, duty = {}, {}
    for clock in PORTS:
        rate[clock] = 2.0 * sum(row[f"{clock}_{state}"] for state in STATES) / length
    for group in GROUPS:
        toggles = sum(row[f"{group}_{kind}"] for kind in TOGGLES[:4])
        width = energies.widths[group]
        for bit in ([group] if width == 1 else [f"{group}[{index}]" for index in range(width)]):
            rate[bit] = toggles / width / length
    for pin in SINGLES:
        duty[pin] = row[f"{pin}_high_ns"] * 1e-9 / length
    return rate, duty


def activity_of(activity, instance, energies):
    rate, duty = {}, {}
    for pin in [*PORTS, *GROUPS]:
        width = energies.widths[pin]
        for bit in ([pin] if width == 1 else [f"{pin}[{index}]" for index in range(width)]):
            name = f"{key(instance)}.{bit}"
            if name not in activity:
                raise CheckError(f"the activity file has no pin {instance}/{bit}")
            rate[bit], duty[bit] = activity[name]
    return rate, duty


# Tables

def analyse(args):
    header, rows = read_counts(args.counts)
    energies = {}
    for path in args.liberty:
        entry = Energies(path)
        energies[entry.cell] = entry
    timer = read_timer(args.timer, set(energies), args.timer_window) if args.timer else None
    activity = read_activity(args.activity) if args.activity else None
    failures = []
    results = []
    for row in rows:
        instance, cell = row["instance"], row["cell"]
        if cell not in energies:
            raise CheckError(f"no Liberty given for {cell} of {instance}")
        energy = energies[cell]
        length_ns = row["to_ns"] - row["from_ns"]
        parts = exact_energy(row, energy)
        watts = {part: value * 1e-12 / (length_ns * 1e-9) for part, value in parts.items()}
        result = {"instance": instance, "cell": cell, "from_ns": row["from_ns"], "to_ns": row["to_ns"]}
        for clock, prefix in (("A_CLK", ""), ("A_BIST_CLK", "bist_")):
            result[f"{prefix}edges"] = sum(row[f"{clock}_{state}"] for state in STATES)
            for kind, states in KINDS:
                result[f"{prefix}{kind}"] = sum(row[f"{clock}_{state}"] for state in states)
            if result[f"{prefix}read_write"]:
                failures.append(f"{instance}: {result[f'{prefix}read_write']} {clock} edges read and write at once")
        result["bist_selected_edges"] = row["bist_selected_edges"]
        result["ignored_port_accesses"] = row["ignored_port_accesses"]
        if row["ignored_port_accesses"]:
            failures.append(f"{instance}: {row['ignored_port_accesses']} accesses on the port that A_BIST_EN "
                            "deselects, which the Liberty charges and the macro does not make")
        result["exact_clock_mw"] = watts["A_CLK"] * 1e3
        result["exact_bist_clock_mw"] = watts["A_BIST_CLK"] * 1e3
        result["exact_pins_mw"] = watts["pins"] * 1e3
        result["exact_mw"] = sum(watts.values()) * 1e3
        rate, duty = counted_activity(row, energy)
        result["rule_counts_mw"] = timer_rule(energy, rate, duty) * 1e3
        if activity is not None:
            rate, duty = activity_of(activity, instance, energy)
            result["rule_activity_mw"] = timer_rule(energy, rate, duty) * 1e3
        if timer is not None:
            if key(instance) not in timer:
                raise CheckError(f"{args.timer} gives no power for {instance}")
            result["timer_mw"] = timer[key(instance)] * 1e3
            result["missing_mw"] = result["exact_mw"] - result["timer_mw"]
            result["exact_over_timer"] = result["exact_mw"] / result["timer_mw"] if result["timer_mw"] else float("inf")
            if activity is not None:
                error = abs(result["rule_activity_mw"] - result["timer_mw"]) / max(result["timer_mw"], 1e-12)
                result["rule_error_pct"] = error * 100
                if error > RULE_TOLERANCE:
                    failures.append(f"{instance}: the timer's rule on the activity file gives "
                                    f"{result['rule_activity_mw']:.5f} mW, the timer {result['timer_mw']:.5f} mW")
        results.append(result)
    if timer is not None:
        extra = set(timer) - {key(row["instance"]) for row in rows}
        if extra:
            failures.append(f"{len(extra)} macros of {args.timer} were not counted, such as {sorted(extra)[0]}")
    return header, results, failures


def fmt(value):
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


def sources(args, header):
    """Run and inputs as the headers give them, with no absolute path"""
    namer = paths.namer_of(args)
    run = f" for run {args.run}" if args.run else ""
    counts = f"the macro counts {namer.name(args.counts)} ({namer.names_in(header)})"
    timer = namer.name(args.timer) if args.timer else None
    return run, counts, timer


def write_table(path, results, names):
    columns = list(results[0])
    run, counts, timer = names
    with open(path, "w") as table:
        table.write(f"# Generated by {GENERATOR}{run} from {counts}" + (f", timer {timer}" if timer else "") + "\n")
        table.write("\t".join(columns) + "\n")
        for result in results:
            table.write("\t".join(fmt(result.get(column, "")) for column in columns) + "\n")


def type_means(results):
    means = {}
    for cell in sorted({result["cell"] for result in results}):
        members = [result for result in results if result["cell"] == cell]
        means[cell] = sum(result["missing_mw"] for result in members) / len(members)
    return means


def write_toml(path, results, names):
    means = type_means(results)
    run, counts, timer = names
    with open(path, "w") as toml:
        toml.write(f"# Generated by {GENERATOR}{run} from {counts} and the timer's figures in {timer}\n")
        toml.write("# Mean access power per instance that the timer leaves out, from counted accesses\n")
        toml.write("[power]\n")
        for cell, mean in means.items():
            if round(mean, 4) > 0:
                toml.write(f"macro_mw.{cell} = {mean:.4f}\n")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("counts", help="counts_LABEL.tsv of count.py")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of a macro (repeatable)")
    parser.add_argument("--timer", help="sign-off's power/instances.tsv, or macros.tsv of the window analysis")
    parser.add_argument("--timer-window", help="window of a macros.tsv")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, to reproduce the timer's figure")
    parser.add_argument("--out", required=True, help="per-instance table to write")
    parser.add_argument("--toml", help="signoff macro_power TOML to write (needs --timer)")
    parser.add_argument("--run", help="name of the run, for the headers")
    paths.add_options(parser)
    args = parser.parse_args()
    if args.toml and not args.timer:
        parser.error("--toml needs --timer")
    try:
        header, results, failures = analyse(args)
        names = sources(args, header)
    except (CheckError, paths.PathError, liberty.LibertyError, OSError) as error:
        print(f"MACRO POWER ERROR: {error}", file=sys.stderr)
        sys.exit(1)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_table(args.out, results, names)

    total = {name: sum(result.get(name, 0.0) for result in results)
             for name in ("exact_mw", "rule_counts_mw", "rule_activity_mw", "timer_mw")}
    print(f"{len(results)} macros, exact {total['exact_mw']:.4f} mW, timer's rule on the counts "
          f"{total['rule_counts_mw']:.4f} mW" +
          (f", timer {total['timer_mw']:.4f} mW" if args.timer else "") +
          (f", timer's rule on the activity file {total['rule_activity_mw']:.4f} mW" if args.activity else ""))
    for result in results:
        print(f"  {result['instance']:38s} reads {result['read'] + result['bist_read']:6d} writes "
              f"{result['write'] + result['bist_write']:6d} idle {result['enabled_idle'] + result['bist_enabled_idle']:6d}"
              f" exact {result['exact_mw']:8.4f} mW" +
              (f" timer {result['timer_mw']:8.4f} mW" if args.timer else "") +
              (f" rule {result['rule_activity_mw']:8.4f} mW" if args.activity else ""))
    if args.toml:
        for cell, mean in write_toml(args.toml, results, names).items():
            print(f"{cell}: mean missing {mean:.4f} mW per instance")
    for failure in failures:
        print(f"FAIL {failure}")
    print("MACRO POWER " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
