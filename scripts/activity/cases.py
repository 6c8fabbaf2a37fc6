#!/usr/bin/env python3
"""Run the activity harness on the small netlist of tests/cases/activity and on its bad inputs."""

import argparse
import math
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, "tests", "cases", "activity")

# Name, arguments that replace those of the good run, and the words the error must hold
BAD_RUNS = [
    ("window name never printed", {"--window": ["never"]},
     "the run printed no FIGURE line named never_start_ns"),
    ("window past the run's end", {"--window": ["late=105:900"]}, "ends after the run, which ended at 400"),
    ("window backwards", {"--window": ["305:105"]}, "which is no interval of the run"),
    ("unknown instance", {"--powers": ["unknown_instance_power.tsv"]},
     "names instances that the netlist tests/cases/activity/tiny.v lacks (1, such as u_ghost)"),
    ("instance without power", {"--powers": ["missing_instance_power.tsv"]},
     "lacks instances of the netlist tests/cases/activity/tiny.v (1, such as u_xor)"),
    ("power not a number", {"--powers": ["bad_number_power.tsv"]}, "bad_number_power.tsv:10: the power 'n/a'"),
    ("instance not placed", {"--def": ["unplaced.def"]}, "instance u_fb of the netlist is not among the components"),
    ("centre outside the die", {"--def": ["outside.def"]}, "of u_out1 is outside the die"),
    ("SPEF without its unit", {"--spef": ["no_c_unit.spef"]}, "no *C_UNIT line"),
    ("SPEF net not in the netlist", {"--spef": ["unknown_net.spef"]},
     "names nets that the netlist lacks (1, such as qb_spare)"),
    ("netlist not the build's", {"--netlist": ["other.v"]}, "is not the one of the build"),
    ("bench that fails", {"--test": ["other"]}, "the bench did not end in BENCH PASS"),
]


def case_path(name):
    return os.path.relpath(os.path.join(CASES, name), ROOT)


def close(value, expected):
    return math.isclose(value, expected, rel_tol=1e-4, abs_tol=1e-9)


def read_table(path):
    with open(path) as table:
        lines = [line.rstrip("\n").split("\t") for line in table if not line.startswith("#")]
    header, rows = lines[0], lines[1:]
    return {row[0]: dict(zip(header, row)) for row in rows}


def check_results(out):
    misses = []
    with open(os.path.join(CASES, "tiny_expected.tsv")) as expected:
        lines = [line.rstrip("\n").split("\t") for line in expected if not line.startswith("#")]
    tables = {}
    for name, row, column, value in lines[1:]:
        if name not in tables:
            tables[name] = read_table(os.path.join(out, name))
        found = tables[name].get(row, {}).get(column)
        if found is None:
            misses.append(f"{name} has no {column} for {row}")
        elif not close(float(found), float(value)):
            misses.append(f"{name} {row} {column} is {found}, {value} expected")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilator", required=True, help="command that runs Verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--kit", required=True, help="libs.ref folder of the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    build = os.path.join(args.out, "build")
    cell_lef = os.path.join(args.kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    passed, failed = 0, 0

    def report(name, misses):
        nonlocal passed, failed
        if misses:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(misses))
        else:
            passed += 1
            print(f"PASS {name}")

    result = subprocess.run(
        [sys.executable, os.path.join(HERE, "build.py"), "--netlist", case_path("tiny.v"),
         "--bench", case_path("tiny_tb.sv"), "--top", "tiny_tb",
         "--liberty", os.path.join(args.kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
         "--model", "tb/sg13g2_slgcp_1.sv", "--verilator", args.verilator, "--yosys", args.yosys,
         "--threads", str(args.threads), "--out", build], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL build of the small netlist")
        print("0 passed, 1 failed")
        sys.exit(1)

    good = {"--build": [build], "--test": ["count"], "--period": ["10"], "--window": ["tiny"],
            "--powers": [case_path("tiny_power.tsv")], "--def": [case_path("tiny.def")],
            "--spef": [case_path("tiny.spef")], "--netlist": [case_path("tiny.v")], "--lef": [cell_lef]}

    def run(name, changes):
        options = dict(good, **{key: [case_path(value) if os.path.isfile(os.path.join(CASES, value)) else value
                                      for value in values] for key, values in changes.items()})
        options["--out"] = [os.path.join(args.out, name.replace(" ", "_").replace("'", ""))]
        command = [sys.executable, os.path.join(HERE, "run.py")]
        for key, values in options.items():
            for value in values:
                command += [key, value]
        return subprocess.run(command, cwd=ROOT, capture_output=True, text=True), options["--out"][0]

    # Good run, against the figures worked out by hand
    result, out = run("good", {})
    if result.returncode != 0:
        report("good run", [f"exit {result.returncode}: {result.stderr.strip()}"])
    else:
        report("good run", check_results(out))

        # Comparison with pin activity in the sign-off's form
        for name, tcl, code in (("compare with the right activity", "tiny_activity.tcl", 0),
                                ("compare with wrong activity", "wrong_activity.tcl", 1)):
            compared = subprocess.run(
                [sys.executable, os.path.join(HERE, "compare.py"), os.path.join(out, "nets_tiny.tsv"),
                 case_path(tcl), case_path("tiny.v")], cwd=ROOT, capture_output=True, text=True)
            verdict = "ACTIVITY COMPARE PASS" if code == 0 else "ACTIVITY COMPARE FAIL"
            report(name, [] if compared.returncode == code and verdict in compared.stdout else
                   [f"exit {compared.returncode} where {code} was expected:\n{compared.stdout}{compared.stderr}"])

        # Three windows in one run: the halves add up to the whole, which matches the run above.
        result, split = run("three windows", {"--window": ["tiny", "first=105:205", "second=205:tiny_end_ns"]})
        if result.returncode != 0:
            report("three windows", [f"exit {result.returncode}: {result.stderr.strip()}"])
        else:
            whole, first, second = (read_table(os.path.join(split, f"nets_{label}.tsv"))
                                    for label in ("tiny", "first", "second"))
            misses = [f"{net} {column} of the halves does not add up"
                      for net in whole for column in ("transitions_per_s", "high_fraction")
                      if not close(float(first[net][column]) + float(second[net][column]),
                                   2 * float(whole[net][column]))]
            for label in ("first", "second"):
                cycles = read_table(os.path.join(split, f"block_{label}.tsv"))["cycles"]["value"]
                if cycles != "10":
                    misses.append(f"window {label} holds {cycles} cycles, 10 expected")
            with open(os.path.join(out, "charge_tiny.tsv")) as alone, \
                    open(os.path.join(split, "charge_tiny.tsv")) as together:
                if alone.readlines()[1:] != together.readlines()[1:]:
                    misses.append("the whole window's charge changes with the other windows")
            report("three windows", misses)

    for name, changes, words in BAD_RUNS:
        result, _ = run(name, changes)
        message = result.stderr.strip()
        if result.returncode != 1 or "ACTIVITY ERROR" not in message or words not in message:
            report(name, [f"exit {result.returncode}, '{message}' where the error '{words}' was expected"])
        else:
            report(name, [])

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
