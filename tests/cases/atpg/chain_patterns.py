#!/usr/bin/env python3
"""Random chain-test patterns for a pdc netlist, with their expected values."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "atpg"))
from patsim import CLOCKS, RESETS, SCAN_ENABLE, TEST_MODE, port_bits, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write chain-test patterns for a pdc netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chain_list", help="lines of CHAIN POSITION INSTANCE CLOCK")
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", nargs=3, type=int, metavar=("PATTERN", "CHAIN", "POSITION"),
                        help="make one expected unload bit wrong")
    options = parser.parse_args()

    ports, instances = read_netlist(options.netlist, "pdc")
    inputs = port_bits(ports, "input")
    outputs = port_bits(ports, "output")

    chains = {}
    with open(options.chain_list) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # The router writes brackets escaped (total\[4\])
            chain, position, instance = int(words[0]), int(words[1]), re.sub(r"\\(.)", r"\1", words[2])
            cells = chains.setdefault(chain, [])
            if position != len(cells):
                sys.exit(f"chain {chain}: position {position} out of order")
            # Yosys names a flop of the falling edge $_DFF_N...
            cells.append((instance, 1 if "$_DFF_N" in instance else 0))

    random.seed(options.seed)
    out = []
    out.append(f"# {options.count} chain-test patterns, seed {options.seed}, written by "
               f"tests/cases/atpg/chain_patterns.py")
    if options.flip:
        out.append("# pattern {} has a wrong expected bit at chain {} position {}".format(*options.flip))
    out.append("pis " + " ".join(inputs))
    out.append("pos " + " ".join(outputs))
    for chain in sorted(chains):
        out.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {len(chains[chain])}")
    for chain in sorted(chains):
        for position, (instance, edge) in enumerate(chains[chain]):
            out.append(f"cell {chain} {position} {instance} {edge}")

    fixed = {name: "1" for name in CLOCKS + RESETS + (SCAN_ENABLE, TEST_MODE)}
    for index in range(options.count):
        pi = {name: fixed.get(name, random.choice("01")) for name in inputs}
        load = {chain: "".join(random.choice("01") for cell in cells) for chain, cells in chains.items()}
        po = {name: "X" for name in outputs}
        unload = {}
        for chain, cells in chains.items():
            po[f"scan_out[{chain}]"] = load[chain][-1]
            shifted = pi[f"scan_in[{chain}]"] + load[chain][:-1]
            unload[chain] = "".join("X" if edge else bit for bit, (instance, edge) in zip(shifted, cells))
        if options.flip and options.flip[0] == index:
            chain, position = options.flip[1], options.flip[2]
            text = unload[chain]
            if text[position] == "X":
                sys.exit("the bit to flip is not compared")
            unload[chain] = text[:position] + ("1" if text[position] == "0" else "0") + text[position + 1:]

        out.append(f"pattern {index} chain")
        out.append("pi " + "".join(pi[name] for name in inputs))
        for chain in sorted(chains):
            out.append(f"load {chain} {load[chain]}")
        out.append("po " + "".join(po[name] for name in outputs))
        for chain in sorted(chains):
            out.append(f"unload {chain} {unload[chain]}")
        out.append("end")

    with open(options.output, "w") as file:
        file.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
