#!/usr/bin/env python3
"""Coverage of the production test: the stuck-at patterns, and the memory BIST that the tester runs after them.

Usage: production.py --faults FAULTS --cells CELLS --report REPORT --bist RESULTS [--t4 RESULTS] > production.txt
"""

import argparse
import collections
import re
import sys

CLASSES = [
    ("DT", "detected"),
    ("TI", "untestable"),
    ("BL", "untestable"),
    ("RE", "untestable"),
    ("UU", "untestable"),
    ("AU-shadow", "undetected"),
    ("AU-procedure", "undetected"),
    ("AB", "undetected"),
]
KIND = dict(CLASSES)
UNTESTABLE = {code for code, kind in CLASSES if kind == "untestable"}
CANDIDATES = {code for code, kind in CLASSES if kind == "undetected"}
T4_CLASSES = {"TI", "BL"}
GROUPS = [
    ("bist-mask", "BIST mask ties"),
    ("bist-data-address", "BIST data and address"),
    ("write-data", "functional write data"),
    ("write-mask", "functional write mask"),
    ("controls", "controls, address and mixed"),
    ("-", "no macro pin reached"),
]
PRODUCTION_TARGET = 98.0
PATTERN_FLOOR = 96.78
FLOW_UNIT = "(flow: trees, repair buffers, ties, spares)"


class InputError(Exception):
    pass


def unit_of(instance):
    name = instance.lstrip("\\")
    head = re.sub(r"^g_\w+\[\d+\]\.", "", name.split("/")[0])
    if "/" not in name or not head.startswith("u_"):
        return FLOW_UNIT
    return head


def read_lines(path, what):
    try:
        with open(path) as source:
            return [(number, line.rstrip("\n")) for number, line in enumerate(source, 1)
                    if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"the {what} {path} can't be read ({error.strerror})")


def read_cells(path):
    sites = []
    for number, line in read_lines(path, "fault sites"):
        words = line.split()
        if len(words) != 4:
            raise InputError(f"{path} line {number}: unreadable fault site: {line[:120]}")
        sites.append(words)
    if not sites:
        raise InputError(f"{path} holds no fault site")
    return sites


def read_faults(path, sites):
    """Class and representative of every fault, in fault-list order."""
    faults = []
    for number, line in read_lines(path, "fault list"):
        words = line.split(" ", 5)
        if len(words) < 4 or not all(word.isdigit() for word in words[:3]):
            raise InputError(f"{path} line {number}: unreadable fault: {line[:120]}")
        fault, value, representative, code = int(words[0]), int(words[1]), int(words[2]), words[3]
        if fault != len(faults) or value != fault % 2:
            raise InputError(f"{path} line {number}: fault {fault} of value {value} is out of order")
        if code not in KIND:
            raise InputError(f"{path} line {number}: fault {fault} has the unknown class {code}")
        faults.append((representative, code))
    if len(faults) != 2 * len(sites):
        raise InputError(f"{path} holds {len(faults)} faults for {len(sites)} fault sites")
    for fault, (representative, code) in enumerate(faults):
        if representative >= len(faults) or faults[representative][0] != representative:
            raise InputError(f"{path}: fault {fault} has {representative} as representative, which is not one")
        if faults[representative][1] != code:
            raise InputError(f"{path}: fault {fault} is {code} and its representative {representative} "
                             f"{faults[representative][1]}")
    return faults


def read_report(path, faults):
    """The pattern report's class table must count what the fault list holds."""
    table = {}
    coverage = None
    for number, line in read_lines(path, "pattern report"):
        match = re.match(r"(\S+) .*?\s(\d+)\s+(\d+)\s*$", line)
        if match and match.group(1) in KIND:
            table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"(?:Test coverage\s+|PATTERN COVERAGE\s+)(\d+\.\d+)%?", line)
        if match:
            coverage = float(match.group(1))
    if not table:
        raise InputError(f"{path} has no class table")
    total = collections.Counter(code for _, code in faults)
    collapsed = collections.Counter(code for fault, (representative, code) in enumerate(faults)
                                    if fault == representative)
    for code in KIND:
        if table.get(code, (0, 0)) != (total[code], collapsed[code]):
            raise InputError(f"{path} counts {code} as {table.get(code)}, the fault list as "
                             f"{(total[code], collapsed[code])}: they come from different runs")
    return coverage


def read_bist(path, faults, classes, what):
    """Verdicts of the memory-BIST simulation: fault to (credited, group)."""
    results = {}
    for number, line in read_lines(path, what):
        words = line.split(" ", 7)
        if len(words) != 8 or not words[0].isdigit() or words[2] not in ("credited", "uncredited"):
            raise InputError(f"{path} line {number}: unreadable result: {line[:120]}")
        fault, code = int(words[0]), words[1]
        if fault >= len(faults) or faults[fault][0] != fault:
            raise InputError(f"{path} line {number}: fault {fault} is no representative of the fault list")
        if faults[fault][1] != code:
            raise InputError(f"{path} line {number}: fault {fault} is {code} here and {faults[fault][1]} in the "
                             "fault list, so the results are from another pattern run")
        if code not in classes:
            raise InputError(f"{path} line {number}: fault {fault} is {code}, which the {what} does not cover")
        if fault in results:
            raise InputError(f"{path} line {number}: fault {fault} is listed twice")
        results[fault] = (words[2] == "credited", words[6])
    due = {fault for fault, (representative, code) in enumerate(faults) if fault == representative and code in classes}
    missing = due - set(results)
    if missing:
        raise InputError(f"{path} has no result for {len(missing)} of the {len(due)} collapsed "
                         f"{'/'.join(sorted(classes))} faults (fault {min(missing)} the first)")
    return results


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--faults", required=True, help="fault list of the pattern run")
    parser.add_argument("--cells", required=True, help="fault sites: instance cell pin net")
    parser.add_argument("--report", required=True, help="the pattern run's report")
    parser.add_argument("--bist", required=True, help="memory-BIST verdicts of the undetected faults")
    parser.add_argument("--t4", help="memory-BIST verdicts of the TI and BL faults")
    options = parser.parse_args()

    try:
        sites = read_cells(options.cells)
        faults = read_faults(options.faults, sites)
        report_coverage = read_report(options.report, faults)
        bist = read_bist(options.bist, faults, CANDIDATES, "memory-BIST results")
        t4 = read_bist(options.t4, faults, T4_CLASSES, "TI and BL results") if options.t4 else None
    except InputError as error:
        print(f"PRODUCTION REPORT FAIL: {error}")
        return 1

    # Each fault counts with the verdict of its representative.
    def credited(fault):
        representative = faults[fault][0]
        return representative in bist and bist[representative][0]

    counts = {"collapsed": collections.Counter(), "uncollapsed": collections.Counter()}
    by_unit = collections.defaultdict(collections.Counter)
    for fault, (representative, code) in enumerate(faults):
        kinds = ["uncollapsed"] + (["collapsed"] if fault == representative else [])
        for kind in kinds:
            counts[kind][code] += 1
            counts[kind]["all"] += 1
            if credited(fault):
                counts[kind]["BIST"] += 1
        if fault == representative:
            unit = by_unit[unit_of(sites[fault // 2][0])]
            unit[code] += 1
            unit["all"] += 1
            unit["BIST"] += credited(fault)

    def figures(count):
        testable = count["all"] - sum(count[code] for code in UNTESTABLE)
        return percent(count["DT"], testable), percent(count["DT"] + count["BIST"], testable), testable

    if report_coverage is not None and abs(round(figures(counts["collapsed"])[0], 2) - report_coverage) > 0.005:
        print(f"PRODUCTION REPORT FAIL: the pattern report gives {report_coverage:.2f}%, the fault list "
              f"{figures(counts['collapsed'])[0]:.2f}%")
        return 1

    print("Production test: the stuck-at patterns, then the memory BIST through the TAP")
    print()
    print("A fault counts as detected in production when a pattern detects it or the memory-BIST fault")
    print("simulation credits it. The denominator is every fault less TI, BL, RE and UU, as for the patterns.")
    print()
    print("Test coverage")
    print(f"  {'':<12} {'testable':>9} {'patterns DT':>12} {'memory BIST':>12} {'patterns':>9} {'production':>11}")
    for kind in ("collapsed", "uncollapsed"):
        count = counts[kind]
        patterns, production, testable = figures(count)
        print(f"  {kind:<12} {testable:>9} {count['DT']:>12} {count['BIST']:>12} {patterns:>8.2f}% "
              f"{production:>10.2f}%")
    print()

    print("By class, collapsed (uncollapsed)")
    print(f"  {'class':<14} {'before':>16} {'memory BIST':>16} {'after':>16}")
    for code, kind in CLASSES:
        before = [counts[name][code] for name in ("collapsed", "uncollapsed")]
        moved = [0, 0]
        if code in CANDIDATES:
            for fault, (representative, fault_code) in enumerate(faults):
                if fault_code == code and credited(fault):
                    moved[1] += 1
                    moved[0] += fault == representative
        after = [before[index] - moved[index] for index in range(2)]
        if code == "DT":
            moved = [counts["collapsed"]["BIST"], counts["uncollapsed"]["BIST"]]
            after = [before[index] + moved[index] for index in range(2)]
        print(f"  {code:<14} " + " ".join(f"{pair[0]:>7} ({pair[1]:>6})" for pair in (before, moved, after)))
    print()

    groups = collections.defaultdict(collections.Counter)
    for fault, (is_credited, group) in bist.items():
        if faults[fault][1] == "AU-shadow":
            groups[group]["all"] += 1
            groups[group]["BIST"] += is_credited
    print("AU-shadow by the macro pins that the site reaches, collapsed")
    print(f"  {'group':<36} {'faults':>8} {'memory BIST':>12}")
    for group, text in GROUPS:
        if groups[group]["all"]:
            print(f"  {text:<36} {groups[group]['all']:>8} {groups[group]['BIST']:>12}")
    unknown = set(groups) - {group for group, _ in GROUPS}
    for group in sorted(unknown):
        print(f"  {group:<36} {groups[group]['all']:>8} {groups[group]['BIST']:>12}")
    print()

    print("By unit, collapsed")
    print(f"  {'unit':<46} {'faults':>7} {'untest.':>8} {'DT':>7} {'BIST':>6} {'patterns':>9} {'production':>11}")
    for name in sorted(by_unit, key=lambda name: -by_unit[name]["all"]):
        unit = by_unit[name]
        patterns, production, testable = figures(unit)
        shown = (f"{patterns:>8.2f}% {production:>10.2f}%") if testable else f"{'-':>9} {'-':>11}"
        print(f"  {name:<46} {unit['all']:>7} {unit['all'] - testable:>8} {unit['DT']:>7} {unit['BIST']:>6} {shown}")
    print()

    print("TI and BL faults that the memory BIST detects (review finding T4; no figure above changes)")
    if t4 is None:
        print("  not part of this report: the TI and BL simulation was not given")
    else:
        units = collections.defaultdict(collections.Counter)
        for fault, (is_credited, _) in t4.items():
            unit = units[unit_of(sites[fault // 2][0])]
            unit[faults[fault][1]] += 1
            unit[faults[fault][1] + " BIST"] += is_credited
        print(f"  {'unit':<46} {'TI':>7} {'TI BIST':>8} {'BL':>7} {'BL BIST':>8}")
        for name in sorted(units, key=lambda name: -(units[name]["TI"] + units[name]["BL"])):
            unit = units[name]
            print(f"  {name:<46} {unit['TI']:>7} {unit['TI BIST']:>8} {unit['BL']:>7} {unit['BL BIST']:>8}")
        total = sum(units.values(), collections.Counter())
        print(f"  {'all':<46} {total['TI']:>7} {total['TI BIST']:>8} {total['BL']:>7} {total['BL BIST']:>8}")
    print()

    # The floor is the patterns' figure of release 1.5, so it is compared at the two decimals it was given with.
    patterns, production, _ = figures(counts["collapsed"])
    met = production >= PRODUCTION_TARGET and round(patterns, 2) >= PATTERN_FLOOR
    print(f"PATTERN COVERAGE {patterns:.2f}")
    print(f"PRODUCTION COVERAGE {production:.2f}")
    print(f"TARGET {'MET' if met else 'MISSED'}: production-test coverage {production:.2f}% against "
          f"{PRODUCTION_TARGET:g}%, patterns alone {patterns:.2f}% against {PATTERN_FLOOR:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
