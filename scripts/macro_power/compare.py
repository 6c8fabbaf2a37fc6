#!/usr/bin/env python3
"""Compare two macro counts of one test, such as the RTL's and the netlist's, count by count and edge by edge."""

import argparse
import csv
import sys
from itertools import zip_longest

from count import key


def read_counts(path):
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("# macro counts"):
            sys.exit(f"MACRO POWER ERROR: {path} does not begin with the counter's header line")
        rows = {key(row["instance"]): row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"MACRO POWER ERROR: {path} holds no macro")
    return rows


def trace_lines(path, prefix):
    """Lines of a trace with each macro's number replaced by its name"""
    names = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "macro":
                scope = words[2]
                if not scope.startswith(prefix):
                    sys.exit(f"MACRO POWER ERROR: {path}: probe {scope} is not inside {prefix}")
                names[words[1]] = key(scope[len(prefix):])
                continue
            if words[0] not in names:
                sys.exit(f"MACRO POWER ERROR: {path}: macro number {words[0]} was not named")
            yield names[words[0]], words[1], " ".join(words[2:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="counts_LABEL.tsv")
    parser.add_argument("second", help="counts_LABEL.tsv")
    parser.add_argument("--traces", nargs=2, metavar="TRACE", help="trace.txt of the two runs")
    parser.add_argument("--scope", default="TOP.pdc_tb.dut.")
    args = parser.parse_args()

    first, second = read_counts(args.first), read_counts(args.second)
    problems = []
    if set(first) != set(second):
        problems.append(f"the macros differ: {sorted(set(first) ^ set(second))[:3]}")
    compared = 0
    for name in sorted(set(first) & set(second)):
        for column, value in first[name].items():
            if column == "instance":
                continue
            if second[name].get(column) != value:
                problems.append(f"{name} {column}: {value} against {second[name].get(column)}")
            compared += 1
    print(f"{compared} counts of {len(first)} macros compared")

    if args.traces:
        # Each trace lists the edges in time order, the macros of one time in their own order.
        edges = 0
        for one, other in zip_longest(*(sorted_by_time(trace_lines(path, args.scope)) for path in args.traces)):
            if one != other:
                problems.append(f"first difference of the traces: {one} against {other}")
                break
            edges += 1
        print(f"{edges} macro clock edges compared pin by pin")

    for problem in problems[:20]:
        print(f"DIFFERENT {problem}")
    print("COMPARE " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


def sorted_by_time(lines):
    batch, now = [], None
    for name, time, pins in lines:
        if time != now and batch:
            yield from sorted(batch)
            batch = []
        now = time
        batch.append((name, time, pins))
    yield from sorted(batch)


if __name__ == "__main__":
    main()
