#!/usr/bin/env python3
"""Compare a net activity table of the harness with the pin activity of a sign-off run."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design  # noqa: E402

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_signoff(path):
    values = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("set "):
                continue
            match = ENTRY.match(line.rstrip("\n"))
            if not match:
                raise design.InputError(f"{path}:{number}: can't read '{line.strip()}'")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                values[key] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise design.InputError(f"{path}:{number}: can't read '{line.strip()}'") from None
    if not values:
        raise design.InputError(f"{path}: no activity lines")
    return values


def read_nets(path):
    values = {}
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["net", "transitions_per_s", "high_fraction"]:
        raise design.InputError(f"{path}: the header is not net, transitions_per_s, high_fraction")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            values[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            raise design.InputError(f"{path}: can't read the line '{line}'") from None
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", help="nets_LABEL.tsv of a harness run")
    parser.add_argument("signoff", help="activity/activity.tcl of a sign-off run of the same window")
    parser.add_argument("netlist")
    parser.add_argument("--report", help="file for the table of the worst nets")
    parser.add_argument("--tolerance", type=float, default=0.01, help="relative difference of a rate that agrees")
    parser.add_argument("--floor", type=float, default=1e4, help="difference in transitions per s that agrees")
    parser.add_argument("--duty", type=float, default=0.01, help="difference of the high fraction that agrees")
    parser.add_argument("--share", type=float, default=0.995, help="share of nets that must agree")
    args = parser.parse_args()

    try:
        netlist = design.Netlist(args.netlist)
        ours = read_nets(args.nets)
        theirs = read_signoff(args.signoff)
    except (OSError, design.InputError) as error:
        sys.exit(f"ACTIVITY ERROR: {error}")
    missing = [name for name in netlist.nets if name not in ours]
    if missing:
        sys.exit(f"ACTIVITY ERROR: {args.nets} lacks {len(missing)} nets of the netlist, such as {missing[0]}")

    # Sign-off keys its pins by instance and pin with every divider a dot. A net takes the value of
    # its port, else of its first pin there, and a net whose pins disagree there does not agree.
    keys = {}
    for instance, pins in zip(netlist.instances, netlist.pins):
        stem = instance.replace("/", ".")
        for pin, net in pins:
            keys.setdefault(net, []).append(f"{stem}.{pin}")
    compared, absent, split = [], [], []
    for index, name in enumerate(netlist.nets):
        candidates = ([name] if index in netlist.port_net else []) + keys.get(index, [])
        found = [theirs[key] for key in candidates if key in theirs]
        if not found:
            absent.append(name)
            continue
        rates = [value[0] for value in found]
        if max(rates) - min(rates) > args.tolerance * max(rates) + args.floor:
            split.append(name)
        compared.append((name, ours[name], found[0]))

    rows = []
    split = set(split)
    for name, (rate, high), (reference, reference_high) in compared:
        difference = abs(rate - reference)
        relative = difference / max(rate, reference) if max(rate, reference) > 0 else 0.0
        agrees = ((difference <= args.floor or relative <= args.tolerance) and abs(high - reference_high) <= args.duty
                  and name not in split)
        rows.append((relative, abs(high - reference_high), agrees, name, rate, reference, high, reference_high))
    agreeing = sum(row[2] for row in rows)
    share = agreeing / len(rows) if rows else 0.0
    exact = sum(row[0] <= 1e-5 for row in rows)

    largest = max((row[0] for row in rows), default=0.0)
    largest_high = max((row[1] for row in rows), default=0.0)
    lines = [f"nets of the netlist: {len(netlist.nets)}, compared: {len(rows)}, without a pin or port in the "
             f"sign-off file: {len(absent)}, pins of one net that disagree there: {len(split)}",
             f"largest relative difference of a rate: {largest:.3g}, of a high fraction: {largest_high:.3g}",
             f"rates equal to 6 digits: {exact}, agreeing within {args.tolerance:.1%} or {args.floor:g} per s "
             f"and {args.duty} of high fraction: {agreeing} ({share:.4%}, at least {args.share:.1%} needed)"]
    worst = sorted(rows, key=lambda row: (row[2], -row[0], -row[1]))[:25]
    table = ["net\tours_per_s\tsignoff_per_s\trelative\tours_high\tsignoff_high"]
    table += [f"{row[3]}\t{row[4]:.6g}\t{row[5]:.6g}\t{row[0]:.3g}\t{row[6]:.6g}\t{row[7]:.6g}" for row in worst]
    if args.report:
        with open(args.report, "w") as report:
            report.write("# generated by scripts/activity/compare.py\n")
            report.write("\n".join(f"# {line}" for line in lines) + "\n")
            report.write("\n".join(table) + "\n")
    print("\n".join(lines))
    print("\n".join(table[:11]))
    if not rows or share < args.share:
        print("ACTIVITY COMPARE FAIL")
        sys.exit(1)
    print("ACTIVITY COMPARE PASS")


if __name__ == "__main__":
    main()
