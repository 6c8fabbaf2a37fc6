#!/usr/bin/env python3
"""Fault-grading report of a pattern run: classes, coverage by unit and test time.

Usage: report.py MODEL_DIR RUN_DIR > report.txt
"""

import collections
import re
import sys

CLASSES = [
    ("DT", "detected", "detected"),
    ("TI", "tied", "untestable"),
    ("BL", "blocked by a test-mode constant", "untestable"),
    ("RE", "redundant", "untestable"),
    ("UU", "unused (no path to an output or a chain flop)", "untestable"),
    ("AU-shadow", "macro shadow (every path ends at a macro input)", "undetected"),
    ("AU-procedure", "untestable by the capture procedure", "undetected"),
    ("AB", "aborted (no pattern detects it)", "undetected"),
]
SHIFT_HZ = 25e6


def fail(message):
    print("ATPG REPORT FAIL: " + message)
    sys.exit(1)


def unit_of(instance):
    name = instance.lstrip("\\")
    head = name.split("/")[0]
    head = re.sub(r"^g_\w+\[\d+\]\.", "", head)
    if "/" not in name or not head.startswith("u_"):
        return "(flow: trees, repair buffers, ties, spares)"
    return head


def main():
    if len(sys.argv) != 3:
        fail("usage: report.py MODEL_DIR RUN_DIR")
    model_dir, run_dir = sys.argv[1:]
    try:
        cells = [line.split() for line in open(model_dir + "/cells.txt") if not line.startswith("#")]
        rows = [line.rstrip("\n").split(" ", 5) for line in open(run_dir + "/faults.txt") if not line.startswith("#")]
        chains = collections.Counter()
        for line in open(model_dir + "/chains.txt"):
            if not line.startswith("#"):
                chains[int(line.split()[0])] += 1
        patterns = collections.Counter()
        for line in open(run_dir + "/patterns.txt"):
            if line.startswith("pattern "):
                patterns[line.split()[2]] += 1
    except OSError as error:
        fail(str(error))
    if len(rows) != 2 * len(cells):
        fail("%d faults for %d fault sites" % (len(rows), len(cells)))
    known = {code for code, _, _ in CLASSES}
    total = collections.Counter()
    collapsed = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for row in rows:
        if len(row) < 5:
            fail("unreadable fault line: " + " ".join(row))
        fault, value, rep, code = int(row[0]), row[1], int(row[2]), row[3]
        if code not in known:
            fail("fault %d has class %s" % (fault, code))
        total[code] += 1
        if fault == rep:
            collapsed[code] += 1
            by_unit[unit_of(cells[fault // 2][0])][code] += 1

    def coverage(counts):
        all_faults = sum(counts.values())
        untestable = sum(counts[c] for c, _, kind in CLASSES if kind == "untestable")
        return (100.0 * counts["DT"] / (all_faults - untestable), 100.0 * counts["DT"] / all_faults, all_faults)

    print("Stuck-at faults on every pin of every logic cell, both values")
    print()
    print("%-52s %10s %10s" % ("Class", "faults", "collapsed"))
    for code, text, kind in CLASSES:
        print("%-52s %10d %10d" % ("%s %s (%s)" % (code, text, kind), total[code], collapsed[code]))
    print("%-52s %10d %10d" % ("all", sum(total.values()), sum(collapsed.values())))
    print()
    test, fault, _ = coverage(collapsed)
    test_all, fault_all, _ = coverage(total)
    print("Test coverage  %.2f%% collapsed, %.2f%% uncollapsed (detected over all faults less untestable)" % (test, test_all))
    print("Fault coverage %.2f%% collapsed, %.2f%% uncollapsed (detected over all faults)" % (fault, fault_all))
    print()
    print("By unit, collapsed faults")
    print("%-46s %8s %8s %8s %8s %8s %8s" % ("unit", "faults", "DT", "untest.", "shadow", "proc.", "test %"))
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        counts = by_unit[unit]
        untestable = sum(counts[c] for c, _, kind in CLASSES if kind == "untestable")
        all_faults = sum(counts.values())
        testable = all_faults - untestable
        print("%-46s %8d %8d %8d %8d %8d %8s" % (unit, all_faults, counts["DT"], untestable, counts["AU-shadow"],
              counts["AU-procedure"] + counts["AB"],
              "%.2f" % (100.0 * counts["DT"] / testable) if testable else "-"))
    print()
    longest = max(chains.values())
    count = sum(patterns.values())
    shift = (count + 1) * longest
    capture = count + patterns["reset"]
    cycles = shift + capture + 1
    print("Test time")
    print("  patterns %d (%s)" % (count, ", ".join("%s %d" % (t, patterns[t]) for t in ("capture", "reset", "chain"))))
    print("  chains %s, longest %d" % ("/".join(str(chains[c]) for c in sorted(chains)), longest))
    print("  shift cycles %d (load and unload overlapped), capture and release cycles %d, setup 1" % (shift, capture))
    print("  %d cycles, %.3f ms at 25 MHz" % (cycles, 1e3 * cycles / SHIFT_HZ))
    print()
    print("TARGET %s: test coverage %.2f%% against 98%%" % ("MET" if test >= 98.0 else "MISSED", test))


if __name__ == "__main__":
    main()
