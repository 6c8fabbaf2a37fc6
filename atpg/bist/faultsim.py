#!/usr/bin/env python3
"""Stuck-at faults simulated through the memory BIST as the tester runs it, one run per fault and start state.

A fault is credited only where the tdo bits that the tester strobes differ from the good run under
every start state of the fault runs (all-zero and all-one, since the simulation is two-state).
"""

import argparse
import collections
import concurrent.futures
import os
import shlex
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = "atpg/bist/faultsim.py"
BENCH = os.path.join(HERE, "bist_tb.sv")

EXPECTED_STATUS = 0x4000
# Strobes 0-3 and 4-7 are the two Capture-IR values, 8-23 the status, bit 0 first.
IR_STROBES = 8
STROBES = 24
TCK_NS = 50.0
CLK_NS = 7.5
WAIT_MARGIN = 0.05
FAULT_STARTS = ("zero", "one")
KIT_CELLS = (
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
)
KIT_MACROS = (
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
)


class SimulationError(Exception):
    pass


# Inputs

def read_sites(path):
    """Instrumented faults: fault, class, batch, position, direction, group, instance, pin, unit."""
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except OSError as error:
        raise SimulationError(f"{path} can't be read ({error.strerror})")
    faults = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(" ", 8)
        if len(words) != 9 or not all(word.isdigit() for word in (words[0], words[2], words[3])):
            raise SimulationError(f"{path} line {number}: unreadable line: {line[:120]}")
        faults.append(dict(fault=int(words[0]), code=words[1], batch=int(words[2]), position=int(words[3]),
                           direction=words[4], group=words[5], instance=words[6], pin=words[7],
                           unit=words[8].strip()))
    if not faults:
        raise SimulationError(f"{path} holds no fault")
    return faults


def parse_starts(texts):
    starts = {}
    for text in texts:
        name, _, arguments = text.partition("=")
        if not name or name in starts:
            raise SimulationError(f"--start {text}: give each start state once, as NAME=ARGUMENTS")
        starts[name] = shlex.split(arguments)
    missing = [name for name in FAULT_STARTS + ("random",) if name not in starts]
    if missing:
        raise SimulationError(f"no --start for {' '.join(missing)}")
    return starts


# Builds

def build(build_command, netlist, folder, models):
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, "bench")
    if os.path.exists(binary):
        os.remove(binary)
    with open(os.path.join(folder, "sources.f"), "w") as listing:
        listing.write("\n".join(["+define+FUNCTIONAL", *models, os.path.abspath(netlist), BENCH]) + "\n")
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(build_command + ["-f", "sources.f"], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise SimulationError(f"the build in {folder} failed, see {log_path}")
    return binary


# Runs

class Run:
    def __init__(self, text, seconds):
        self.seconds = seconds
        self.mismatch = None
        self.strobes = self.watched = self.poll = None
        self.vectors = self.wait = None
        self.seen = {}
        for line in text.split("\n"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MISMATCH" and len(words) == 5:
                self.mismatch = int(words[2])
            elif words[0] == "STROBES" and len(words) == 2:
                self.strobes = words[1]
            elif words[0] == "WATCHED" and len(words) <= 2:
                self.watched = words[1] if len(words) == 2 else ""
            elif words[0] == "SEEN" and len(words) == 3:
                self.seen[words[1]] = int(words[2], 16)
            elif words[0] == "WAIT" and len(words) == 3:
                self.wait = int(words[1])
            elif words[0] == "STATUS" and len(words) == 5:
                self.vectors = int(words[3])
            elif words[0] == "POLL" and len(words) >= 10:
                self.poll = (int(words[2]), int(words[4], 16), int(words[6]))
        if self.strobes is None:
            raise SimulationError("the run printed no strobes")

    def status(self):
        bits = self.strobes[IR_STROBES:STROBES]
        if len(bits) != 16 or set(bits) - {"0", "1"}:
            return None
        return sum(1 << index for index, value in enumerate(bits) if value == "1")


def simulate(binary, arguments, timeout, log_path=None):
    started = time.time()
    try:
        result = subprocess.run([binary, *arguments], capture_output=True, text=True, timeout=timeout,
                                cwd=os.path.dirname(binary))
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{os.path.basename(os.path.dirname(binary))} {' '.join(arguments)}: "
                              f"no end within {timeout} s")
    if log_path:
        with open(log_path, "w") as log:
            log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().split("\n")[-5:])
        raise SimulationError(f"{binary} {' '.join(arguments)} exited with {result.returncode}:\n{tail}")
    try:
        return Run(result.stdout, time.time() - started)
    except SimulationError as error:
        raise SimulationError(f"{binary} {' '.join(arguments)}: {error}")


def good_runs(binary, starts, out_dir, label, timeout, monitor):
    runs = {}
    for name, arguments in starts.items():
        extra = ["+monitor"] if monitor and name in FAULT_STARTS else []
        runs[name] = simulate(binary, arguments + extra, timeout, os.path.join(out_dir, f"good_{label}_{name}.log"))
    return runs


def check_good(runs, reference, label):
    """Every good run reads 0x4000 and strobes exactly what the reference strobed."""
    for name, run in runs.items():
        status = run.status()
        if status != EXPECTED_STATUS:
            shown = "unknown" if status is None else f"0x{status:04X}"
            raise SimulationError(f"the good run of {label} from the {name} start reads {shown}, "
                                  f"not 0x{EXPECTED_STATUS:04X} (strobes {run.strobes})")
        if run.strobes[:IR_STROBES] != "10001000":
            raise SimulationError(f"the good run of {label} from the {name} start captured "
                                  f"{run.strobes[:IR_STROBES]} in the IR scans, not 0001 twice")
        if reference is not None and (run.strobes, run.watched) != (reference.strobes, reference.watched):
            raise SimulationError(f"the good run of {label} from the {name} start strobes {run.strobes} "
                                  f"(MBIST_CTRL {run.watched}), the plain netlist {reference.strobes} "
                                  f"(MBIST_CTRL {reference.watched})")


# Verdicts

def verdict(fault, runs, good, seen):
    """Credit and reason of one fault from its runs under each start state."""
    differs = {name: run.mismatch for name, run in runs.items()}
    if all(index is not None for index in differs.values()):
        first = min(differs.values())
        return "credited", "ir-capture" if first < IR_STROBES else "status"
    if any(index is not None for index in differs.values()):
        return "uncredited", "start-dependent"
    opposite = "ZERO" if fault["fault"] % 2 else "ONE"
    excited = any(seen[name][opposite] >> fault["position"] & 1 for name in FAULT_STARTS)
    if not excited:
        return "uncredited", "unexcited"
    if any(run.watched != good.watched for run in runs.values()):
        return "uncredited", "ctrl-scan-only"
    return "uncredited", "unobserved"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", help="the netlist without faults")
    parser.add_argument("instrumented", help="folder of instrument.py: batch netlists and sites.txt")
    parser.add_argument("out_dir")
    parser.add_argument("--build", required=True, help="simulator command that builds ./bench from -f LIST")
    parser.add_argument("--start", action="append", default=[],
                        help="NAME=ARGUMENTS of the bench for a start state: zero, one and random")
    parser.add_argument("--cell-model", action="append", default=[],
                        help="Verilog cell models in place of the kit's (repeatable)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--wait-vectors", type=int, help="the fixed wait in Run-Test/Idle (default the bench's)")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    parser.add_argument("--label", default="candidates", help="name of the fault set in the summary")
    options = parser.parse_args()

    started = time.time()
    try:
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            raise SimulationError("PDK_ROOT is not set")
        cells = [os.path.abspath(path) for path in options.cell_model] or \
            [os.path.join(kit, "ihp-sg13g2/libs.ref", model) for model in KIT_CELLS]
        models = cells + [os.path.join(kit, "ihp-sg13g2/libs.ref", model) for model in KIT_MACROS]
        for path in models + [options.netlist, BENCH]:
            if not os.path.isfile(path):
                raise SimulationError(f"{path} is missing")
        starts = parse_starts(options.start)
        faults = read_sites(os.path.join(options.instrumented, "sites.txt"))
        batches = sorted({fault["batch"] for fault in faults})
        for batch in batches:
            if not os.path.isfile(os.path.join(options.instrumented, f"batch_{batch:03d}.v")):
                raise SimulationError(f"{options.instrumented} has no netlist of batch {batch}")
        build_command = shlex.split(options.build)
        wait = [f"+wait_vectors={options.wait_vectors}"] if options.wait_vectors else []
        starts = {name: arguments + wait for name, arguments in starts.items()}
        out_dir = os.path.abspath(options.out_dir)
        os.makedirs(out_dir, exist_ok=True)
        for stale in ("results.txt", "summary.txt"):
            if os.path.exists(os.path.join(out_dir, stale)):
                os.remove(os.path.join(out_dir, stale))

        # Builds, the netlist without faults first
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(options.jobs, 1)) as pool:
            jobs = {"plain": pool.submit(build, build_command, options.netlist, os.path.join(out_dir, "plain"),
                                         models)}
            for batch in batches:
                jobs[batch] = pool.submit(build, build_command,
                                          os.path.join(options.instrumented, f"batch_{batch:03d}.v"),
                                          os.path.join(out_dir, f"batch_{batch:03d}"), models)
            binaries = {key: job.result() for key, job in jobs.items()}
        built = time.time()
        print(f"{len(batches) + 1} models built in {built - started:.0f} s")

        # Good runs: the plain netlist from every start state and its calibration, then each batch
        plain = good_runs(binaries["plain"], starts, out_dir, "plain", options.timeout, False)
        check_good(plain, None, "the plain netlist")
        good = plain["zero"]
        if len({(run.strobes, run.watched) for run in plain.values()}) != 1:
            raise SimulationError("the good runs of the plain netlist strobe differently from different starts: "
                                  + ", ".join(f"{name} {run.strobes}" for name, run in plain.items()))
        poll = simulate(binaries["plain"], starts["zero"] + ["+poll"], options.timeout,
                        os.path.join(out_dir, "good_plain_poll.log"))
        if poll.poll is None or poll.poll[0] != 1 or poll.poll[1] != EXPECTED_STATUS:
            raise SimulationError("the calibration run of the plain netlist never read done with 0x4000")
        wait_vectors = good.wait
        run_vectors = poll.poll[2]
        if wait_vectors is None:
            raise SimulationError("the good run of the plain netlist did not print its wait")
        if wait_vectors < run_vectors * (1 + WAIT_MARGIN):
            raise SimulationError(f"the fixed wait of {wait_vectors} vectors leaves less than "
                                  f"{100 * WAIT_MARGIN:.0f}% over the run's {run_vectors}")
        seen = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(options.jobs, 1)) as pool:
            jobs = {batch: pool.submit(good_runs, binaries[batch], starts, out_dir, f"batch_{batch:03d}",
                                       options.timeout, True) for batch in batches}
            for batch, job in jobs.items():
                runs = job.result()
                check_good(runs, good, f"batch {batch}")
                seen[batch] = {name: runs[name].seen for name in FAULT_STARTS}
                for name in FAULT_STARTS:
                    if set(seen[batch][name]) != {"ONE", "ZERO"}:
                        raise SimulationError(f"the good run of batch {batch} from the {name} start printed "
                                              "no site values")
        print(f"good runs: status 0x{good.status():04X} from the zero, one and random starts, strobes "
              f"{good.strobes}; the run ends {run_vectors} vectors after its request "
              f"({run_vectors * TCK_NS / CLK_NS:.0f} clk cycles), the wait is {wait_vectors}")

        # Fault runs
        expect = [f"+expect={good.strobes}"]
        stop = threading.Event()

        def fault_runs(fault):
            if stop.is_set():
                return None
            binary = binaries[fault["batch"]]
            try:
                return {name: simulate(binary, starts[name] + [f"+fault={fault['fault']}"] + expect,
                                       options.timeout) for name in FAULT_STARTS}
            except SimulationError:
                stop.set()
                raise

        results = []
        seconds = 0.0
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(options.jobs, 1)) as pool:
            jobs = [(fault, pool.submit(fault_runs, fault)) for fault in faults]
            for fault, job in jobs:
                runs = job.result()
                if runs is None:
                    raise SimulationError("stopped after an earlier failure")
                seconds += sum(run.seconds for run in runs.values())
                credit, reason = verdict(fault, runs, good, seen[fault["batch"]])
                results.append((fault, credit, reason, runs))
        finished = time.time()
    except SimulationError as error:
        print(f"BIST FAULTS FAIL: {error}")
        return 1

    # Results
    with open(os.path.join(out_dir, "results.txt"), "w") as table:
        table.write(f"# generated by {GENERATOR} from {options.netlist} and {options.instrumented}: "
                    "fault class verdict reason zero one group unit\n")
        for fault, credit, reason, runs in results:
            marks = " ".join("-" if runs[name].mismatch is None else str(runs[name].mismatch)
                             for name in FAULT_STARTS)
            table.write(f"{fault['fault']} {fault['code']} {credit} {reason} {marks} {fault['group']} "
                        f"{fault['unit']}\n")

    lines = [f"# generated by {GENERATOR}: memory-BIST fault simulation of {options.label}",
             f"netlist {options.netlist}",
             f"good run: status 0x{good.status():04X}, strobes {good.strobes} (IR captures, then the status bit 0 "
             f"first), MBIST_CTRL shifted out {good.watched}",
             f"run length: done {run_vectors} vectors after the request ({run_vectors * TCK_NS / CLK_NS:.0f} clk "
             f"cycles), fixed wait {wait_vectors} vectors, {good.vectors} vectors of {TCK_NS:g} ns in all "
             f"({good.vectors * TCK_NS / 1000:.1f} us)",
             f"faults {len(results)} on {len(batches)} models, {options.jobs} jobs",
             f"time: builds {built - started:.0f} s, all {finished - started:.0f} s, "
             f"{seconds / max(len(results), 1):.2f} s of runs a fault ({len(FAULT_STARTS)} runs)",
             ""]
    credited = [entry for entry in results if entry[1] == "credited"]
    lines.append(f"credited {len(credited)} of {len(results)}")
    lines += table_of("by class", [(entry[0]["code"], entry[1]) for entry in results])
    shadow = [(entry[0]["group"], entry[1]) for entry in results if entry[0]["code"] == "AU-shadow"]
    if shadow:
        lines += table_of("AU-shadow by macro pins reached", shadow)
    lines += table_of("by unit", [(entry[0]["unit"], entry[1]) for entry in results])
    reasons = collections.Counter(entry[2] for entry in results)
    lines.append("reasons")
    for reason, count in sorted(reasons.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {reason:<20} {count:>7}")
    lines.append("")
    with open(os.path.join(out_dir, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"BIST FAULTS DONE: {len(credited)} of {len(results)} {options.label} credited")
    return 0


def table_of(title, pairs):
    counts = collections.defaultdict(collections.Counter)
    for key, credit in pairs:
        counts[key][credit] += 1
    lines = [title, f"  {'':<46} {'faults':>8} {'credited':>9}"]
    for key in sorted(counts, key=lambda key: (-sum(counts[key].values()), key)):
        lines.append(f"  {key:<46} {sum(counts[key].values()):>8} {counts[key]['credited']:>9}")
    lines.append("")
    return lines


if __name__ == "__main__":
    sys.exit(main())
