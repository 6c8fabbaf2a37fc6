#!/usr/bin/env python3
"""Instance powers of another window, from the workload's energy per pin toggle."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design  # noqa: E402
from design import InputError  # noqa: E402


def read_rates(path):
    rates = {}
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    if not lines or lines[0].rstrip("\n").split("\t") != ["net", "transitions_per_s", "high_fraction"]:
        raise InputError(f"{path}: no net table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: {len(fields)} fields")
        try:
            rates[fields[0]] = float(fields[1])
        except ValueError:
            raise InputError(f"{path}:{number}: rate '{fields[1]}' is not a number") from None
    if not rates:
        raise InputError(f"{path}: no nets")
    return rates


def pin_rates(netlist, rates, path):
    totals = []
    for instance, pins in enumerate(netlist.pins):
        total = 0.0
        for _, net in pins:
            name = netlist.nets[net]
            if name not in rates:
                raise InputError(f"{path}: no rate for net {name} of {netlist.instances[instance]}")
            total += rates[name]
        totals.append(total)
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--powers", required=True, help="instance powers of the workload, in the sign-off's form")
    parser.add_argument("--workload", required=True, help="net table of the workload's window")
    parser.add_argument("--window", required=True, help="net table of the other window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        netlist = design.Netlist(args.netlist)
        reference = pin_rates(netlist, read_rates(args.workload), args.workload)
        other = pin_rates(netlist, read_rates(args.window), args.window)
        with open(args.powers) as table:
            header = table.readline().rstrip("\n").split("\t")
            rows = [line.rstrip("\n").split("\t") for line in table]
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            raise InputError(f"{args.powers}: header is not {' '.join(wanted)}")
        scaled = 0
        with open(args.out, "w") as out:
            out.write("\t".join(header) + "\n")
            for number, fields in enumerate(rows, 2):
                if len(fields) != len(header):
                    raise InputError(f"{args.powers}:{number}: {len(fields)} fields")
                name = fields[0]
                internal, switching, leakage = (float(value) for value in fields[2:5])
                index = netlist.instance_index.get(name)
                # Fill, decap and tie cells have no signal toggles and keep their power.
                if index is not None and reference[index] > 0:
                    ratio = other[index] / reference[index]
                    internal, switching = internal * ratio, switching * ratio
                    scaled += 1
                elif index is not None and other[index] > 0 and internal + switching > 0:
                    raise InputError(f"{name} toggles in the window but never in the workload")
                total = internal + switching + leakage
                if not all(math.isfinite(value) for value in (internal, switching, total)):
                    raise InputError(f"{name}: power is not finite")
                out.write(f"{name}\t{fields[1]}\t{internal:.6g}\t{switching:.6g}\t{leakage:.6g}\t{total:.6g}\n")
        print(f"scaled the power of {scaled} instances by their pin toggle rate, written to {args.out}")
    except (InputError, OSError, ValueError) as error:
        print(f"SCALE POWERS FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
