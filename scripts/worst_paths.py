#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as tables for a run record."""

import argparse
import pathlib
import re
import sys

MODES = ["func", "shift", "mbist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CHECKS = {"setup": "max", "hold": "min"}

# The reports give four decimals, so a sum of two rounded figures can be off by one unit in each.
TOLERANCE = 0.00021

MACRO_CELL = "RM_IHPSG13_"
CAPTURE = re.compile(r"[./]\w*capture\[")
WRITE_PINS = {"A_DIN", "A_BM", "A_WEN", "A_BIST_DIN", "A_BIST_BM", "A_BIST_WEN"}

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(
    rf"^\s*(?:\d+\s+{NUMBER}\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\(([^()]+)\)\s*$")
ADJUST = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(\S.*?)\s*$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")
RULE = re.compile(r"^-{20,}$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


class ReportError(Exception):
    pass


class Path:
    def __init__(self):
        self.start = None
        self.start_note = ""
        self.end = None
        self.end_note = ""
        self.group = None
        self.kind = None
        self.points = []
        self.arrival = None
        self.required = None
        self.slack = None
        self.bound = None

    def data_points(self):
        # The launch clock tree comes first, and the data path starts at the startpoint itself.
        for index, (name, _) in enumerate(self.points):
            if name == self.start or name.rsplit("/", 1)[0] == self.start:
                return self.points[index:]
        raise ReportError(f"the startpoint {self.start} is not among its points")

    def end_pin(self):
        return self.data_points()[-1][0]


def unit(name):
    return name.split("/", 1)[0] if "/" in name else ""


def pin_name(name):
    return re.sub(r"\[\d+\]$", "", name.rsplit("/", 1)[-1])


def clock_of(note):
    found = re.search(r"clock(?:ed by)?\s+(\S+?)'?\)$", note)
    return found.group(1) if found else None


def classify(path):
    points = path.data_points()
    start_pin, start_cell = points[1] if len(points) > 1 else points[0]
    end_pin, end_cell = points[-1]
    start_port = "input port" in path.start_note
    end_port = "output port" in path.end_note

    if "recovery check" in path.end_note:
        return "reset recovery"
    if "removal check" in path.end_note:
        return "reset removal"

    if path.group == "path delay":
        launch = clock_of(path.start_note)
        capture = clock_of(path.end_note)
        if launch and capture and launch != capture:
            return f"crossing bound ({launch} to {capture})"
        return "delay bound"

    if start_cell.startswith(MACRO_CELL):
        store = unit(start_pin)
        if store == "u_map_store":
            return "map read"
        macro = start_pin.rsplit("/", 2)[0]
        muxed = any(unit(name) == "u_proj_store" and not name.startswith(macro + "/") for name, _ in points)
        if store == "u_proj_store" and muxed:
            return "bank mux"
        return "macro read"

    if pin_name(end_pin) == "SCD":
        return "scan path"
    if start_port:
        return "input port budget"
    if end_port:
        return "output port budget"

    if end_cell.startswith(MACRO_CELL):
        pin = pin_name(end_pin)
        return f"macro write ({pin})" if pin in WRITE_PINS else f"macro input ({pin})"

    store = unit(path.start)
    if CAPTURE.search(path.start) and "u_collar/" not in path.start and unit(path.end) != store:
        if store == "u_map_store":
            return "map read"
        if store == "u_proj_store":
            return "projection read"

    if store == "u_mbist" and "u_collar/" in path.end:
        return "BIST broadcast"

    if "clock gating check" in path.end_note:
        return "clock gate enable"

    start_parent, _, start_register = path.start.rpartition("/")
    end_parent, _, end_register = path.end.rpartition("/")
    if start_parent == end_parent and start_register.startswith("meta") and end_register.startswith("stable"):
        return "synchronizer stage"

    return "register to register"


def parse_report(file, kind):
    try:
        text = file.read_text()
    except OSError as error:
        raise ReportError(f"{file}: {error.strerror}")

    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks[0].strip():
        raise ReportError(f"{file}: no path where one was expected ({blocks[0].strip().splitlines()[0][:60]})")
    if len(blocks) == 1:
        raise ReportError(f"{file}: holds no path")

    paths = []
    first = blocks[0].count("\n") + 1
    for block in blocks[1:]:
        try:
            paths.append(parse_path(block.splitlines(), first, kind))
        except ReportError as error:
            raise ReportError(f"{file}, {error}")
        first += block.count("\n")
    return paths


def parse_path(lines, first, kind):
    path = Path()
    numbered = list(enumerate(lines, first))

    # Header
    index = 0
    while index < len(numbered) and not COLUMNS.match(numbered[index][1].strip()):
        number, line = numbered[index][0], numbered[index][1].strip()
        field, _, value = line.partition(": ")
        if field in ("Startpoint", "Endpoint"):
            name, _, note = value.partition(" ")
            if not note and index + 1 < len(numbered) and numbered[index + 1][1].strip().startswith("("):
                index += 1
                note = numbered[index][1].strip()
            if field == "Startpoint":
                path.start, path.start_note = name, note.strip()
            else:
                path.end, path.end_note = name, note.strip()
        elif field == "Path Group":
            path.group = value.strip()
        elif field == "Path Type":
            path.kind = value.strip()
        elif line:
            raise ReportError(f"line {number}: cannot read '{line[:60]}'")
        index += 1
    for field, value in (("Startpoint", path.start), ("Endpoint", path.end), ("Path Group", path.group),
                         ("Path Type", path.kind)):
        if not value:
            raise ReportError(f"path at line {first}: no {field}")
    if path.kind != kind:
        raise ReportError(f"path at line {first}: path type {path.kind} in a report of {kind} paths")
    if index == len(numbered):
        raise ReportError(f"path at line {first}: no table of points")

    # Arrival, required time and summary
    section = "arrival"
    time = 0.0
    summary = []
    for number, line in numbered[index + 1:]:
        stripped = line.strip()
        if not stripped or RULE.match(stripped):
            continue
        where = f"line {number}"
        if section == "done":
            raise ReportError(f"{where}: text after the slack, '{stripped[:60]}'")

        total = TOTAL.match(line)
        if total:
            value = float(total.group(1))
            label = total.group(2)
            if section == "arrival" and label == "data arrival time":
                check_sum(value, time, f"{where}: the data arrival time")
                path.arrival = value
                section, time = "required", 0.0
            elif section == "required" and label == "data required time":
                check_sum(value, time, f"{where}: the data required time")
                path.required = value
                section = "summary"
            elif section == "summary":
                summary.append((label, value))
                if label.startswith("slack"):
                    path.slack = value
                    if abs(value) >= 0.0001 and (value < 0) != (total.group(3) == "VIOLATED"):
                        raise ReportError(f"{where}: slack {value} marked {total.group(3)}")
                    section = "done"
            else:
                raise ReportError(f"{where}: '{label}' out of place")
            continue

        point = POINT.match(line)
        adjust = None if point else ADJUST.match(line)
        if section not in ("arrival", "required") or not (point or adjust):
            raise ReportError(f"{where}: cannot read '{stripped[:70]}'")
        if point:
            delay, value, label = float(point.group(2)), float(point.group(3)), point.group(5)
            if section == "arrival":
                path.points.append((point.group(5), point.group(6)))
        else:
            delay, value, label = float(adjust.group(1)), float(adjust.group(2)), adjust.group(3)
        check_sum(value, time + delay, f"{where}: the time at '{label}'")
        time = value

    if section != "done":
        raise ReportError(f"path at line {first}: ends before its slack")
    labels = [label for label, _ in summary]
    if labels[:2] != ["data required time", "data arrival time"] or len(labels) != 3:
        raise ReportError(f"path at line {first}: the summary holds {labels}")
    check_sum(summary[0][1], path.required, f"path at line {first}: the summary's required time")
    check_sum(-summary[1][1], path.arrival, f"path at line {first}: the summary's arrival time")
    margin = path.required - path.arrival if kind == "max" else path.arrival - path.required
    check_sum(path.slack, margin, f"path at line {first}: the slack")
    if not path.points:
        raise ReportError(f"path at line {first}: no points before the arrival time")
    try:
        path.bound = classify(path)
    except ReportError as error:
        raise ReportError(f"path at line {first}: {error}")
    return path


def check_sum(value, expected, what):
    if abs(value - expected) > TOLERANCE:
        raise ReportError(f"{what} is {value:.4f}, but its terms give {expected:.4f}")


def worst_endpoints(file, kind, count):
    slacks = []
    try:
        with file.open() as facts:
            for line in facts:
                if not line.startswith("slack\t" + kind + "\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                try:
                    slacks.append((float(fields[4]), fields[5]))
                except (IndexError, ValueError):
                    raise ReportError(f"{file}: cannot read '{line.strip()[:70]}'")
    except OSError as error:
        raise ReportError(f"{file}: {error.strerror}")
    if not slacks:
        raise ReportError(f"{file}: no {kind} endpoint slacks")
    return sorted(slacks)[:count]


def check_complete(paths, endpoints, file):
    # A report cut between two paths still reads cleanly, so each of the worst endpoints that the
    # timer lists beside it must have its path in the report.
    for slack, pin in endpoints:
        if not any(path.end_pin() == pin and abs(path.slack - slack) <= TOLERANCE for path in paths):
            raise ReportError(f"{file}: no path to {pin} ({slack:+.4f} ns), which the timer lists among "
                              f"the worst endpoints, so the report is incomplete")


def read_run(run, count):
    timing = run / "timing" if (run / "timing").is_dir() else run
    results = {}
    errors = []
    for mode in MODES:
        for corner in CORNERS:
            folder = timing / mode / corner
            for check, kind in CHECKS.items():
                file = folder / f"{check}.rpt"
                if not file.is_file():
                    errors.append(f"{file}: missing")
                    continue
                try:
                    paths = parse_report(file, kind)
                    check_complete(paths, worst_endpoints(folder / "sta.tsv", kind, count), file)
                    results[mode, corner, check] = paths
                except ReportError as error:
                    errors.append(str(error))
    return results, errors


def literal(text):
    return f"``{text}``"


def table(title, rows, header):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    lines = [f".. table:: {title}", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder, such as build/signoff/full3")
    parser.add_argument("--count", type=int, default=5, help="paths in each table (default 5)")
    arguments = parser.parse_args()

    results, errors = read_run(arguments.run, arguments.count)
    if errors:
        for error in errors:
            print(f"worst_paths: {error}", file=sys.stderr)
        print(f"worst_paths: FAIL, {len(errors)} input(s) missing or unreadable, no table written",
              file=sys.stderr)
        return 1

    header = ["Startpoint", "Endpoint", "Slack (ns)", "Group", "Bound by"]
    worst_setup = []
    for mode in MODES:
        for check in CHECKS:
            worst = {corner: min(path.slack for path in results[mode, corner, check]) for corner in CORNERS}
            corner = min(CORNERS, key=lambda name: worst[name])
            others = [f"{worst[name]:+.4f} at {name}" for name in CORNERS if name != corner]
            title = f"{mode} {check} at {corner} ({worst[corner]:+.4f} ns, against {' and '.join(others)})"
            paths = sorted(results[mode, corner, check], key=lambda path: path.slack)[: arguments.count]
            rows = [[literal(path.start), literal(path.end_pin()), f"{path.slack:+.4f}",
                     path.group, path.bound] for path in paths]
            print(table(title, rows, header))
            if check == "setup":
                worst_setup.append((paths[0].slack, mode, corner, paths[0]))

    slack, mode, corner, path = min(worst_setup, key=lambda entry: entry[0])
    end = path.end_pin()
    same = [other for value, other, _, other_path in worst_setup
            if other != mode and value == slack and other_path.start == path.start and other_path.end_pin() == end]
    tail = f" (the same path and slack in {' and '.join(same)})" if same else ""
    print(f"Worst setup path of the run: {mode} at {corner}, {literal(path.start)} to {literal(end)}, "
          f"{slack:+.4f} ns{tail}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
