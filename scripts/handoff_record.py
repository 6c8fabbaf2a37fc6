"""Timing models of pdc against the routed block, by port group and corner, as a reStructuredText table."""

import argparse
import fnmatch
import math
import sys
import tomllib
from pathlib import Path

CORNERS = {"slow": "Slow (1.08 V, 125 C)", "typ": "Typical (1.20 V, 25 C)", "fast": "Fast (1.32 V, -40 C)"}
CHECKS = {
    "input": [("setup", "setup time", max), ("hold", "hold time", max)],
    "output": [("late", "clock to output, late", max), ("early", "clock to output, early", min)],
}


def read_times(path):
    """Setup and hold, or late and early clock to output, of each port in ns."""
    times = {}
    for line in Path(path).read_text().splitlines():
        port, direction, clock, period, setup_slack, hold_slack = line.split()
        period, setup_slack, hold_slack = float(period), float(setup_slack), float(hold_slack)
        found = {}
        if math.isfinite(setup_slack) and abs(setup_slack) < 1e6:
            found["setup" if direction == "input" else "late"] = period - setup_slack
        if math.isfinite(hold_slack) and abs(hold_slack) < 1e6:
            found["hold" if direction == "input" else "early"] = -hold_slack if direction == "input" else hold_slack
        times[port] = (direction, clock, period, found)
    return times


def difference(seconds):
    picoseconds = seconds * 1000
    return f"{picoseconds:+.1f}" if abs(picoseconds) >= 0.05 else "0.0"


def port_order(port):
    base, _, bit = port.partition("[")
    return base, int(bit.rstrip("]") or -1)


def label(names):
    if names == ["*"]:
        return "every other port"
    if len(names) > 3:
        return f"{', '.join(names[:2])} and {len(names) - 2} more"
    return ", ".join(names)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(text + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("limits", help="limits file with the port groups under [[timing.port]]")
    parser.add_argument("folder", help="folder of CORNER_block.txt and CORNER_model.txt")
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--bound", type=float, required=True, help="largest difference that passes, in ns")
    args = parser.parse_args()

    # Port groups of the functional mode, the first that names a port binds
    with open(args.limits, "rb") as file:
        entries = tomllib.load(file)["timing"]["port"]
    groups = [entry["name"] for entry in entries if "func" in entry.get("modes", ["func"])]

    out = [
        "Timing models against the routed block",
        "======================================",
        "",
        "Each timing model is compared with the routed block that it stands for, at its own corner.",
        "Both sides are timed alike. Every clocked port has zero delay against its clock at the clock",
        "port, the outputs carry the load of the constraints, both sides take the derates of the",
        "constraints, and there is no clock uncertainty, which the chip adds. The block is timed with",
        "its extracted parasitics, and the model as one cell. The model's setup and hold times already",
        "hold the block's derates, which do not act on them again, while its clock-to-output arcs are",
        "nominal and take the chip's derates as any cell does.",
        "",
        "Setup and hold times and clock to output count from the clock edge at the clock pin. Each row",
        "gives the worst port of its group on each side, and the largest difference of any one port,",
        "model minus block.",
    ]
    worst = 0.0
    missing = []
    for corner in args.corners:
        block = read_times(Path(args.folder) / f"{corner}_block.txt")
        model = read_times(Path(args.folder) / f"{corner}_model.txt")
        rows = [["Ports", "Clock", "Check", "Block (ns)", "Model (ns)", "Difference (ps)", "At port"]]
        members = {}
        for port in block:
            index = next((index for index, names in enumerate(groups) if any(fnmatch.fnmatchcase(port, name) for name in names)), None)
            members.setdefault(index, []).append(port)
        for index, names in enumerate(groups):
            ports = members.get(index, [])
            for clock in sorted({block[port][1] for port in ports}, key=lambda clock: min(block[port][2] for port in ports if block[port][1] == clock)):
                for direction in ("input", "output"):
                    for key, title, pick in CHECKS[direction]:
                        pairs = []
                        for port in ports:
                            if block[port][:2] != (direction, clock):
                                continue
                            here, there = block[port][3].get(key), model.get(port, (None, None, None, {}))[3].get(key)
                            if here is None and there is None:
                                continue
                            if here is None or there is None:
                                missing.append(f"{corner} {port} {title}: {'block' if here is None else 'model'} has no path")
                                continue
                            pairs.append((port, here, there))
                        if not pairs:
                            continue
                        port, here, there = max(pairs, key=lambda pair: abs(pair[2] - pair[1]))
                        worst = max(worst, abs(there - here))
                        rows.append([label(names), clock, title, f"{pick(p[1] for p in pairs):.3f}",
                                     f"{pick(p[2] for p in pairs):.3f}", difference(there - here), port])
        out += ["", CORNERS.get(corner, corner), "-" * len(CORNERS.get(corner, corner)), "", table(rows)]

    compared, untimed = set(), set()
    for corner in args.corners:
        for port, (direction, clock, period, found) in read_times(Path(args.folder) / f"{corner}_block.txt").items():
            (compared if found else untimed).add(port)
    untimed -= compared
    out += ["", f"{len(compared)} ports were compared. The clocks and the asynchronous resets have no port delay,",
            f"and {len(untimed)} more have no timed path in the functional mode:",
            f"{', '.join(sorted(untimed, key=port_order))}.",
            "", f"Largest difference: {worst * 1000:.1f} ps, against a bound of {args.bound * 1000:.1f} ps."]
    if missing:
        out += ["", "Checks that only one side has:", ""] + [f"* {line}" for line in missing]
    print("\n".join(out))
    if missing or worst > args.bound:
        sys.exit(1)


if __name__ == "__main__":
    main()
