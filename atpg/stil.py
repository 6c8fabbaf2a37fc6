#!/usr/bin/env python3
"""STIL (IEEE 1450-1999) of a scan pattern file for the tester."""

import argparse
import os
import sys

from patsim import CLOCKS, ONE_CLOCK, RESETS, SCAN_ENABLE, TEST_MODE, PatternError, read_patterns

TIMING = "tester_40ns"
INPUT_WFC = {"0": "D", "1": "U"}
CLOCK_WFC = {"0": "D", "1": "P"}
OUTPUT_WFC = {"0": "L", "1": "H", "X": "X"}


def quote(name):
    return '"' + name + '"'


def group(names):
    return "'" + " + ".join(quote(name) for name in names) + "'"


def input_string(patterns, pi):
    return "".join((CLOCK_WFC if name in CLOCKS else INPUT_WFC)[value]
                   for name, value in zip(patterns.inputs, pi))


def data_input_string(patterns, pi):
    return "".join(INPUT_WFC[value] for name, value in zip(patterns.inputs, pi) if name not in CLOCKS)


def output_string(po):
    return "".join(OUTPUT_WFC[value] for value in po)


# Scan data goes in shift order: the first character is applied, or strobed, in the first shift
# cycle. Short chains are padded at the start of a load and left uncompared at the end of an unload.
# Every call passes data for every scan pin, with an all-X first unload and an all-D last load, so
# that no Shift depends on how a reader fills missing data.
def scan_in_data(chain, longest, load):
    return "D" * (longest - chain.length) + "".join(INPUT_WFC[bit] for bit in reversed(load))


def scan_out_data(chain, longest, unload):
    return "".join(OUTPUT_WFC[bit] for bit in reversed(unload)) + "X" * (longest - chain.length)


def load_unload_call(patterns, load, unload):
    longest = patterns.longest()
    lines = ['Call "load_unload" {']
    for chain in patterns.chain_order():
        if unload is not None:
            data = scan_out_data(chain, longest, unload[chain.number])
        else:
            data = "X" * longest
        lines.append(f"    {quote(chain.scan_out)} = {data};")
    for chain in patterns.chain_order():
        if load is not None:
            data = scan_in_data(chain, longest, load[chain.number])
        else:
            data = "D" * longest
        lines.append(f"    {quote(chain.scan_in)} = {data};")
    lines.append("}")
    return lines


def write_stil(patterns, source):
    inputs = patterns.inputs
    outputs = patterns.outputs
    chains = patterns.chain_order()
    data_inputs = [name for name in inputs if name not in CLOCKS]
    clocks = [name for name in inputs if name in CLOCKS]
    scan_ins = [chain.scan_in for chain in chains]
    scan_outs = [chain.scan_out for chain in chains]
    out = []
    add = out.append

    add(f"// Written by atpg/stil.py from {source}, {len(patterns.patterns)} patterns")
    add("// Scan data is in shift order: the first character belongs to the first shift cycle.")
    add("STIL 1.0;")
    add("")
    add("Header {")
    add('    Title "pdc stuck-at scan patterns";')
    add(f'    Source "{source}";')
    add("}")
    add("")

    add("Signals {")
    for name in inputs:
        add(f"    {quote(name)} In" + (" { ScanIn; }" if name in scan_ins else ";"))
    for name in outputs:
        add(f"    {quote(name)} Out" + (" { ScanOut; }" if name in scan_outs else ";"))
    add("}")
    add("")

    add("SignalGroups {")
    add(f'    "inputs" = {group(inputs)};')
    add(f'    "outputs" = {group(outputs)};')
    add(f'    "data_inputs" = {group(data_inputs)};')
    add(f'    "clocks" = {group(clocks)};')
    add(f'    "scan_ins" = {group(scan_ins)};')
    add(f'    "scan_outs" = {group(scan_outs)};')
    add(f'    "resets" = {group(RESETS)};')
    add("}")
    add("")

    add("ScanStructures {")
    for chain in chains:
        add(f'    ScanChain "chain{chain.number}" {{')
        add(f"        ScanLength {chain.length};")
        add(f"        ScanIn {quote(chain.scan_in)};")
        add(f"        ScanOut {quote(chain.scan_out)};")
        add("        ScanInversion 0;")
        for position, (instance, edge) in enumerate(chain.cells):
            if edge:
                add(f"        // position {position}, {instance}, is clocked on the falling edge")
        add("        ScanCells")
        for instance, edge in chain.cells:
            add(f"            {quote(instance)}")
        add("        ;")
        add("    }")
    add("}")
    add("")

    # A pulsed clock falls at the end of the period. That edge is written as the D at 0 ns of the
    # next vector, which every vector of these procedures starts with.
    add("Timing {")
    add(f'    WaveformTable "{TIMING}" {{')
    add("        Period '40ns';")
    add("        Waveforms {")
    add("            \"data_inputs\" { DU { '5ns' D/U; } }")
    add("            \"clocks\" { D { '0ns' D; } P { '0ns' D; '20ns' U; } }")
    add("            \"outputs\" { LHX { '0ns' X; '15ns' L/H/X; } }")
    add("        }")
    add("    }")
    add("}")
    add("")

    add('PatternBurst "pdc_burst" {')
    add('    PatList { "pdc_patterns"; }')
    add("}")
    add("")
    add("PatternExec {")
    add('    PatternBurst "pdc_burst";')
    add("}")
    add("")

    width_in = len(inputs)
    width_out = len(outputs)
    add("Procedures {")
    add('    "load_unload" {')
    add(f'        W "{TIMING}";')
    add(f'        C {{ {quote(SCAN_ENABLE)} = U; {quote(TEST_MODE)} = U; "resets" = {"U" * len(RESETS)}; '
        f'"outputs" = \\r{width_out} X; }}')
    add("        Shift {")
    add(f'            V {{ "clocks" = {"P" * len(clocks)}; "scan_ins" = {"#" * len(scan_ins)}; '
        f'"scan_outs" = {"#" * len(scan_outs)}; }}')
    add("        }")
    add("    }")
    add('    "capture" {')
    add(f'        W "{TIMING}";')
    add(f'        V {{ "inputs" = \\r{width_in} #; "outputs" = \\r{width_out} #; }}')
    add("    }")
    add('    "capture_reset" {')
    add(f'        W "{TIMING}";')
    add(f'        V {{ "inputs" = \\r{width_in} #; "outputs" = \\r{width_out} #; }}')
    add(f'        V {{ "resets" = {"U" * len(RESETS)}; "outputs" = \\r{width_out} X; }}')
    add("    }")
    # One clock pulses and the other two stay low through the cycle
    for procedure, pulsed in ONE_CLOCK.items():
        levels = " ".join(f"{quote(name)} = {'P' if name == pulsed else 'D'};" for name in clocks)
        add(f'    "{procedure}" {{')
        add(f'        W "{TIMING}";')
        add(f'        V {{ "data_inputs" = \\r{len(data_inputs)} #; {levels} "outputs" = \\r{width_out} #; }}')
        add("    }")
    add("}")
    add("")

    setup = "".join("U" if name in RESETS or name == TEST_MODE else "D" for name in inputs)
    add("MacroDefs {")
    add('    "test_setup" {')
    add(f'        W "{TIMING}";')
    add(f'        V {{ "inputs" = {setup}; "outputs" = \\r{width_out} X; }}')
    add("    }")
    add("}")
    add("")

    add('Pattern "pdc_patterns" {')
    add(f'    W "{TIMING}";')
    add('    "setup": Macro "test_setup";')
    previous = None
    for pattern in patterns.patterns:
        call = load_unload_call(patterns, pattern.load, previous.unload if previous else None)
        add(f'    "pattern {pattern.index}": ' + call[0])
        for line in call[1:]:
            add("    " + line)
        if pattern.kind in ONE_CLOCK:
            add(f'    Call "{pattern.kind}" {{')
            add(f'        "data_inputs" = {data_input_string(patterns, pattern.pi)};')
        else:
            add(f'    Call "{"capture_reset" if pattern.kind == "reset" else "capture"}" {{')
            add(f'        "inputs" = {input_string(patterns, pattern.pi)};')
        add(f'        "outputs" = {output_string(pattern.po)};')
        add("    }")
        previous = pattern
    call = load_unload_call(patterns, None, previous.unload)
    add('    "unload": ' + call[0])
    for line in call[1:]:
        add("    " + line)
    add("}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a scan pattern file as STIL.")
    parser.add_argument("patterns")
    parser.add_argument("output")
    options = parser.parse_args()
    try:
        patterns = read_patterns(options.patterns)
    except PatternError as error:
        print(f"STIL FAIL: {error}")
        return 1
    text = write_stil(patterns, os.path.basename(options.patterns))
    with open(options.output, "w") as file:
        file.write(text)
    print(f"STIL written: {options.output}, {len(patterns.patterns)} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
