#!/usr/bin/env python3
"""Build a bench with the macro access counter, on the final netlist or on the RTL."""

import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        with open(path, "rb") as source:
            total.update(hashlib.sha256(source.read()).digest())
    return total.hexdigest()


def rtl_sources(file_list):
    """Sources of a file list, relative to the folder above it (the repository root)."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(file_list)))
    sources = []
    with open(file_list) as listing:
        for line in listing:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith(("+", "-")) or "RM_IHPSG13" in line:
                sys.exit(f"MACRO POWER ERROR: {file_list}: line '{line}' is not a plain RTL source")
            path = line if os.path.isabs(line) else os.path.join(root, line)
            if not os.path.isfile(path):
                sys.exit(f"MACRO POWER ERROR: {path} of {file_list} does not exist")
            sources.append(path)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="final netlist; its cells are modelled from --liberty")
    design.add_argument("--rtl", help="RTL file list (rtl/files.f of a checkout)")
    parser.add_argument("--bench", required=True, help="testbench source, top module inside")
    parser.add_argument("--top", required=True, help="testbench module")
    parser.add_argument("--liberty", help="Liberty file whose cell functions become the netlist's models")
    parser.add_argument("--model", action="append", default=[], help="Verilog model read as it is (repeatable)")
    parser.add_argument("--define", action="append", default=[], help="macro for the model sources")
    parser.add_argument("--verilator", required=True, help="command that runs Verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.netlist and not args.liberty:
        sys.exit("MACRO POWER ERROR: a netlist build needs --liberty for the cell models")
    inputs = [args.netlist or args.rtl, args.bench, *args.model] + ([args.liberty] if args.netlist else [])
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"MACRO POWER ERROR: {path} does not exist")
    design_sources = rtl_sources(args.rtl) if args.rtl else [args.netlist]
    own = [os.path.join(HERE, name) for name in ("probe.sv", "counter.cpp", "build.py")]
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    settings = dict(design=[os.path.abspath(path) for path in design_sources], kind="rtl" if args.rtl else "netlist",
                    bench=os.path.abspath(args.bench), top=args.top, models=[os.path.abspath(p) for p in args.model],
                    defines=args.define, verilator=args.verilator,
                    digest=digest([*inputs, *design_sources, *own]))
    record = os.path.join(out, "build.json")
    binary = os.path.join(out, "bench")
    if os.path.isfile(record) and os.path.isfile(binary):
        with open(record) as previous:
            if json.load(previous).get("settings") == settings:
                print(f"macro power build in {out} is up to date")
                return
    for stale in (record, binary):
        if os.path.exists(stale):
            os.remove(stale)
    started = time.time()

    # Cell models of the netlist, as the activity harness writes them
    sources = []
    if args.netlist:
        cells = os.path.join(out, "cells.v")
        script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"
        result = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"MACRO POWER ERROR: the cell models were not written:\n{result.stdout}{result.stderr}")
        sources.append(cells)

    config = os.path.join(out, "probe.vlt")
    with open(config, "w") as vlt:
        vlt.write("`verilator_config\n")
        vlt.write('public_flat_rd -module "macro_power_probe" -var "*"\n')

    # The netlist's evaluation is split into small functions at -O1, as in the activity build,
    # to keep gcc within a few minutes.
    command = shlex.split(args.verilator) + [
        "--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", args.top, "--prefix", "Vbench",
        "-Mdir", os.path.join(out, "obj"), "-o", binary, "--build-jobs", str(args.threads),
        *[f"-D{define}" for define in args.define]]
    if args.netlist:
        command += ["--output-split", "20000", "--output-split-cfuncs", "1000",
                    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"]
    command += [config, *sources, *args.model, *design_sources, os.path.join(HERE, "probe.sv"), args.bench,
                os.path.join(HERE, "counter.cpp")]
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(os.path.join(out, "build.log")) as log:
            tail = log.readlines()[-30:]
        sys.exit("MACRO POWER ERROR: the simulator build failed:\n" + "".join(tail))

    with open(record, "w") as output:
        json.dump({"settings": settings, "seconds": round(time.time() - started, 1)}, output, indent=1)
    print(f"macro power build in {out}: {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
