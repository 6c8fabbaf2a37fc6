#!/usr/bin/env python3
"""Failing endpoints by path class, for the speed-grade analysis.

Reads the list that scripts/failing_paths.tcl writes (slack, startpoint, endpoint, cells) and
prints, for each class of the speed-grade plan (doc/plan.rst, section Speed grade of 160 MHz),
the worst slack, the total negative slack and the number of failing endpoints.

    python3 scripts/path_classes.py LIST [LIST ...]

A line that fits no class is counted under 'other' and printed, so none is left out."""
import re
import sys

CLASSES = [
    ("macro read", "a macro's read data to its capture register, through the bank and map muxes",
     lambda s, e: "/u_macro/A_DOUT" in s),
    ("lanes", "the lanes' windowing, products and accumulators (u_spec_fetch, u_spec_lane)",
     lambda s, e: re.match(r"(u_spec_fetch|g_lane)", e) is not None),
    ("peak picker", "the peak picker's magnitudes, totals and tests (u_peak_pick)",
     lambda s, e: e.startswith("u_peak_pick/")),
    ("constrainer", "the constrainer's nine edges with the divide (u_constrainer)",
     lambda s, e: e.startswith("u_constrainer/") and not s.startswith("u_core_reset")),
    ("passing bus", "pass_in to its register and the register to pass_out",
     lambda s, e: s.startswith("pass_in") or e.startswith("pass_out")),
    ("enables", "clock-gate enables and the macros' enable, address and data inputs",
     lambda s, e: "/u_cell/GATE" in e or re.search(r"/u_macro/A_(MEN|REN|WEN|ADDR|DIN|BM|BIST)", e) is not None),
    ("reset", "the core reset's release (recovery) at the registers",
     lambda s, e: s.startswith("u_core_reset")),
]


def classify(start, end):
    for name, _, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def main(paths):
    if not paths:
        sys.exit(__doc__)
    for path in paths:
        totals = {}
        others = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"{path}:{number}: not a line of four fields")
                slack, start, end = float(fields[0]), fields[1], fields[2]
                name = classify(start, end)
                if name == "other":
                    others.append(f"{slack:+.3f} {start} -> {end}")
                worst, tns, count, example = totals.get(name, (0.0, 0.0, 0, ""))
                if slack < worst or not example:
                    example = f"{start} -> {end}"
                totals[name] = (min(worst, slack), tns + min(slack, 0.0), count + 1, example)
        print(f"{path}")
        print(f"{'class':<12} {'endpoints':>9} {'worst ns':>9} {'total ns':>9}  worst path")
        for name in [c[0] for c in CLASSES] + ["other"]:
            worst, tns, count, example = totals.get(name, (0.0, 0.0, 0, "-"))
            print(f"{name:<12} {count:>9} {worst:>9.3f} {tns:>9.2f}  {example}")
        all_count = sum(t[2] for t in totals.values())
        print(f"{'all':<12} {all_count:>9} {min([t[0] for t in totals.values()] or [0.0]):>9.3f} "
              f"{sum(t[1] for t in totals.values()):>9.2f}")
        for line in others:
            print(f"other: {line}")


if __name__ == "__main__":
    main(sys.argv[1:])
