#!/usr/bin/env python3
"""Scan power bench on a pdc netlist in Verilator, with cell models from the kit's Liberty."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
FIGURES = ("scan_start_ns", "scan_end_ns", "flush_start_ns", "flush_end_ns")
RUN_TIMEOUT_S = 1800


class BenchError(Exception):
    pass


def build(args, out):
    binary = os.path.join(out, "Vscan_power_tb")
    cells = os.path.join(out, "cells.v")
    script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"
    result = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise BenchError(f"the cell models were not written from {args.liberty}:\n{result.stdout}{result.stderr}")

    # The clock gate has no function in the Liberty, so its model comes from the bench's folder.
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sources = [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
               cells, os.path.join(ROOT, "tb", "sg13g2_slgcp_1.sv"), os.path.abspath(args.netlist),
               os.path.join(HERE, "scan_power_tb.sv")]
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("\n".join(sources) + "\n")
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(args.threads),
        "--output-split-cfuncs", "1000", "--top-module", "scan_power_tb", "-f", os.path.join(out, "files.f"),
        "-Mdir", os.path.join(out, "obj"), "--build-jobs", str(args.threads), "-O1", "-o", binary]
    started = time.time()
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise BenchError(f"the simulator build failed, see {out}/build.log")
    print(f"scan power bench built in {time.time() - started:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--loads", default=os.path.join("tests", "cases", "scan_loads.hex"),
                        help="scan loads, relative to the repository or absolute")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                                          "libs.ref", "sg13g2_stdcell", "lib",
                                                          "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="run the bench already built in OUT")
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.liberty):
            if not os.path.isfile(path):
                raise BenchError(f"{path} does not exist")
        os.makedirs(args.out, exist_ok=True)
        out = os.path.abspath(args.out)
        binary = os.path.join(out, "Vscan_power_tb")
        if not (args.reuse and os.path.isfile(binary)):
            binary = build(args, out)

        log_path = os.path.join(out, "scan_power.log")
        command = [binary, "+verilator+seed+1", "+test=scan_power", "+period_ns=40", f"+scan_loads={args.loads}"]
        started = time.time()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise BenchError(f"the run did not end within {RUN_TIMEOUT_S} s, see {log_path}")
        seconds = time.time() - started
        with open(log_path) as log:
            lines = log.read().splitlines()
        for line in lines:
            if line.startswith(("FIGURE ", "unloads of")) or " ERROR " in line:
                print(line)
        verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
        if result.returncode != 0 or verdicts != ["BENCH PASS"]:
            raise BenchError(f"the bench exited with {result.returncode} and verdicts "
                             f"{' '.join(verdicts) or 'none'}, see {log_path}")
        figures = {}
        for line in lines:
            match = re.fullmatch(r"FIGURE (\w+) (\d+)", line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            raise BenchError(f"the run printed no FIGURE {' '.join(missing)}")
        if not figures["scan_start_ns"] < figures["scan_end_ns"] <= figures["flush_start_ns"] \
                < figures["flush_end_ns"]:
            raise BenchError("the FIGURE windows are out of order")
    except BenchError as error:
        print(f"SCAN POWER FAIL: {error}")
        return 1
    print(f"SCAN POWER PASS: simulated in {seconds:.1f} s, log {log_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
