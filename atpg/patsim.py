#!/usr/bin/env python3
"""Simulation of a scan pattern file on the pdc netlist, in parallel or through the chains."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

CLOCKS = ("clk", "hclk", "tck")
RESETS = ("rst_n", "hresetn", "trst_n")
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
KINDS = {"chain": 0, "capture": 1, "reset": 2, "capture_clk": 3, "capture_hclk": 4, "capture_tck": 5}
# A one-clock capture pulses its own clock alone
ONE_CLOCK = {"capture_clk": "clk", "capture_hclk": "hclk", "capture_tck": "tck"}

KIT_MODELS = (
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
)


class PatternError(Exception):
    pass


class Chain:
    def __init__(self, number, scan_in, scan_out, length):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.cells = [None] * length


class Pattern:
    def __init__(self, index, kind, line):
        self.index = index
        self.kind = kind
        self.line = line
        self.pi = None
        self.po = None
        self.load = {}
        self.unload = {}


class PatternSet:
    def __init__(self):
        self.inputs = None
        self.outputs = None
        self.chains = {}
        self.patterns = []

    def chain_order(self):
        return [self.chains[number] for number in sorted(self.chains)]

    def longest(self):
        return max(chain.length for chain in self.chains.values())

    def flat(self, strings):
        return "".join(strings[chain.number] for chain in self.chain_order())

    def flop_names(self):
        names = []
        for chain in self.chain_order():
            for position, (instance, edge) in enumerate(chain.cells):
                names.append((chain.number, position, instance))
        return names


# Pattern file

def read_patterns(path):
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise PatternError(f"{path} can't be read ({error.strerror})")

    patterns = PatternSet()
    pattern = None

    def fail(number, message):
        raise PatternError(f"{path}:{number}: {message}")

    def check_string(number, text, allowed, length, what):
        if len(text) != length:
            fail(number, f"{what} has {len(text)} characters, {length} expected")
        if not set(text) <= set(allowed):
            fail(number, f"{what} holds characters other than {allowed}")

    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        key = words[0]

        if key in ("pis", "pos"):
            if pattern is not None or patterns.patterns:
                fail(number, f"{key} after the first pattern")
            names = words[1:]
            if not names:
                fail(number, f"{key} names no port")
            if len(set(names)) != len(names):
                fail(number, f"{key} names a port twice")
            if key == "pis":
                if patterns.inputs is not None:
                    fail(number, "second pis line")
                patterns.inputs = names
            else:
                if patterns.outputs is not None:
                    fail(number, "second pos line")
                patterns.outputs = names

        elif key == "chain":
            if len(words) != 5 or not words[1].isdigit() or not words[4].isdigit():
                fail(number, "unreadable chain line")
            chain_number, length = int(words[1]), int(words[4])
            if chain_number in patterns.chains:
                fail(number, f"chain {chain_number} declared twice")
            if length < 1:
                fail(number, f"chain {chain_number} has no cell")
            if pattern is not None or patterns.patterns:
                fail(number, "chain after the first pattern")
            patterns.chains[chain_number] = Chain(chain_number, words[2], words[3], length)

        elif key == "cell":
            if len(words) != 5 or not words[1].isdigit() or not words[2].isdigit() \
                    or words[4] not in ("0", "1"):
                fail(number, "unreadable cell line")
            chain = patterns.chains.get(int(words[1]))
            if chain is None:
                fail(number, f"cell of undeclared chain {words[1]}")
            position = int(words[2])
            if position >= chain.length:
                fail(number, f"position {position} beyond chain {chain.number} of {chain.length}")
            if chain.cells[position] is not None:
                fail(number, f"chain {chain.number} position {position} given twice")
            chain.cells[position] = (words[3], int(words[4]))

        elif key == "pattern":
            if pattern is not None:
                fail(number, "pattern before the end of the previous one")
            if len(words) != 3 or not words[1].isdigit():
                fail(number, "unreadable pattern line")
            if words[2] not in KINDS:
                fail(number, f"unknown pattern type {words[2]}")
            if patterns.inputs is None or patterns.outputs is None or not patterns.chains:
                fail(number, "pattern before pis, pos and the chains")
            pattern = Pattern(int(words[1]), words[2], number)

        elif key in ("pi", "po"):
            if pattern is None:
                fail(number, f"{key} outside a pattern")
            if len(words) != 2:
                fail(number, f"unreadable {key} line")
            if key == "pi":
                if pattern.pi is not None:
                    fail(number, "second pi line")
                check_string(number, words[1], "01", len(patterns.inputs), "pi")
                pattern.pi = words[1]
            else:
                if pattern.po is not None:
                    fail(number, "second po line")
                text = words[1].upper()
                check_string(number, text, "01X", len(patterns.outputs), "po")
                pattern.po = text

        elif key in ("load", "unload"):
            if pattern is None:
                fail(number, f"{key} outside a pattern")
            if len(words) != 3 or not words[1].isdigit():
                fail(number, f"unreadable {key} line")
            chain = patterns.chains.get(int(words[1]))
            if chain is None:
                fail(number, f"{key} of undeclared chain {words[1]}")
            table = pattern.load if key == "load" else pattern.unload
            if chain.number in table:
                fail(number, f"second {key} of chain {chain.number}")
            text = words[2] if key == "load" else words[2].upper()
            check_string(number, text, "01" if key == "load" else "01X", chain.length,
                         f"{key} {chain.number}")
            table[chain.number] = text

        elif key == "end":
            if pattern is None or len(words) != 1:
                fail(number, "unreadable end line")
            if pattern.pi is None or pattern.po is None:
                fail(number, f"pattern {pattern.index} lacks its pi or po line")
            for chain in patterns.chains:
                if chain not in pattern.load or chain not in pattern.unload:
                    fail(number, f"pattern {pattern.index} lacks the load or unload of chain {chain}")
            patterns.patterns.append(pattern)
            pattern = None

        else:
            fail(number, f"unreadable line: {line[:60]}")

    if pattern is not None:
        raise PatternError(f"{path}: pattern {pattern.index} has no end")
    if not patterns.patterns:
        raise PatternError(f"{path}: no pattern")
    for chain in patterns.chain_order():
        if None in chain.cells:
            raise PatternError(f"{path}: chain {chain.number} position "
                               f"{chain.cells.index(None)} has no cell")
    seen = set()
    for pattern in patterns.patterns:
        if pattern.index in seen:
            raise PatternError(f"{path}:{pattern.line}: pattern {pattern.index} given twice")
        seen.add(pattern.index)
    check_kinds(path, patterns)
    return patterns


def check_kinds(path, patterns):
    for name in CLOCKS + RESETS + (SCAN_ENABLE, TEST_MODE):
        if name not in patterns.inputs:
            raise PatternError(f"{path}: pis lacks {name}")
    for chain in patterns.chain_order():
        if chain.scan_in not in patterns.inputs or chain.scan_out not in patterns.outputs:
            raise PatternError(f"{path}: ports of chain {chain.number} are not in pis and pos")
    where = {name: number for number, name in enumerate(patterns.inputs)}
    for pattern in patterns.patterns:
        value = {name: pattern.pi[where[name]] for name in CLOCKS + RESETS + (SCAN_ENABLE, TEST_MODE)}
        problem = None
        if value[TEST_MODE] != "1":
            problem = "test_mode is not 1"
        elif pattern.kind == "chain" and value[SCAN_ENABLE] != "1":
            problem = "a chain pattern needs scan_en 1"
        elif pattern.kind == "capture" and value[SCAN_ENABLE] != "0":
            problem = "a capture pattern needs scan_en 0"
        elif pattern.kind in ONE_CLOCK and (value[SCAN_ENABLE] != "0" or "0" in (value[name] for name in RESETS)
                                            or [name for name in CLOCKS if value[name] == "1"] != [ONE_CLOCK[pattern.kind]]):
            problem = f"a {pattern.kind} pattern needs scan_en 0, every reset 1 and {ONE_CLOCK[pattern.kind]} alone pulsed"
        elif pattern.kind == "reset" and ("1" in (value[name] for name in CLOCKS)
                                          or "0" not in (value[name] for name in RESETS)):
            problem = "a reset pattern needs every clock 0 and some reset 0"
        if problem:
            raise PatternError(f"{path}:{pattern.line}: pattern {pattern.index}: {problem}")


# Netlist

def read_netlist(path, top):
    """Port bits of the top module and the cell type of every instance, by plain name."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise PatternError(f"{path} can't be read ({error.strerror})")
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise PatternError(f"{path} has no module {top}")
    finish = text.find("endmodule", start.end())
    body = text[start.end():finish if finish >= 0 else len(text)]

    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                             r"([^;]+);", body, re.M):
        direction, msb, lsb = match.group(1), match.group(2), match.group(3)
        for name in match.group(4).split(","):
            name = name.strip()
            if direction == "inout":
                raise PatternError(f"{path}: inout port {name} is not handled")
            if msb is None:
                ports.append((name, direction, None, None))
            else:
                ports.append((name, direction, int(msb), int(lsb)))

    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = cell
    return ports, instances


def port_bits(ports, direction):
    bits = []
    for name, port_direction, msb, lsb in ports:
        if port_direction != direction:
            continue
        if msb is None:
            bits.append(name)
        else:
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
    return bits


def check_design(patterns, ports, instances, netlist):
    for direction, names, key in (("input", patterns.inputs, "pis"),
                                  ("output", patterns.outputs, "pos")):
        bits = set(port_bits(ports, direction))
        missing = bits - set(names)
        unknown = set(names) - bits
        if unknown:
            raise PatternError(f"{key} names {len(unknown)} bits that are not {direction}s of "
                               f"{netlist}, e.g. {sorted(unknown)[0]}")
        if missing:
            raise PatternError(f"{key} lacks {len(missing)} {direction} bits, e.g. {sorted(missing)[0]}")
    for chain in patterns.chain_order():
        for position, (instance, edge) in enumerate(chain.cells):
            cell = instances.get(instance)
            if cell is None:
                raise PatternError(f"chain {chain.number} position {position}: {instance} is not "
                                   f"an instance of {netlist}")
            if not cell.startswith("sg13g2_sdf"):
                raise PatternError(f"chain {chain.number} position {position}: {instance} is a "
                                   f"{cell}, not a scan flop")


# Bench

def reference(name):
    """A Verilog name for a plain name, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def bit_reference(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match:
        return f"{reference(match.group(1))}[{match.group(2)}]"
    return reference(bit)


def write_design(path, patterns, ports, top, data_dir, count, serial):
    inputs = patterns.inputs
    chains = patterns.chain_order()
    lines = []
    add = lines.append

    add("// Sizes and data")
    add(f"localparam NPI = {len(inputs)};")
    add(f"localparam NPO = {len(patterns.outputs)};")
    add(f"localparam NFLOP = {sum(chain.length for chain in chains)};")
    add(f"localparam NPAT = {count};")
    add(f"localparam CHAINS = {len(chains)};")
    add(f"localparam LMAX = {patterns.longest()};")
    add(f"localparam SERIAL = {1 if serial else 0};")
    for name in ("pi", "po", "load", "unload", "kind"):
        add(f'localparam {name.upper()}_FILE = "{os.path.join(data_dir, name + ".mem")}";')
    add("")

    add("function integer chain_length(input integer chain);")
    add("    case (chain)")
    for number, chain in enumerate(chains):
        add(f"        {number}: chain_length = {chain.length};")
    add("        default: chain_length = 0;")
    add("    endcase")
    add("endfunction")
    add("")
    add("function integer chain_offset(input integer chain);")
    add("    case (chain)")
    offset = 0
    for number, chain in enumerate(chains):
        add(f"        {number}: chain_offset = {offset};")
        offset += chain.length
    add("        default: chain_offset = 0;")
    add("    endcase")
    add("endfunction")
    add("")

    add("// Ports")
    connections = []
    for name, direction, msb, lsb in ports:
        kind = "reg" if direction == "input" else "wire"
        width = "" if msb is None else f" [{msb}:{lsb}]"
        add(f"{kind}{width} {reference(name)};")
        connections.append(f"    .{reference(name)}({reference(name)})")
    add("")
    add(f"{reference(top)} dut (")
    add(",\n".join(connections))
    add(");")
    add("")

    add("task setup_inputs;")
    add("    begin")
    for bit in inputs:
        level = "1" if bit in RESETS or bit == TEST_MODE else "0"
        add(f"        {bit_reference(bit)} = 1'b{level};")
    add("    end")
    add("endtask")
    add("")

    add("task apply_inputs(input [NPI-1:0] value);")
    add("    begin")
    for number, bit in enumerate(inputs):
        if bit not in CLOCKS:
            add(f"        {bit_reference(bit)} = value[{number}];")
    add("    end")
    add("endtask")
    add("")

    add("task pulse_clocks(input [NPI-1:0] value);")
    add("    begin")
    for name in CLOCKS:
        add(f"        {bit_reference(name)} = value[{inputs.index(name)}];")
    add("    end")
    add("endtask")
    add("")

    add("task set_clocks(input level);")
    add("    begin")
    for name in CLOCKS:
        add(f"        {bit_reference(name)} = level;")
    add("    end")
    add("endtask")
    add("")

    add("task shift_inputs(input [CHAINS-1:0] bits);")
    add("    begin")
    add(f"        {bit_reference(SCAN_ENABLE)} = 1'b1;")
    add(f"        {bit_reference(TEST_MODE)} = 1'b1;")
    for name in RESETS:
        add(f"        {bit_reference(name)} = 1'b1;")
    for number, chain in enumerate(chains):
        add(f"        {bit_reference(chain.scan_in)} = bits[{number}];")
    add("    end")
    add("endtask")
    add("")

    add("task release_resets;")
    add("    begin")
    for name in RESETS:
        add(f"        {bit_reference(name)} = 1'b1;")
    add("    end")
    add("endtask")
    add("")

    add("wire [NPO-1:0] po_seen;")
    for number, bit in enumerate(patterns.outputs):
        add(f"assign po_seen[{number}] = {bit_reference(bit)};")
    add("")
    add("wire [CHAINS-1:0] scan_seen;")
    for number, chain in enumerate(chains):
        add(f"assign scan_seen[{number}] = {bit_reference(chain.scan_out)};")

    with open(path, "w") as file:
        file.write("// Written by atpg/patsim.py\n" + "\n".join(lines) + "\n")


def write_cells(path, patterns, serial):
    lines = []
    add = lines.append
    flops = [instance for chain in patterns.chain_order() for instance, edge in chain.cells]

    add("wire [NFLOP-1:0] state_seen;")
    if not serial:
        for number, instance in enumerate(flops):
            add(f"assign state_seen[{number}] = dut.{reference(instance)}.Q;")
    add("")
    add("task force_load;")
    add("    begin")
    if not serial:
        for number, instance in enumerate(flops):
            add(f"        force dut.{reference(instance)}.SCD = load_now[{number}];")
    add("    end")
    add("endtask")
    add("")
    add("task release_load;")
    add("    begin")
    if not serial:
        for instance in flops:
            add(f"        release dut.{reference(instance)}.SCD;")
    add("    end")
    add("endtask")

    with open(path, "w") as file:
        file.write("// Written by atpg/patsim.py\n" + "\n".join(lines) + "\n")


# $readmemb puts the first character of a line in the most significant bit, so every string is
# written reversed to give bit i the i-th character.
def write_data(data_dir, patterns, chosen):
    tables = {"pi": [], "po": [], "load": [], "unload": [], "kind": []}
    for pattern in chosen:
        tables["pi"].append(pattern.pi[::-1])
        tables["po"].append(pattern.po.lower()[::-1])
        tables["load"].append(patterns.flat(pattern.load)[::-1])
        tables["unload"].append(patterns.flat(pattern.unload).lower()[::-1])
        tables["kind"].append(format(KINDS[pattern.kind], "03b"))
    for name, rows in tables.items():
        with open(os.path.join(data_dir, name + ".mem"), "w") as file:
            file.write("\n".join(rows) + "\n")


BENCH = r"""// Pattern simulation bench, written by atpg/patsim.py
`timescale 1ns/1ps

module patsim_tb;

    `include "design.svh"

    reg [NPI-1:0] pi_data [0:NPAT-1];
    reg [NPO-1:0] po_data [0:NPAT-1];
    reg [NFLOP-1:0] load_data [0:NPAT-1];
    reg [NFLOP-1:0] unload_data [0:NPAT-1];
    reg [2:0] kind_data [0:NPAT-1];

    reg [NPI-1:0] pi_now;
    reg [NPO-1:0] po_now;
    reg [NFLOP-1:0] load_now;
    reg [NFLOP-1:0] unload_now;
    reg [CHAINS-1:0] scan_bits;

    `include "cells.svh"

    integer limit;
    integer compares;
    integer errors;
    integer pattern;
    integer cycle;
    integer chain;
    integer flop;
    integer position;

    task count(input expected, input seen, output differs);
        begin
            compares = compares + 1;
            differs = seen !== expected;
            if (differs)
                errors = errors + 1;
        end
    endtask

    // Outputs at 15 ns of a capture vector
    task compare_outputs(input integer which);
        integer bit_index;
        reg differs;
        begin
            for (bit_index = 0; bit_index < NPO; bit_index = bit_index + 1)
                if (po_now[bit_index] !== 1'bx) begin
                    count(po_now[bit_index], po_seen[bit_index], differs);
                    if (differs && errors <= limit)
                        $display("PATSIM PORT %0d %0d %b %b", which, bit_index, po_now[bit_index], po_seen[bit_index]);
                end
        end
    endtask

    // Flop states after the capture, read in place
    task compare_state(input integer which);
        reg differs;
        begin
            unload_now = unload_data[which];
            for (flop = 0; flop < NFLOP; flop = flop + 1)
                if (unload_now[flop] !== 1'bx) begin
                    count(unload_now[flop], state_seen[flop], differs);
                    if (differs && errors <= limit)
                        $display("PATSIM FLOP %0d %0d %b %b", which, flop, unload_now[flop], state_seen[flop]);
                end
        end
    endtask

    // Scan outputs at 15 ns of a shift cycle
    task compare_scan(input integer which);
        reg differs;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                position = chain_length(chain) - 1 - cycle;
                flop = chain_offset(chain) + position;
                if (position >= 0 && unload_now[flop] !== 1'bx) begin
                    count(unload_now[flop], scan_seen[chain], differs);
                    if (differs && errors <= limit)
                        $display("PATSIM SCAN %0d %0d %0d %b %b", which, flop, cycle, unload_now[flop], scan_seen[chain]);
                end
            end
        end
    endtask

    // Capture vector, with the release vector of a reset pattern
    task capture(input integer which);
        begin
            pi_now = pi_data[which];
            po_now = po_data[which];
            #5;
            release_load;
            apply_inputs(pi_now);
            #10;
            compare_outputs(which);
            #5;
            pulse_clocks(pi_now);
            #20;
            set_clocks(1'b0);
            if (kind_data[which] == 2) begin
                #5;
                release_resets;
                #35;
            end
        end
    endtask

    task check_data;
        begin
            if (^pi_data[NPAT-1] === 1'bx || ^load_data[NPAT-1] === 1'bx || ^kind_data[NPAT-1] === 1'bx
                    || po_data[NPAT-1] === {NPO{1'bz}} || unload_data[NPAT-1] === {NFLOP{1'bz}}) begin
                $display("PATSIM BADDATA");
                $finish;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("patsim_limit=%d", limit))
            limit = 50;
        compares = 0;
        errors = 0;
        po_data[NPAT-1] = {NPO{1'bz}};
        unload_data[NPAT-1] = {NFLOP{1'bz}};
        $readmemb(PI_FILE, pi_data);
        $readmemb(PO_FILE, po_data);
        $readmemb(LOAD_FILE, load_data);
        $readmemb(UNLOAD_FILE, unload_data);
        $readmemb(KIND_FILE, kind_data);
        check_data;

        // Test setup, one vector
        setup_inputs;
        #40;

        if (SERIAL) begin
            // The shift of pattern k unloads pattern k-1, and one more shift unloads the last.
            for (pattern = 0; pattern <= NPAT; pattern = pattern + 1) begin
                load_now = pattern < NPAT ? load_data[pattern] : {NFLOP{1'b0}};
                if (pattern > 0)
                    unload_now = unload_data[pattern - 1];
                for (cycle = 0; cycle < LMAX; cycle = cycle + 1) begin
                    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                        position = LMAX - 1 - cycle;
                        scan_bits[chain] = position < chain_length(chain)
                            ? load_now[chain_offset(chain) + position] : 1'b0;
                    end
                    #5;
                    shift_inputs(scan_bits);
                    #10;
                    if (pattern > 0)
                        compare_scan(pattern - 1);
                    #5;
                    set_clocks(1'b1);
                    #20;
                    set_clocks(1'b0);
                end
                if (pattern < NPAT)
                    capture(pattern);
            end
        end else begin
            // One shift cycle with every SCD forced loads the chains, and the states are read
            // 2 ns into the next vector, after the falling edge of the capture pulse.
            for (pattern = 0; pattern < NPAT; pattern = pattern + 1) begin
                if (pattern > 0) begin
                    #2;
                    compare_state(pattern - 1);
                    #3;
                end else begin
                    #5;
                end
                load_now = load_data[pattern];
                shift_inputs({CHAINS{1'b0}});
                force_load;
                #15;
                set_clocks(1'b1);
                #20;
                set_clocks(1'b0);
                capture(pattern);
            end
            #2;
            compare_state(NPAT - 1);
        end

        $display("PATSIM END %0d %0d %0d", NPAT, compares, errors);
        $finish;
    end

endmodule
"""


# Run

def parse_selection(text, patterns):
    by_index = {pattern.index: pattern for pattern in patterns.patterns}
    chosen = []
    for part in text.split(","):
        part = part.strip()
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part)
        if not match:
            raise PatternError(f"unreadable selection: {part}")
        first = int(match.group(1))
        last = int(match.group(2)) if match.group(2) else first
        for index in range(first, last + 1):
            if index not in by_index:
                raise PatternError(f"pattern {index} is not in the file")
            chosen.append(by_index[index])
    if not chosen:
        raise PatternError("the selection is empty")
    return chosen


def plural(count, word):
    return word if count == 1 else word + "es"


def expected_compares(patterns, chosen):
    total = 0
    for pattern in chosen:
        total += len(pattern.po) - pattern.po.count("X")
        total += sum(len(text) - text.count("X") for text in pattern.unload.values())
    return total


def main():
    parser = argparse.ArgumentParser(
        description="Simulate a scan pattern file on the pdc netlist.",
        usage="%(prog)s {parallel,serial} PATTERNS NETLIST OUT_DIR [options] -- SIMULATOR ARGUMENTS...")
    parser.add_argument("mode", choices=("parallel", "serial"))
    parser.add_argument("patterns")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--select", help="pattern indices, e.g. 0,4,10-12 (default every pattern)")
    parser.add_argument("--limit", type=int, default=50, help="mismatches printed (default 50)")
    parser.add_argument("--module", default="pdc", help="top module of the netlist (default pdc)")
    parser.add_argument("--timeout", type=float, default=0,
                        help="seconds the simulator may take, 0 for no limit")

    arguments = sys.argv[1:]
    if "--" not in arguments or arguments.index("--") == len(arguments) - 1:
        parser.print_usage()
        print("PATTERNS FAIL: no simulator command after --")
        return 2
    split = arguments.index("--")
    options = parser.parse_args(arguments[:split])
    simulator = arguments[split + 1:]
    serial = options.mode == "serial"

    def verdict_fail(message):
        print(f"PATTERNS FAIL: {message}")
        return 1

    started = time.time()
    try:
        patterns = read_patterns(options.patterns)
        ports, instances = read_netlist(options.netlist, options.module)
        check_design(patterns, ports, instances, options.netlist)
        chosen = parse_selection(options.select, patterns) if options.select else patterns.patterns
    except PatternError as error:
        return verdict_fail(str(error))

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        return verdict_fail("PDK_ROOT is not set")
    models = [os.path.join(kit, "ihp-sg13g2/libs.ref", model) for model in KIT_MODELS]
    for path in models:
        if not os.path.isfile(path):
            return verdict_fail(f"{path} is missing")

    out_dir = os.path.abspath(options.out_dir)
    os.makedirs(out_dir, exist_ok=True)
    write_design(os.path.join(out_dir, "design.svh"), patterns, ports, options.module, out_dir,
                 len(chosen), serial)
    write_cells(os.path.join(out_dir, "cells.svh"), patterns, serial)
    write_data(out_dir, patterns, chosen)
    bench = os.path.join(out_dir, "patsim_tb.sv")
    with open(bench, "w") as file:
        file.write(BENCH)
    sources = ["+define+FUNCTIONAL"] + models + [
        os.path.abspath(options.netlist),
        "+incdir+" + out_dir,
        bench,
        f"+patsim_limit={max(options.limit, 0)}",
    ]
    list_file = os.path.join(out_dir, "sources.f")
    with open(list_file, "w") as file:
        file.write("\n".join(sources) + "\n")

    # The simulator runs in a session of its own, so a time-out ends its workers too.
    log_path = os.path.join(out_dir, "patsim.log")
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(simulator + ["-f", list_file], stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=options.timeout or None)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return verdict_fail(f"the simulator ran past {options.timeout:g} s, see {log_path}")
    except OSError as error:
        return verdict_fail(f"the simulator can't be started ({error.strerror})")
    elapsed = time.time() - started

    # Log
    with open(log_path, errors="replace") as file:
        log_lines = file.read().split("\n")
    flops = patterns.flop_names()
    end = None
    printed = 0
    for line in log_lines:
        words = line.split()
        if len(words) < 2 or words[0] != "PATSIM":
            continue
        if words[1] == "BADDATA":
            return verdict_fail(f"the bench could not read its data files in {out_dir}")
        if words[1] == "END" and len(words) == 5:
            end = [int(word) for word in words[2:]]
            continue
        which = chosen[int(words[2])].index
        if words[1] == "PORT":
            print(f"pattern {which}: port {patterns.outputs[int(words[3])]} "
                  f"expected {words[4]}, seen {words[5]}")
        elif words[1] == "FLOP":
            chain, position, instance = flops[int(words[3])]
            print(f"pattern {which}: chain {chain} position {position} {instance} "
                  f"expected {words[4]}, seen {words[5]}")
        elif words[1] == "SCAN":
            chain, position, instance = flops[int(words[3])]
            print(f"pattern {which}: {patterns.chains[chain].scan_out} in unload cycle {words[4]} "
                  f"(position {position}, {instance}) expected {words[5]}, seen {words[6]}")
        printed += 1

    due = expected_compares(patterns, chosen)
    if end is None:
        print("\n".join(log_lines[-20:]))
        return verdict_fail(f"the simulation gave no result (exit {status}), see {log_path}")
    count, compares, errors = end
    if errors > printed:
        print(f"... {errors - printed} more {plural(errors - printed, 'mismatch')}")
    if status != 0:
        return verdict_fail(f"the simulator exited {status}, see {log_path}")
    if count != len(chosen) or compares != due:
        return verdict_fail(f"the bench ran {count} patterns and {compares} compares, where "
                            f"{len(chosen)} and {due} were due")
    if errors:
        return verdict_fail(f"{errors} {plural(errors, 'mismatch')} in {count} patterns, {compares} compares "
                            f"({options.mode}, {elapsed:.0f} s)")
    print(f"PATTERNS PASS: {count} patterns, {compares} compares ({options.mode}, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
