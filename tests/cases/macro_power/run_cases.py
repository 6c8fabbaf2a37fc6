#!/usr/bin/env python3
"""Cases of scripts/macro_power: the good inputs pass with the figures worked out by hand, every bad one fails."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
SCRIPTS = os.path.join(ROOT, "scripts", "macro_power")
sys.path.insert(0, SCRIPTS)
sys.path.insert(0, os.path.join(ROOT, "scripts", "activity"))
import count  # noqa: E402
import liberty  # noqa: E402
from design import InputError  # noqa: E402


def case(name):
    return os.path.join(HERE, name)


def power(counts, out, *extra):
    command = [sys.executable, os.path.join(SCRIPTS, "power.py"), case(counts), "--liberty", case("good.lib"),
               "--out", os.path.join(out, "power.tsv"), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def liberty_reads(path):
    try:
        liberty.clock_energies(case(path))
        liberty.pin_energies(case(path))
        return 0, "read"
    except liberty.LibertyError as error:
        return 1, str(error)


def netlist_reads(path):
    try:
        count.netlist_macros(case(path), count.cells_by_width([case("good.lib")]))
        return 0, "read"
    except InputError as error:
        return 1, str(error)


def main():
    out = tempfile.mkdtemp(prefix="macro_power_cases_")
    good_timer = ["--timer", case("good_instances.tsv"), "--activity", case("good_activity.tcl")]
    toml = os.path.join(out, "macro_power_case.toml")

    # name, run, exit code wanted, text the output must hold
    cases = [
        ("good counts", lambda: power("good_counts.tsv", out, *good_timer, "--toml", toml), 0,
         "exact 0.7120 mW, timer's rule on the counts 0.2755 mW, timer 0.2740 mW, timer's rule on the activity "
         "file 0.2740 mW"),
        ("good Liberty", lambda: liberty_reads("good.lib"), 0, "read"),
        ("good netlist", lambda: netlist_reads("good.v"), 0, "read"),
        ("read and write at once", lambda: power("overlap_counts.tsv", out, *good_timer), 1,
         "1 A_CLK edges read and write at once"),
        ("access on the deselected port", lambda: power("ignored_port_counts.tsv", out), 1,
         "50 accesses on the port that A_BIST_EN deselects"),
        ("pin missing from the counts", lambda: power("missing_pin_counts.tsv", out), 1, "has no A_BM_rise_en1"),
        ("pin missing from the netlist", lambda: netlist_reads("missing_pin.v"), 1, "pin A_BM[1] of u_store/u_macro"),
        ("pin missing from the activity", lambda: power("good_counts.tsv", out, "--activity",
                                                        case("missing_pin_activity.tcl")), 1,
         "the activity file has no pin u_store/u_macro/A_BM[1]"),
        ("timer off the rule", lambda: power("good_counts.tsv", out, "--timer", case("rule_off_instances.tsv"),
                                             "--activity", case("good_activity.tcl")), 1,
         "the timer's rule on the activity file gives 0.27400 mW, the timer 0.28000 mW"),
        ("unparsable when", lambda: liberty_reads("bad_when.lib"), 1, 'cannot parse when "A_MEN & & A_REN"'),
        ("when on another pin", lambda: liberty_reads("unknown_when.lib"), 1,
         "pin A_ADDR has when on A_MEN, A_WEN, expected one memory enable"),
    ]
    failed = 0
    for name, run, wanted, text in cases:
        code, output = run()
        ok = (code == 0) == (wanted == 0) and text in output
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {code}, wanted {wanted}")
        if not ok:
            print("    " + output.strip().replace("\n", "\n    "))

    # The mean miss per instance, 0.712 - 0.274 mW, is the one key of the generated file.
    with open(toml) as handle:
        keys = [line.strip() for line in handle if line.startswith("macro_mw.")]
    ok = keys == ["macro_mw.case_sram_4x2 = 0.4380"]
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} generated TOML: {keys}")

    print(f"{len(cases) + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
