#!/usr/bin/env python3
"""Build the gate-level bench with the activity sampler into a folder of its own."""

import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        with open(path, "rb") as source:
            total.update(hashlib.sha256(source.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True, help="testbench source, top module inside")
    parser.add_argument("--top", required=True, help="testbench module")
    parser.add_argument("--instance", default="dut", help="the design's instance in the testbench")
    parser.add_argument("--liberty", required=True, help="Liberty file whose cell functions become the models")
    parser.add_argument("--model", action="append", default=[], help="Verilog model read as it is (repeatable)")
    parser.add_argument("--define", action="append", default=[], help="macro for the model sources")
    parser.add_argument("--verilator", required=True, help="command that runs Verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.bench, args.liberty, *args.model]:
        if not os.path.isfile(path):
            sys.exit(f"ACTIVITY ERROR: {path} does not exist")
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    sources = [args.netlist, args.bench, args.liberty, *args.model,
               os.path.join(HERE, "harness.cpp"), os.path.join(HERE, "build.py"), os.path.join(HERE, "design.py")]
    settings = dict(netlist=os.path.abspath(args.netlist), bench=os.path.abspath(args.bench), top=args.top,
                    scope=f"TOP.{args.top}.{args.instance}.activity_probe", liberty=os.path.abspath(args.liberty),
                    models=[os.path.abspath(path) for path in args.model], defines=args.define,
                    verilator=args.verilator, digest=digest(sources))
    record = os.path.join(out, "build.json")
    binary = os.path.join(out, "bench")
    if os.path.isfile(record) and os.path.isfile(binary):
        with open(record) as previous:
            if json.load(previous).get("settings") == settings:
                print(f"activity build in {out} is up to date")
                return
    if os.path.exists(record):
        os.remove(record)

    # Nets of the netlist, in the order the sampler numbers them
    try:
        netlist = design.Netlist(args.netlist)
    except design.InputError as error:
        sys.exit(f"ACTIVITY ERROR: {error}")
    with open(os.path.join(out, "names.txt"), "w") as table:
        table.write("\n".join(netlist.nets) + "\n")

    # Cell models from the Liberty functions. The clock gate has no function there, so its model
    # is one of the --model files.
    cells = os.path.join(out, "cells.v")
    script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"
    started = time.time()
    result = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"ACTIVITY ERROR: the cell models were not written:\n{result.stdout}{result.stderr}")
    with open(cells) as source:
        modelled = {line.split("(")[0].split()[1] for line in source if line.startswith("module ")}
    for path in args.model:
        with open(path) as source:
            for line in source:
                words = line.replace("(", " ").replace("#", " ").split()
                if len(words) > 1 and words[0] == "module":
                    modelled.add(words[1])
    missing = sorted(set(netlist.cells) - modelled)
    if missing:
        sys.exit(f"ACTIVITY ERROR: no model for the cells {' '.join(missing)} of {args.netlist}")

    # The probe gathers every net into 64-bit words that the sampler reads after each time step.
    # Public nets would do the same without it, but run about five times slower, since the
    # simulator then keeps each of them as a variable of its own.
    probe = os.path.join(out, "probe.sv")
    words = (len(netlist.nets) + 63) // 64
    with open(probe, "w") as source:
        source.write(f"// Written by scripts/activity/build.py from {args.netlist}\n")
        source.write("module activity_probe (\n")
        source.write(",\n".join(f"    input wire [63:0] word{word}" for word in range(words)) + "\n);\nendmodule\n\n")
        source.write(f"bind {netlist.module} activity_probe activity_probe (\n")
        connections = []
        for word in range(words):
            members = netlist.references[word * 64:(word + 1) * 64][::-1]
            if len(members) < 64:
                members.insert(0, f"{64 - len(members)}'b0")
            connections.append(f"    .word{word}({{{', '.join(members)}}})")
        source.write(",\n".join(connections) + "\n);\n")
    config = os.path.join(out, "probe.vlt")
    with open(config, "w") as vlt:
        vlt.write("`verilator_config\n")
        vlt.write('public_flat_rd -module "activity_probe" -var "word*"\n')

    # gcc spends over half an hour on the netlist's evaluation as one function, so it is split into
    # small ones, and -O1 keeps the whole build near three minutes.
    if os.path.exists(binary):
        os.remove(binary)
    command = shlex.split(args.verilator) + [
        "--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", args.top, "--prefix", "Vbench",
        "-Mdir", os.path.join(out, "obj"), "-o", binary,
        "--build-jobs", str(args.threads), "--output-split", "20000", "--output-split-cfuncs", "1000",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
        *[f"-D{define}" for define in args.define],
        config, cells, *args.model, args.netlist, probe, args.bench, os.path.join(HERE, "harness.cpp")]
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(os.path.join(out, "build.log")) as log:
            tail = log.readlines()[-30:]
        sys.exit("ACTIVITY ERROR: the simulator build failed:\n" + "".join(tail))

    with open(record, "w") as output:
        json.dump({"settings": settings, "nets": len(netlist.nets), "instances": len(netlist.instances),
                   "seconds": round(time.time() - started, 1)}, output, indent=1)
    print(f"activity build in {out}: {len(netlist.nets)} nets, {len(netlist.instances)} instances, "
          f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
