#!/usr/bin/env python3
"""Runs scripts/droop/currents.py on the small design of this folder and on each bad input."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "scripts", "activity"))
sys.path.insert(0, os.path.join(ROOT, "scripts", "droop"))
import currents  # noqa: E402
import design  # noqa: E402

TICKS_PER_NS = 1000
SQUARES = 2

# Each bad input and a part of the message that it must stop with
EXPECTED = {
    "dump_count": "differ from the count pass",
    "no_arrival": "has no line in the timing table",
    "untimed_pin": "have no arrival in the timing table",
    "unparsed_line": "unparsed line",
    "unknown_instance": "unknown to the netlist",
    "charge_mismatch": "more than 0.5% apart",
}

# Pulses of the good case worked out by hand (README, worked example). u_nand's energy over the
# 40 ns window is 9.6 fJ internal and 0.12 pJ switching, 8 fC and 0.1 pC, over 4 output toggles: a
# falling output draws 2 fC, a rising one 2 + 2 x 25 = 52 fC, and its glitch pulse a quarter of that.
GOOD_PULSES = [
    "u_cbuf\t0.06700\t0.10000\t0.13300\t85.8333\tclock_tree",
    "u_cbuf\t5.06700\t5.10000\t5.13300\t2.5\tclock_tree",
    "u_ff\t10.12000\t10.16000\t10.20000\t9.17515\tregister",
    "u_ff\t15.12000\t15.16000\t15.20000\t17.1889\tregister",
    "u_ff\t10.35400\t10.42000\t10.48600\t3.48463\tregister",
    "u_ff\t10.40600\t10.45000\t10.49400\t170.151\tregister",
    "u_inv\t0.43600\t0.48000\t0.52400\t1\tcomb",
    "u_inv\t10.44500\t10.50000\t10.55500\t101\tcomb",
    "u_nand\t0.63500\t0.69000\t0.74500\t2\tcomb",
    "u_nand\t0.43000\t0.56000\t0.69000\t0.5\tglitch",
    "u_nand\t10.65600\t10.70000\t10.74400\t52\tcomb",
    "u_nand\t10.43000\t10.56500\t10.70000\t13\tglitch",
    "u_out\t0.51200\t0.60000\t0.68800\t203\tcomb",
    "u_out\t10.50300\t10.58000\t10.65700\t3\tcomb",
]

# Each instance's charge over the case's window by the rule, in fC
GOOD_TOTALS = {"u_cbuf": 176.6667, "u_ff": 400.0, "u_inv": 102.0, "u_nand": 67.5, "u_out": 206.0}


def read_table(path):
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def write_run(folder, netlist, windows, counts, dump=None, initial=None, reference=None):
    """A folder in the form of scripts/activity/run.py's output, from the text inputs."""
    for part in ("count", "charge"):
        os.makedirs(os.path.join(folder, part), exist_ok=True)
    lines = [f"window {first!r} {last!r} {label}" for label, first, last in windows]
    if dump is not None:
        lines.append(f"dump {windows[1][1]!r} {windows[1][2]!r}")
    with open(os.path.join(folder, "count", "config.txt"), "w") as config:
        config.write("\n".join(lines) + "\n")
    for index, (label, _, _) in enumerate(windows):
        values = np.zeros(len(netlist.nets), dtype=np.uint64)
        for net, *numbers in counts:
            values[netlist.net_index[net]] = int(numbers[index])
        values.tofile(os.path.join(folder, "count", f"window{index}.toggles.u64"))
    if dump is not None:
        stem = os.path.join(folder, "count", "dump0")
        np.array([round(float(row[0]) * TICKS_PER_NS) for row in dump], dtype=np.uint64).tofile(stem + ".time.u64")
        np.array([netlist.net_index[row[1]] for row in dump], dtype=np.uint32).tofile(stem + ".net.u32")
        np.array([int(row[2]) for row in dump], dtype=np.uint8).tofile(stem + ".value.u8")
        start = np.zeros(len(netlist.nets), dtype=np.uint8)
        for net, value in initial:
            start[netlist.net_index[net]] = int(value)
        start.tofile(stem + ".initial.u8")
    if reference is not None:
        with open(os.path.join(folder, "charge", "config.txt"), "w") as config:
            config.write("\n".join(lines[:1]) + f"\nsquares {SQUARES}\n")
        np.array([float(row[0]) for row in reference]).tofile(os.path.join(folder, "charge", "window0.cycles.f64"))
        np.array([[float(value) for value in row[1:]] for row in reference]).tofile(
            os.path.join(folder, "charge", "window0.charge.f64"))


def run_case(name, work, kit):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = {}
    for source in (os.path.join(HERE, "good"), os.path.join(HERE, name)):
        for entry in os.listdir(source):
            files[entry] = os.path.join(source, entry)
    netlist = design.Netlist(files["netlist.v"])
    counts = read_table(files["counts.tsv"])
    windows = [("workload", 0.0, 40.0), ("toy_block1", 10.0, 30.0)]
    release = os.path.join(folder, "release")
    activity = os.path.join(folder, "activity")
    write_run(release, netlist, windows[:1], counts, reference=read_table(files["reference.tsv"]))
    write_run(activity, netlist, windows, counts, read_table(files["dump.tsv"]), read_table(files["initial.tsv"]))
    cycles = os.path.join(folder, "cycles.tsv")
    with open(files["cycles.tsv"]) as template, open(cycles, "w") as output:
        output.write(template.read().replace("@RELEASE@", release))

    command = [sys.executable, os.path.join(ROOT, "scripts", "droop", "currents.py"), "--cycles", cycles,
               "--case", "toy_block1", "--activity", activity, "--powers", files["powers.tsv"],
               "--timing", files["timing.tsv"], "--intrinsic", files["intrinsic.tsv"], "--netlist", files["netlist.v"],
               "--def", files["layout.def"], "--spef", files["parasitics.spef"],
               "--lef", os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
               "--liberty", os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
               "--sram-lib-dir", os.path.join(kit, "sg13g2_sram", "lib"), "--out", os.path.join(folder, "cases"),
               "--report", os.path.join(folder, "report.txt")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result, os.path.join(folder, "cases", "toy_block1")


def check_good(result, case):
    if result.returncode != 0:
        return f"exited {result.returncode}: {result.stderr.strip()}"
    if sorted(os.listdir(case)) != ["caps.tsv", "case.json", "dc.tsv", "pulses.tsv"]:
        return f"the case folder holds {sorted(os.listdir(case))}"
    with open(os.path.join(case, "pulses.tsv")) as table:
        lines = table.read().splitlines()
    for expected in GOOD_PULSES:
        if expected not in lines:
            return f"no pulse line '{expected}'"
    if len(lines) != 23:
        return f"pulses.tsv holds {len(lines) - 3} pulses, the rule gives 20"
    _, written = currents.read_back(os.path.join(case, "pulses.tsv"))
    for instance, total in GOOD_TOTALS.items():
        if abs(written.get(instance, 0.0) - total) > 1e-3:
            return f"{instance} draws {written.get(instance, 0.0):.6g} fC, the rule gives {total:g} fC"
    with open(os.path.join(case, "caps.tsv")) as table:
        caps = table.read().splitlines()
    for expected in ("u_dcap\t17.56\tdecap", "u_tie\t2.5\tintrinsic", "u_tie\t1.5\tquiet_net", "u_ff\t18\tintrinsic",
                     "u_nand\t2\tintrinsic"):
        if expected not in caps:
            return f"no capacitance line '{expected}'"
    return None


# The other scripts of the analysis, each on one bad input, with a part of the message it must stop with
def run_cycles(work):
    power = os.path.join(work, "cycles_block_mismatch", "power")
    run = os.path.join(power, "activity", "workload_7.5")
    shutil.rmtree(os.path.join(work, "cycles_block_mismatch"), ignore_errors=True)
    os.makedirs(os.path.join(run, "charge"))
    source = os.path.join(HERE, "cycles_block_mismatch")
    rows = read_table(os.path.join(source, "reference.tsv"))
    with open(os.path.join(run, "charge", "config.txt"), "w") as config:
        config.write(f"window 0.0 22.5 workload\nsquares {SQUARES}\n")
    np.array([float(row[0]) for row in rows]).tofile(os.path.join(run, "charge", "window0.cycles.f64"))
    charges = np.array([[float(value) for value in row[1:]] for row in rows])
    charges.tofile(os.path.join(run, "charge", "window0.charge.f64"))
    shutil.copyfile(os.path.join(source, "block.tsv"), os.path.join(run, "block_workload.tsv"))
    command = [sys.executable, os.path.join(ROOT, "scripts", "droop", "cycles.py"), "--power", power,
               "--out", os.path.join(work, "cycles_block_mismatch", "cycles.tsv")]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def run_intrinsic(work):
    command = [sys.executable, os.path.join(ROOT, "scripts", "droop", "intrinsic_cap.py"), "--def",
               os.path.join(HERE, "intrinsic_unknown_cell", "layout.def"), "--out",
               os.path.join(work, "intrinsic_unknown_cell")]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def run_arrivals(work, openroad):
    # Only the layout is missing. The other inputs are files of this folder, as the script reads
    # none of them before it finds the layout gone.
    good = os.path.join(HERE, "good")
    environment = dict(os.environ, DROOP_ODB=os.path.join(work, "absent.odb"),
                       DROOP_SPEF=os.path.join(good, "parasitics.spef"), DROOP_SDC=os.path.join(good, "timing.tsv"),
                       DROOP_LIBS=os.path.join(good, "powers.tsv"),
                       DROOP_OUT=os.path.join(work, "arrivals_missing_layout.tsv"), PDC_GRADE="133")
    command = [openroad, "-no_init", "-exit", os.path.join(ROOT, "scripts", "droop", "arrivals.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, env=environment)
    result.stderr = result.stdout + result.stderr
    return result


def run_rule(work):
    """The per-instance check of currents.py on a pulse table that lacks a glitch pulse."""
    result = subprocess.CompletedProcess([], 0, "", "")
    try:
        _, written = currents.read_back(os.path.join(HERE, "rule_mismatch", "pulses.tsv"))
        currents.rule_check("toy_block1", written, GOOD_TOTALS)
    except design.InputError as error:
        result.returncode, result.stderr = 1, f"CURRENTS ERROR: {error}"
    return result


def run_shapes(work, liberty, path=None):
    environment = dict(os.environ)
    if path is not None:
        environment["PATH"] = path
    command = [sys.executable, os.path.join(ROOT, "scripts", "droop", "shapes.py"), "--liberty", liberty,
               "--out", work]
    return subprocess.run(command, capture_output=True, text=True, timeout=600, env=environment)


def run_shapes_no_cell(work):
    return run_shapes(os.path.join(work, "shapes_no_cell"), os.path.join(HERE, "shapes_no_cell", "cells.lib"))


def run_shapes_no_simulator(work):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")
    return run_shapes(os.path.join(work, "shapes_no_simulator"), kit, path=os.path.join(work, "empty_path"))


TOOLS = {
    "shapes_no_cell": (run_shapes_no_cell, "no cell sg13g2_inv_4"),
    "shapes_no_simulator": (run_shapes_no_simulator, "ngspice is not on PATH"),
    "rule_mismatch": (run_rule, "u_nand holds 54.5 fC in pulses.tsv where the rule gives 67.5 fC"),
    "cycles_block_mismatch": (run_cycles, "the block's worst cycle is"),
    "intrinsic_unknown_cell": (run_intrinsic, "no LEF size for sg13g2_tiehi_9"),
    "arrivals_missing_layout": (run_arrivals, "absent.odb is missing or empty"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", help="scratch folder (default: a new temporary one)")
    parser.add_argument("--openroad", default="openroad", help="command that runs OpenROAD")
    args = parser.parse_args()
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    work = args.work or tempfile.mkdtemp(prefix="droop_currents_")
    os.makedirs(work, exist_ok=True)

    passed = failed = 0
    result, case = run_case("good", work, kit)
    problem = check_good(result, case)
    print(f"good: {'pass' if problem is None else 'FAIL, ' + problem}")
    passed, failed = (passed + 1, failed) if problem is None else (passed, failed + 1)
    for name, message in EXPECTED.items():
        if not os.path.isdir(os.path.join(HERE, name)):
            print(f"{name}: FAIL, the case folder is missing")
            failed += 1
            continue
        result, _ = run_case(name, work, kit)
        if result.returncode != 0 and message in result.stderr:
            print(f"{name}: pass, stopped with '{result.stderr.strip()}'")
            passed += 1
        else:
            print(f"{name}: FAIL, exit {result.returncode}, expected '{message}', got '{result.stderr.strip()}'")
            failed += 1
    for name, (runner, message) in TOOLS.items():
        result = runner(work, args.openroad) if name.startswith("arrivals") else runner(work)
        lines = [line for line in result.stderr.splitlines() if message in line]
        if result.returncode != 0 and lines:
            print(f"{name}: pass, stopped with '{lines[0].strip()}'")
            passed += 1
        else:
            print(f"{name}: FAIL, exit {result.returncode}, expected '{message}', got '{result.stderr.strip()[-300:]}'")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
