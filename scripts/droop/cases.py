#!/usr/bin/env python3
"""The droop solver against ngspice on a small grid, and the inputs that the grid model, the solver,
the runner and the DC calibration must refuse or fail."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import grid  # noqa: E402
import solve  # noqa: E402

ROOT = HERE.parent.parent
CASES = ROOT / "tests" / "cases" / "droop"
RELATIVE = 0.01
ABSOLUTE = 0.05e-3


# ngspice deck of a small network and case

def triangle_sum(times, pulses):
    total = np.zeros(len(times))
    for (start, peak, end), charge in pulses:
        height = 2.0 * charge / (end - start)
        rising = (times >= start) & (times <= peak)
        falling = (times > peak) & (times <= end)
        if peak > start:
            total[rising] += height * (times[rising] - start) / (peak - start)
        else:
            total[times == peak] += height
        if end > peak:
            total[falling] += height * (end - times[falling]) / (end - peak)
    return total


def write_deck(path, model, rail_name, case, begin, stop, output):
    rail = grid.Rail(model, rail_name, reduce=False)
    node_names = [str(name) for name in model["node_names"]]
    taps = set(int(tap) for tap in rail.taps)
    lines = [f"* Small grid case {case.name}, rail {rail_name}; written by scripts/droop/cases.py"]
    lines.append("* node voltage = drop; currents are pushed into the nodes and the taps are held at 0 V")
    for number, (first, second, ohms) in enumerate(zip(rail.a, rail.b, rail.ohm)):
        lines.append(f"R{number} n_{node_names[first]} n_{node_names[second]} {ohms:.9g}")
    for tap in sorted(taps):
        lines.append(f"Vtap_{node_names[tap]} n_{node_names[tap]} 0 0")
    node_cap = rail.instance_map @ case.cap
    for node in np.nonzero(node_cap > 0)[0]:
        lines.append(f"C_{node_names[node]} n_{node_names[node]} 0 {node_cap[node]:.9g}")
    shares = {}
    for instance, node, share in zip(rail.att_inst, rail.att_node, rail.att_share):
        shares.setdefault(int(instance), []).append((int(node), float(share)))
    for instance, spread in shares.items():
        own = [((start, peak, end), charge) for index, (start, peak, end), charge
               in zip(case.pulse_instance, case.pulse_times, case.pulse_charge) if index == instance]
        for node, share in spread:
            label = f"{instance}_{node_names[node]}"
            if case.dc[instance] > 0:
                lines.append(f"Idc_{label} 0 n_{node_names[node]} DC {case.dc[instance] * share:.9g}")
            if own:
                corners = sorted({begin, stop} | {time for times, charge in own for time in times})
                values = triangle_sum(np.array(corners), own) * share
                points = " ".join(f"{time - begin:.6e} {value:.9g}" for time, value in zip(corners, values))
                lines.append(f"Ipulse_{label} 0 n_{node_names[node]} PWL({points})")
    lines.append(".options method=trap reltol=1e-6 abstol=1e-12 vntol=1e-9 chgtol=1e-18")
    lines.append(f".tran 1e-12 {stop - begin:.6e} 0 1e-12")
    lines.append(".control")
    lines.append("run")
    lines.append("set wr_singlescale")
    lines.append(f"wrdata {output} " + " ".join(f"v(n_{name})" for name in node_names))
    lines.append("quit")
    lines.append(".endc")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")
    return node_names


def run_ngspice(deck, output):
    program = os.environ.get("NGSPICE", "ngspice")
    if shutil.which(program) is None:
        raise grid.InputError(f"ngspice ({program}) is not installed")
    finished = subprocess.run([program, "-b", str(deck)], capture_output=True, text=True, timeout=300)
    if finished.returncode != 0 or not Path(output).is_file():
        raise grid.InputError(f"ngspice failed: {finished.stderr.strip()[-400:]}")
    try:
        table = np.loadtxt(output)
    except ValueError as error:
        raise grid.InputError(f"{output}: {error}") from None
    if table.ndim != 2 or table.shape[0] < 10:
        raise grid.InputError(f"{output}: too few points")
    return table[:, 0], table[:, 1:]


def compare_with_ngspice(network, case_dir, work, step_ps):
    """Returns the failures of the node-by-node comparison (empty when the solver agrees)."""
    model = grid.load(network)
    rail = grid.Rail(model, "VDD", reduce=False)
    case = solve.read_case(case_dir, rail.names)
    watch = np.arange(rail.count)
    outcome = solve.run_case(rail, case, step_ps * 1e-12, "trapezoidal", 1.0, watch=watch)
    ours = outcome["worst"].waves
    ours_times = outcome["begin"] + np.arange(outcome["count"]) * outcome["step"]
    work.mkdir(parents=True, exist_ok=True)
    deck = work / f"small_{step_ps:g}ps.cir"
    output = work / f"small_{step_ps:g}ps.txt"
    names = write_deck(deck, model, "VDD", case, outcome["begin"], ours_times[-1], output)
    spice_times, spice = run_ngspice(deck, output)
    if spice.shape[1] != len(names):
        raise grid.InputError(f"{output}: {spice.shape[1]} columns for {len(names)} nodes")
    failures = []
    worst_gap = 0.0
    for column, name in enumerate(names):
        reference = np.interp(ours_times - outcome["begin"], spice_times, spice[:, column])
        allowed = max(RELATIVE * np.abs(spice[:, column]).max(), ABSOLUTE)
        gap = np.abs(ours[:, column] - reference).max()
        worst_gap = max(worst_gap, gap / allowed)
        worst_ours, worst_spice = ours[:, column].max(), spice[:, column].max()
        if abs(worst_ours - worst_spice) > max(RELATIVE * abs(worst_spice), ABSOLUTE):
            failures.append(f"node {name}: worst drop {worst_ours * 1e3:.4f} mV against ngspice's {worst_spice * 1e3:.4f} mV")
        if gap > allowed:
            failures.append(f"node {name}: waveform off by {gap * 1e3:.4f} mV, allowed {allowed * 1e3:.4f} mV")
    top = int(np.argmax(spice.max(axis=0)))
    summary = (f"{step_ps:g} ps: worst node {names[top]} {ours[:, top].max() * 1e3:.4f} mV, ngspice "
               f"{spice[:, top].max() * 1e3:.4f} mV; largest gap {worst_gap:.2f} of its allowance over {len(names)} nodes")
    return failures, summary


# Checks

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def command(arguments):
    finished = subprocess.run([sys.executable] + [str(argument) for argument in arguments],
                              capture_output=True, text=True, timeout=600, cwd=ROOT)
    return finished.returncode, finished.stdout + finished.stderr


def expect_failure(tally, label, arguments, words):
    code, text = command(arguments)
    found = all(word in text for word in words)
    tally.record(code != 0 and found, f"{label} fails (exit {code}{', message found' if found else ', message missing'})")
    if code == 0 or not found:
        print("    " + "\n    ".join(text.strip().splitlines()[-6:]))


def expect_success(tally, label, arguments):
    code, text = command(arguments)
    tally.record(code == 0, f"{label} passes (exit {code})")
    if code != 0:
        print("    " + "\n    ".join(text.strip().splitlines()[-6:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(CASES))
    parser.add_argument("--work", help="folder for decks and results (default: a temporary folder)")
    arguments = parser.parse_args()
    cases = Path(arguments.cases)
    work = Path(arguments.work) if arguments.work else Path(tempfile.mkdtemp(prefix="droop_cases_"))
    tally = Tally()
    run = HERE / "run.py"
    network = cases / "grid.txt"
    good = cases / "good"

    # the solver against ngspice, and a step too coarse to agree
    try:
        failures, summary = compare_with_ngspice(network, good, work, 10.0)
        tally.record(not failures, f"solver at 10 ps within 1% or 0.05 mV of ngspice at every node ({summary})")
        for line in failures[:10]:
            print("    " + line)
        failures, summary = compare_with_ngspice(network, good, work, 200.0)
        tally.record(bool(failures), f"solver at 200 ps is caught disagreeing with ngspice ({len(failures)} misses; {summary})")
    except (grid.InputError, subprocess.TimeoutExpired) as error:
        tally.record(False, f"comparison with ngspice could not run: {error}")

    # the runner
    expect_success(tally, "runner on the good case", [run, "--scale", "1.25", network, good, "--out", work / "good"])
    expect_success(tally, "runner on the good case in two processes", [run, "--scale", "1.25", network, good, "--out", work / "good_jobs", "--jobs", "2"])
    expect_failure(tally, "runner on a case over the budget", [run, "--scale", "1.25", network, cases / "over_budget", "--out", work / "over"],
                   ["FAIL", "worst nodes"])
    expect_failure(tally, "a run without its scale", [run, network, good, "--out", work / "bad"], ["--scale"])
    expect_failure(tally, "a node with no path to a tap", [run, "--scale", "1.25", cases / "floating.txt", good, "--out", work / "bad"],
                   ["no path to a tap"])
    expect_failure(tally, "a network without a tap", [run, "--scale", "1.25", cases / "no_tap.txt", good, "--out", work / "bad"], ["no taps"])
    expect_failure(tally, "an unparsed network line", [run, "--scale", "1.25", cases / "unparsed.txt", good, "--out", work / "bad"],
                   ["unparsed line"])
    expect_failure(tally, "an unparsed pulse line", [run, "--scale", "1.25", network, cases / "unparsed_pulse", "--out", work / "bad"],
                   ["unparsed number"])
    expect_failure(tally, "a current on an unknown instance", [run, "--scale", "1.25", network, cases / "unknown_instance", "--out", work / "bad"],
                   ["unknown instance"])
    expect_failure(tally, "a negative capacitance", [run, "--scale", "1.25", network, cases / "negative_cap", "--out", work / "bad"],
                   ["negative capacitance"])

    # the DC calibration
    calibrate = [HERE / "grid.py", "calibrate", cases / "calibration" / "chain.txt"]
    expect_success(tally, "DC calibration of the chain against its hand-worked sign-off", calibrate + [cases / "calibration" / "signoff"])
    expect_failure(tally, "DC calibration against a sign-off 0.3 mV off in one square", calibrate + [cases / "calibration" / "signoff_off"],
                   ["FAIL", "squares outside tolerance 1"])

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
