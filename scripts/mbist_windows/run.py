#!/usr/bin/env python3
"""Element windows of the memory-BIST march in the bench's mbist run on a pdc netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
GENERATOR = "scripts/mbist_windows/run.py"

WORDS = 256
MARGIN_CYCLES = 16
RUN_TIMEOUT_S = 3600

# March C-: direction, operations and length of each element
ELEMENTS = (
    ("up(w0)", +1, ("W0",)),
    ("up(r0,w1)", +1, ("R", "W1")),
    ("up(r1,w0)", +1, ("R", "W0")),
    ("down(r0,w1)", -1, ("R", "W1")),
    ("down(r1,w0)", -1, ("R", "W0")),
    ("up(r0)", +1, ("R",)),
)
MARCH_ACCESSES = WORDS * sum(len(operations) for _, _, operations in ELEMENTS)

ACCESS = re.compile(r"BIST_ACCESS (\S+) (\d+\.\d{3}) (\S+) (\d+)\Z")
MACRO_CELL = re.compile(r"^\s*(RM_IHPSG13_1P_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


class MarchError(Exception):
    pass


# Macros

def macro_number(instance):
    """Index of the engine's mask bit for an instance name, as the integration guide numbers them."""
    match = re.fullmatch(r"u_proj_store[./]g_pair\[([0-3])\]\.u_(low|high)[./]u_macro", instance)
    if match:
        return int(match.group(1)) + (4 if match.group(2) == "high" else 0)
    match = re.fullmatch(r"u_map_store[./]pair\[([0-2])\]\.u_map([01])[./]u_macro", instance)
    if match:
        return 8 + int(match.group(1)) + 3 * int(match.group(2))
    return None


def macro_name(number):
    return f"P{number}" if number < 8 else f"M{number - 8}"


def netlist_macros(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise MarchError(f"{path} can't be read ({error.strerror})")
    macros = {}
    for cell, instance in MACRO_CELL.findall(text):
        instance = instance.lstrip("\\")
        number = macro_number(instance)
        if number is None:
            raise MarchError(f"{path}: the macro {instance} ({cell}) is none of P0 to P7 and M0 to M5")
        if number in macros:
            raise MarchError(f"{path}: {instance} and {macros[number]} are both {macro_name(number)}")
        macros[number] = instance
    missing = [macro_name(number) for number in range(14) if number not in macros]
    if missing:
        raise MarchError(f"{path} holds no macro {' '.join(missing)}")
    return macros


# Simulation

def build(args, out):
    binary = os.path.join(out, "Vpdc_tb")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(out, "cells.v")
    script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"
    result = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise MarchError(f"the cell models were not written from {args.liberty}:\n{result.stdout}{result.stderr}")

    # The clock gate has no function in the Liberty, so its model comes from the bench's folder.
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    sources = [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
               cells, os.path.join(ROOT, "tb", "sg13g2_slgcp_1.sv"), os.path.abspath(args.netlist),
               os.path.join(ROOT, "tb", "pdc_tb.sv"), os.path.join(HERE, "march_probe.sv"),
               *[os.path.abspath(path) for path in args.model]]
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("\n".join(sources) + "\n")
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(args.threads),
        "--output-split-cfuncs", "1000", "--top-module", "pdc_tb", "-f", os.path.join(out, "files.f"),
        "-Mdir", os.path.join(out, "obj"), "--build-jobs", str(args.threads), "-O1", "-o", binary]
    started = time.time()
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise MarchError(f"the simulator build failed, see {out}/build.log")
    print(f"netlist bench with the probe built in {time.time() - started:.0f} s")
    return binary


# Log

def read_log(path, macros):
    """Accesses of each macro in time order, after the bench's verdict is checked."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise MarchError(f"{path} can't be read ({error.strerror})")
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        raise MarchError(f"{path}: the bench did not end in BENCH PASS (verdicts: {' '.join(verdicts) or 'none'})")

    numbers = {instance: number for number, instance in macros.items()}
    accesses = {number: [] for number in macros}
    for count, line in enumerate(lines, 1):
        if not line.startswith("BIST_ACCESS"):
            continue
        match = ACCESS.match(line.strip())
        if not match:
            raise MarchError(f"{path} line {count}: unreadable access: {line[:100]}")
        path_name, stamp, operation, address = match.groups()
        found = re.search(r"\.dut\.(.+)\.i_SRAM_1P_behavioral_bm_bist\.u_march_probe$", path_name)
        if not found or found.group(1) not in numbers:
            raise MarchError(f"{path} line {count}: {path_name} is no macro of the netlist")
        picoseconds = int(stamp.replace(".", ""))
        accesses[numbers[found.group(1)]].append((picoseconds, operation, int(address)))
    missing = [f"{macro_name(number)} ({macros[number]})" for number in macros if not accesses[number]]
    if missing:
        raise MarchError(f"{path}: no BIST access of {', '.join(missing)}")
    return accesses


def first_march(accesses, period_ps):
    """The first burst of accesses one cycle apart."""
    march = [accesses[0]]
    for access in accesses[1:]:
        if access[0] - march[-1][0] != period_ps:
            break
        march.append(access)
    return march


def expected_march():
    sequence = []
    for _, direction, operations in ELEMENTS:
        addresses = range(WORDS) if direction > 0 else range(WORDS - 1, -1, -1)
        for address in addresses:
            sequence.extend((operation, address) for operation in operations)
    return sequence


def windows_of(accesses, macros, period_ps):
    due = expected_march()
    marches = {}
    for number in sorted(macros):
        march = first_march(accesses[number], period_ps)
        name = f"{macro_name(number)} ({macros[number]})"
        if len(march) != MARCH_ACCESSES:
            raise MarchError(f"{name}: its first march has {len(march)} accesses one cycle apart, "
                             f"{MARCH_ACCESSES} were due")
        for index, ((_, operation, address), (due_operation, due_address)) in enumerate(zip(march, due)):
            if operation != due_operation or address != due_address:
                raise MarchError(f"{name}: access {index} is {operation} at word {address}, "
                                 f"March C- gives {due_operation} at word {due_address}")
        marches[number] = march

    # One macro at a time, in index order, within one run
    order = sorted(marches)
    gaps = []
    for before, after in zip(order, order[1:]):
        gap = (marches[after][0][0] - marches[before][-1][0]) // period_ps - 1
        if gap < 0:
            raise MarchError(f"the marches of {macro_name(before)} and {macro_name(after)} overlap or run out of "
                             "index order")
        if gap > MARGIN_CYCLES:
            raise MarchError(f"{gap} idle cycles between the marches of {macro_name(before)} and "
                             f"{macro_name(after)}, so they are not one run")
        gaps.append(gap)

    margin = MARGIN_CYCLES * period_ps
    rows = []
    for number in order:
        march = marches[number]
        start = 0
        for element, (title, _, operations) in enumerate(ELEMENTS):
            length = WORDS * len(operations)
            first, last = march[start][0], march[start + length - 1][0]
            rows.append((f"{macro_name(number)}_e{element}", number, title, first + margin, last - margin))
            start += length
        rows.append((f"{macro_name(number)}_march", number, "march", march[0][0] + margin, march[-1][0] - margin))
    return rows, gaps


def nanoseconds(picoseconds):
    return f"{picoseconds // 1000}.{picoseconds % 1000:03d}"


def write_windows(path, rows, macros, period, source):
    with open(path, "w") as table:
        table.write(f"# generated by {GENERATOR} from {source}: memory-BIST windows of +test=mbist at "
                    f"{period} ns, {MARGIN_CYCLES} cycles inside the first and last access\n")
        table.write("window\tmacro\tinstance\telement\tfrom_ns\tto_ns\n")
        for label, number, element, start, end in rows:
            label = f"mbist_{label}"
            table.write(f"{label}={nanoseconds(start)}:{nanoseconds(end)}\t{macro_name(number)}\t{macros[number]}\t"
                        f"{element}\t{nanoseconds(start)}\t{nanoseconds(end)}\n")


def period_ps(text):
    if not re.fullmatch(r"\d+(\.\d{1,3})?", text) or float(text) <= 0:
        raise MarchError(f"the period '{text}' is not a positive number of ns with at most three decimals")
    return round(float(text) * 1000)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", action="append", help="clk period in ns (repeatable; default 7.5 and 6.25)")
    parser.add_argument("--log", help="read this simulation log instead of running the bench (one --period)")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                                          "libs.ref", "sg13g2_stdcell", "lib",
                                                          "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--model", action="append", default=[], help="more Verilog for the build (repeatable)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="run the bench already built in OUT")
    args = parser.parse_args()
    periods = args.period or ["7.5", "6.25"]

    try:
        steps = {text: period_ps(text) for text in periods}
        if args.log and len(periods) != 1:
            raise MarchError("--log takes exactly one --period")
        for path in args.model:
            if not os.path.isfile(path):
                raise MarchError(f"{path} does not exist")
        macros = netlist_macros(args.netlist)
        os.makedirs(args.out, exist_ok=True)
        out = os.path.abspath(args.out)
        for stale in os.listdir(out):
            if stale.startswith("windows_"):
                os.remove(os.path.join(out, stale))

        logs = {}
        if args.log:
            logs[periods[0]] = (args.log, None)
        else:
            binary = os.path.join(out, "Vpdc_tb")
            if not (args.reuse and os.path.isfile(binary)):
                binary = build(args, out)
            runs = {}
            for period in periods:
                log_path = os.path.join(out, f"mbist_{period}.log")
                command = [binary, "+verilator+seed+1", "+test=mbist", "+seed=1", f"+period_ns={period}"]
                runs[period] = (subprocess.Popen(command, stdout=open(log_path, "w"), stderr=subprocess.STDOUT,
                                                 cwd=ROOT), log_path, time.time())
            for period, (process, log_path, started) in runs.items():
                try:
                    code = process.wait(timeout=RUN_TIMEOUT_S)
                except subprocess.TimeoutExpired:
                    process.kill()
                    raise MarchError(f"the mbist run at {period} ns did not end within {RUN_TIMEOUT_S} s")
                if code != 0:
                    raise MarchError(f"the mbist run at {period} ns exited with {code}, see {log_path}")
                logs[period] = (log_path, time.time() - started)

        for period in periods:
            log_path, seconds = logs[period]
            rows, gaps = windows_of(read_log(log_path, macros), macros, steps[period])
            target = os.path.join(out, f"windows_{period}.tsv")
            write_windows(target, rows, macros, period, os.path.basename(log_path))
            ran = f", simulated in {seconds:.0f} s" if seconds is not None else ""
            print(f"{period} ns: {len(rows)} windows in {target}{ran}; idle cycles between macros: "
                  f"{' '.join(str(gap) for gap in gaps)}")
    except MarchError as error:
        print(f"MBIST WINDOWS FAIL: {error}")
        return 1
    print("MBIST WINDOWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
