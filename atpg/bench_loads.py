#!/usr/bin/env python3
"""Scan loads of the first all-clock capture patterns of a STIL file, as a $readmemh file for the testbench."""

import argparse
import gzip
import os
import re
import sys

PATTERNS = 32
SHIFT_LIMIT = 1024
CHAINS = 8

# Capture inputs, from bit 0 up, in the order of the testbench's word
INPUT_FIELDS = (
    ("rst_n", 1), ("luma_valid", 1), ("luma_data", 32), ("luma_sof", 1), ("luma_eol", 1),
    ("cand_valid", 1), ("cand_vector", 21), ("cand_pred", 21), ("cand_block", 15), ("vec_ready", 1),
    ("pass_in", 136), ("hresetn", 1), ("hsel", 1), ("haddr", 12), ("htrans", 2), ("hwrite", 1),
    ("hsize", 3), ("hready", 1), ("hwdata", 32), ("trst_n", 1), ("tms", 1), ("tdi", 1),
    ("test_mode", 1), ("scan_en", 1), ("scan_in", 8), ("clk", 1), ("hclk", 1), ("tck", 1),
)
CLOCKS = ("clk", "hclk", "tck")
RESETS = ("rst_n", "hresetn", "trst_n")
# Captures of one clock alone, which the testbench does not take
ONE_CLOCK_PROCEDURES = ("capture_clk", "capture_hclk", "capture_tck")

# The testbench applies this timing itself, so the file must use the same.
WAVEFORMS = (
    "Period '40ns';",
    "\"data_inputs\" { DU { '5ns' D/U; } }",
    "\"clocks\" { D { '0ns' D; } P { '0ns' D; '20ns' U; } }",
    "\"outputs\" { LHX { '0ns' X; '15ns' L/H/X; } }",
)
LOAD_UNLOAD = (
    'C { "scan_en" = U; "test_mode" = U; "resets" = UUU;',
    'V { "clocks" = PPP; "scan_ins" = ########; "scan_outs" = ########; }',
)


class StilError(Exception):
    pass


def input_bits():
    bits = []
    for name, width in INPUT_FIELDS:
        bits.extend([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)])
    return bits


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as file:
                return file.read()
        with open(path) as file:
            return file.read()
    except (OSError, EOFError) as error:
        raise StilError(f"{path} can't be read ({error})")


def block(text, keyword):
    """Body of the top-level block that starts with keyword, up to its matching brace."""
    match = re.search(r"^" + re.escape(keyword) + r"\s*\{", text, re.M)
    if not match:
        raise StilError(f"no {keyword} block")
    depth = 1
    position = match.end()
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise StilError(f"{keyword} block is not closed")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[match.end():position - 1]


def squeeze(text):
    return " ".join(text.split())


# Header sections

def read_groups(text):
    groups = {}
    for line in block(text, "SignalGroups").strip().split("\n"):
        match = re.fullmatch(r'\s*"(\w+)" = \'(.*)\';\s*', line)
        if not match:
            raise StilError(f"unreadable signal group: {line.strip()[:60]}")
        groups[match.group(1)] = [name.strip().strip('"') for name in match.group(2).split("+")]
    for name in ("inputs", "outputs", "clocks", "scan_ins", "scan_outs", "resets"):
        if name not in groups:
            raise StilError(f"no signal group {name}")
    return groups


def read_chains(text):
    chains = {}
    body = block(text, "ScanStructures")
    for match in re.finditer(r'ScanChain "chain(\d+)" \{\s*ScanLength (\d+);\s*ScanIn "([^"]+)";\s*'
                             r'ScanOut "([^"]+)";', body):
        number, length = int(match.group(1)), int(match.group(2))
        if match.group(3) != f"scan_in[{number}]" or match.group(4) != f"scan_out[{number}]":
            raise StilError(f"chain {number} runs from {match.group(3)} to {match.group(4)}")
        if number in chains:
            raise StilError(f"chain {number} declared twice")
        chains[number] = length
    if sorted(chains) != list(range(CHAINS)):
        raise StilError(f"chains {sorted(chains)} where 0 to {CHAINS - 1} were due")
    return chains


def check_procedures(text):
    timing = squeeze(block(text, "Timing"))
    for line in WAVEFORMS:
        if squeeze(line) not in timing:
            raise StilError(f"the waveform table lacks {line}, which the testbench's tester cycle assumes")
    procedures = squeeze(block(text, "Procedures"))
    for line in LOAD_UNLOAD:
        if squeeze(line) not in procedures:
            raise StilError(f"load_unload lacks {line}")


def check_setup(text, inputs):
    match = re.search(r'"test_setup"\s*\{.*?"inputs" = (\w+);', block(text, "MacroDefs"), re.S)
    if not match:
        raise StilError("no test_setup vector")
    if len(match.group(1)) != len(inputs):
        raise StilError("the test_setup vector does not cover every input")
    for name, value in zip(inputs, match.group(1)):
        due = "U" if name in RESETS or name == "test_mode" else "D"
        if value != due:
            raise StilError(f"test_setup drives {name} with {value}, the testbench drives {due}")


# Patterns

def read_calls(text):
    """Every call of the pattern block in order: (label, procedure, {signal: data})."""
    body = block(text, 'Pattern "pdc_patterns"')
    calls = []
    call = None
    for number, raw in enumerate(body.split("\n"), 1):
        line = raw.strip()
        if not line or line == 'W "tester_40ns";' or line == '"setup": Macro "test_setup";':
            continue
        match = re.fullmatch(r'(?:"([\w ]+)": )?Call "(\w+)" \{', line)
        if match:
            if call is not None:
                raise StilError(f"pattern line {number}: call inside a call")
            call = (match.group(1), match.group(2), {})
            continue
        match = re.fullmatch(r'"([\w\[\]]+)" = (\w+);', line)
        if match and call is not None:
            if match.group(1) in call[2]:
                raise StilError(f"pattern line {number}: {match.group(1)} given twice")
            call[2][match.group(1)] = match.group(2)
            continue
        if line == "}" and call is not None:
            calls.append(call)
            call = None
            continue
        raise StilError(f"pattern line {number}: unreadable: {line[:60]}")
    if call is not None:
        raise StilError("the last call is not closed")
    return calls


def select(calls, inputs, chains, count):
    """The first count capture patterns with their loads, capture inputs and unloads."""
    longest = max(chains.values())
    where = {name: index for index, name in enumerate(inputs)}
    chosen = []
    pending = None
    current = None
    for label, procedure, data in calls:
        if procedure == "load_unload":
            for chain, length in chains.items():
                load = data.get(f"scan_in[{chain}]")
                unload = data.get(f"scan_out[{chain}]")
                if load is None or unload is None:
                    raise StilError(f"{label}: no data for chain {chain}")
                if len(load) != longest or len(unload) != longest:
                    raise StilError(f"{label}: chain {chain} data is not {longest} characters")
                if set(load) - set("DU") or set(unload) - set("LHX"):
                    raise StilError(f"{label}: chain {chain} data holds other characters than D, U, L, H, X")
                if load[:longest - length] != "D" * (longest - length) \
                        or unload[length:] != "X" * (longest - length):
                    raise StilError(f"{label}: chain {chain} of {length} flops is not padded to {longest}")
            if pending is not None:
                pending["unload"] = [data[f"scan_out[{chain}]"] for chain in range(CHAINS)]
                chosen.append(pending)
                pending = None
            if len(chosen) == count:
                return chosen, longest
            if label is None or not label.startswith("pattern "):
                continue
            loads = [data[f"scan_in[{chain}]"] for chain in range(CHAINS)]
            current = {"label": label, "load": loads}
        elif procedure in ("capture", "capture_reset"):
            if current is None:
                raise StilError("a capture before the first load")
            values = data.get("inputs")
            if values is None or len(values) != len(inputs):
                raise StilError(f"{current['label']}: capture inputs missing or not {len(inputs)} characters")
            if procedure == "capture_reset" or values[where["scan_en"]] != "D":
                continue
            for name in CLOCKS:
                if values[where[name]] != "P":
                    raise StilError(f"{current['label']}: {name} is not pulsed in the capture")
            for name in RESETS + ("test_mode",):
                if values[where[name]] != "U":
                    raise StilError(f"{current['label']}: {name} is not high in the capture")
            if set(values) - set("DUP"):
                raise StilError(f"{current['label']}: capture inputs hold other characters than D, U, P")
            current["inputs"] = values
            pending = current
        elif procedure in ONE_CLOCK_PROCEDURES:
            continue
        else:
            raise StilError(f"unknown procedure {procedure}")
    raise StilError(f"{len(chosen)} capture patterns with an unload, {count} were due")


# Output

def input_word(values, inputs):
    where = {name: index for index, name in enumerate(inputs)}
    word = 0
    for bit, name in enumerate(input_bits()):
        if values[where[name]] in "UP":
            word |= 1 << bit
    return word


def shift_word(pattern, cycle):
    load = expected = compare = 0
    for chain in range(CHAINS):
        if pattern["load"][chain][cycle] == "U":
            load |= 1 << chain
        value = pattern["unload"][chain][cycle]
        if value == "H":
            expected |= 1 << chain
        if value != "X":
            compare |= 1 << chain
    return (compare << 16) | (expected << 8) | load


def write_loads(path, source, chosen, longest, inputs, chains):
    first = int(chosen[0]["label"].split()[1])
    last = int(chosen[-1]["label"].split()[1])
    width = (len(input_bits()) + 3) // 4
    lengths = "".join(f"{chains[chain]:04x}" for chain in reversed(range(CHAINS)))
    lines = [
        f"// Written by atpg/bench_loads.py from {source}, capture patterns {first} to {last}: "
        f"$readmemh words of {len(input_bits())} bits, a header {{length of chain k[48+16k+:16], "
        f"patterns[47:32], shift cycles[31:16], first pattern[15:0]}}, then for each pattern its capture "
        f"inputs and one word a shift cycle {{compare[23:16], unload[15:8], load[7:0]}} with bit k for chain k",
        f"{lengths}{len(chosen):04x}{longest:04x}{first:04x}",
    ]
    for pattern in chosen:
        lines.append(f"// {pattern['label']}")
        lines.append(f"{input_word(pattern['inputs'], inputs):0{width}x}")
        lines.extend(f"{shift_word(pattern, cycle):06x}" for cycle in range(longest))
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return first, last


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's scan loads from a STIL file.")
    parser.add_argument("stil", help="STIL file, gzipped or plain")
    parser.add_argument("output")
    parser.add_argument("--patterns", type=int, default=PATTERNS,
                        help=f"capture patterns to take (default {PATTERNS})")
    options = parser.parse_args()

    try:
        text = read_text(options.stil)
        groups = read_groups(text)
        inputs = groups["inputs"]
        if sorted(inputs) != sorted(input_bits()):
            missing = sorted(set(input_bits()) - set(inputs))
            extra = sorted(set(inputs) - set(input_bits()))
            raise StilError(f"the inputs are not the ports of pdc (missing {missing[:3]}, extra {extra[:3]})")
        chains = read_chains(text)
        if max(chains.values()) > SHIFT_LIMIT:
            raise StilError(f"a chain of {max(chains.values())} flops is longer than the testbench holds")
        check_procedures(text)
        check_setup(text, inputs)
        chosen, longest = select(read_calls(text), inputs, chains, options.patterns)
    except StilError as error:
        print(f"BENCH LOADS FAIL: {options.stil}: {error}")
        return 1

    source = os.path.basename(options.stil)
    try:
        first, last = write_loads(options.output, source, chosen, longest, inputs, chains)
    except OSError as error:
        print(f"BENCH LOADS FAIL: {options.output} can't be written ({error.strerror})")
        return 1
    print(f"bench loads written: {options.output}, patterns {first} to {last}, {longest} shift cycles each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
