#!/usr/bin/env python3
"""Runs the grid electromigration check on its hand-made cases and compares each outcome."""

import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
SCRIPT = os.path.join(ROOT, "scripts", "em_grid.py")

# case, exit code, text that the output must hold
CASES = [
    ("good", 0, "em_grid: PASS"),
    ("over_limit", 1, "FAIL VDD Metal5 wires: worst 109.38% of 4.000 mA at (17.703, 10.000), 1 over 100%"),
    ("unparsed", 1, "VDD.current.csv:6: cannot parse"),
    ("empty", 1, "empty current file"),
    ("unmatched", 1, "row 16 of"),
    ("missing_rail", 1, "missing rail VSS"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keep", help="folder for the outputs of every case, kept after the run")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        output_root = arguments.keep or scratch
        failed = []
        for name, code, expected in CASES:
            output = os.path.join(output_root, name)
            command = [sys.executable, SCRIPT, os.path.join(HERE, name), os.path.join(HERE, "tiny.def"), output,
                       "--taps", os.path.join(HERE, "taps.toml"), "--lef", os.path.join(HERE, "tiny.lef")]
            run = subprocess.run(command, capture_output=True, text=True, timeout=300)
            text = run.stdout + run.stderr
            good = run.returncode == code and expected in text and "Traceback" not in text
            if name == "good":
                good = good and all(os.path.isfile(os.path.join(output, file)) for file in
                                    ("em_grid.txt", "VDD_worst.png", "VDD_map.png", "VSS_worst.png", "VSS_map.png"))
            print(f"{'PASS' if good else 'FAIL'} {name}: exit {run.returncode} (expected {code})")
            if not good:
                failed.append(name)
                print(f"     expected to find: {expected}")
                print("     " + text.strip().replace("\n", "\n     "))
    print("em_grid cases: " + ("FAIL " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
