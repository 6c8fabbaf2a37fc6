#!/usr/bin/env python3
"""Test model of a routed pdc netlist for stuck-at pattern generation.

Reads the final netlist and the kit's Liberty, and writes the capture model that the fault
simulator (atpg/engine.cpp) reads: every logic cell with its function, the scan flops with the
pins of their next state, the sources (ports, tie cells, macro outputs), the observation points,
the scan chains as stitched, and the stuck-at fault list on every pin of every logic cell,
collapsed by equivalence.

The capture model is the one of the plan, section Scan, Capture procedure:
  * test_mode is 1 throughout; scan_en is 0 in a capture and 1 in a chain-test shift;
  * the three clock ports pulse once together, or one of them alone in a one-clock capture, or
    none in a reset pattern; a clock net carries "pulses" (1) or "no pulse" (0), so a buffer or
    inverter of a clock tree passes it and a clock gate gives CLK and (GATE or SCE), its latch
    holding the enable from before the edge;
  * a scan flop takes RESET_B low ? 0 : pulse ? (SCE ? SCD : D) : Q, so a flop of a held clock
    keeps its load;
  * a flop on the falling edge takes its value after the rising-edge flops have changed, which
    the single-frame model does not follow, so its captured value is unknown (X) after a pulse;
  * a flop whose data or clock-gate enable comes from another clock's flops (edge 3) captures an
    unknown value when every clock pulses, since the three trees differ by more than the
    tester's skew between clocks is bounded; in a capture of its own clock alone its sources in
    other domains hold their loads, and it captures its functional value;
  * macro outputs are unknown (X): test mode disables both enables of every macro, and the test
    loop of each wrapper then drives the read data.

Usage: model.py NETLIST LIBERTY OUT_DIR
"""

import re
import sys
import os
from collections import defaultdict

# Cells that are not logic: no fault is placed on them
NON_LOGIC = re.compile(r"^sg13g2_(decap|fill|antenna)")


# --- Liberty ---------------------------------------------------------------------------------

def read_liberty(path, wanted):
    """Pins, directions, functions and sequential groups of the wanted cells."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        body = text[match.end():group_end(text, match.end())]
        cells[name] = parse_cell(name, body)
    missing = set(wanted) - set(cells)
    if missing:
        sys.exit("model: cells not in %s: %s" % (path, " ".join(sorted(missing))))
    return cells


def group_end(text, start):
    """Index of the brace that closes the group opened just before start."""
    depth = 1
    i = start
    while depth:
        if text[i] == '{':
            depth += 1
        elif text[i] == '}':
            depth -= 1
        i += 1
    return i - 1


def groups(body, kind):
    """Top-level groups of a kind inside a body: (argument, inner text)."""
    out = []
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind, body):
        # only groups at depth 0 of this body
        prefix = body[:match.start()]
        if prefix.count('{') - prefix.count('}') != 0:
            continue
        out.append((match.group(1), body[match.end():group_end(body, match.end())]))
    return out


def attribute(body, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, body)
    return match.group(1).strip() if match else None


def parse_cell(name, body):
    cell = {"name": name, "pins": {}, "ff": None, "icg": False}
    for pin, inner in groups(body, "pin"):
        direction = attribute(inner, "direction")
        cell["pins"][pin] = {"dir": direction, "function": attribute(inner, "function")}
    ffs = groups(body, "ff")
    if ffs:
        _, inner = ffs[0]
        cell["ff"] = {"next_state": attribute(inner, "next_state"), "clocked_on": attribute(inner, "clocked_on"),
                      "clear": attribute(inner, "clear"), "preset": attribute(inner, "preset")}
    if attribute(body, "clock_gating_integrated_cell"):
        cell["icg"] = True
    return cell


# --- Liberty functions to postfix -------------------------------------------------------------

def to_postfix(expression, inputs):
    """Liberty Boolean expression to a postfix list over input indices."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", expression.replace(" ", " "))
    # juxtaposition means AND: insert '*' between operand-ending and operand-starting tokens
    seq = []
    for tok in tokens:
        if seq:
            prev = seq[-1]
            ends = prev == ')' or prev == "'" or re.match(r"[A-Za-z_01]", prev)
            starts = tok == '(' or tok == '!' or re.match(r"[A-Za-z_01]", tok)
            if ends and starts:
                seq.append('*')
        seq.append(tok)
    pos = 0

    def peek():
        return seq[pos] if pos < len(seq) else None

    def take():
        nonlocal pos
        pos += 1
        return seq[pos - 1]

    def parse_or():
        out = parse_xor()
        while peek() in ('+', '|'):
            take()
            out = out + parse_xor() + ['|']
        return out

    def parse_xor():
        out = parse_and()
        while peek() == '^':
            take()
            out = out + parse_and() + ['^']
        return out

    def parse_and():
        out = parse_unary()
        while peek() in ('*', '&'):
            take()
            out = out + parse_unary() + ['&']
        return out

    def parse_unary():
        if peek() == '!':
            take()
            out = parse_unary() + ['!']
        elif peek() == '(':
            take()
            out = parse_or()
            if take() != ')':
                raise ValueError("unbalanced: " + expression)
        else:
            tok = take()
            if tok in ('0', '1'):
                out = [tok]
            elif tok in inputs:
                out = ['i%d' % inputs.index(tok)]
            else:
                raise ValueError("unknown name %s in %s" % (tok, expression))
        while peek() == "'":
            take()
            out = out + ['!']
        return out

    out = parse_or()
    if pos != len(seq):
        raise ValueError("trailing tokens in " + expression)
    return out


def evaluate(postfix, values):
    stack = []
    for tok in postfix:
        if tok == '!':
            stack.append(1 - stack.pop())
        elif tok in ('&', '|', '^'):
            b = stack.pop()
            a = stack.pop()
            stack.append(a & b if tok == '&' else a | b if tok == '|' else a ^ b)
        elif tok in ('0', '1'):
            stack.append(int(tok))
        else:
            stack.append(values[int(tok[1:])])
    return stack[0]


# --- Netlist ----------------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    if re.search(r"\bassign\b", body):
        sys.exit("model: the netlist has assign statements, which this reader does not take")
    instances = []
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
    for match in statement.finditer(body):
        cell, inst, conns = match.groups()
        if cell in ("wire", "input", "output", "module"):
            continue
        pins = {}
        for pin, net in connection.findall(conns + " "):
            net = net.strip()
            if net.startswith('{'):
                parts = [p.strip() for p in re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", net[1:-1] + " ")]
                pins[pin] = [p.strip() for p in parts if p.strip()]
            elif net == "":
                pins[pin] = None
            else:
                pins[pin] = net
        instances.append((cell, inst.strip(), pins))
    return ports, instances


def net_name(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:]
    return net


# --- Model ------------------------------------------------------------------------------------

CLOCK_PORTS = ("clk", "hclk", "tck")
RESET_PORTS = ("rst_n", "hresetn", "trst_n")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, liberty, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    ports, instances = read_netlist(netlist)
    used = sorted({cell for cell, _, _ in instances if cell.startswith("sg13g2_")})
    lib = read_liberty(liberty, used)

    nets = {}
    names = []

    def net_id(name):
        name = net_name(name)
        if name not in nets:
            nets[name] = len(names)
            names.append(name)
        return nets[name]

    for port in sorted(ports):
        net_id(port)

    # cell types
    types = {}          # (cell, output pin) -> (type id, inputs, postfix)
    type_rows = []

    def type_of(key, inputs, postfix):
        if key not in types:
            types[key] = len(type_rows)
            type_rows.append((key, inputs, postfix))
        return types[key]

    BUF = type_of(("_pulse_buffer", "X"), ["A"], ["i0"])
    CLOCK_GATE = type_of(("_clock_gate", "GCLK"), ["CLK", "GATE", "SCE"], ["i0", "i1", "i2", "|", "&"])

    gates = []          # dict: inst, cell, type, out, ins (net ids), pins (names), outpin
    flops = []          # dict: inst, cell, pins -> net id
    sources = []        # (net, kind, name)
    macro_inputs = []   # (net, macro inst, pin)
    fault_cells = []    # (inst, cell, [(pin, dir, net or None)]) of logic cells
    driver = {}

    for cell, inst, pins in instances:
        name = net_name(inst)
        if cell.startswith("RM_IHPSG13"):
            for pin, net in pins.items():
                if net is None:
                    continue
                bits = net if isinstance(net, list) else [net]
                width = len(bits)
                for k, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else "%s[%d]" % (pin, width - 1 - k)
                    if re.match(r"^\d+'b[01]$", bit):
                        continue
                    n = net_id(bit)
                    if pin.startswith("A_DOUT"):
                        sources.append((n, "x", "%s/%s" % (name, pin_bit)))
                        driver[n] = ("macro", name)
                    else:
                        macro_inputs.append((n, name, pin_bit))
            continue
        if not cell.startswith("sg13g2_"):
            sys.exit("model: unknown cell %s" % cell)
        if NON_LOGIC.match(cell):
            continue
        info = lib[cell]
        pinlist = []
        for pin, pininfo in info["pins"].items():
            if pininfo["dir"] not in ("input", "output"):
                continue
            net = pins.get(pin)
            if isinstance(net, list):
                sys.exit("model: bus on a cell pin")
            if net is not None and re.match(r"^\d+'b[01]$", net):
                sys.exit("model: constant on %s/%s" % (name, pin))
            pinlist.append((pin, pininfo["dir"], net_id(net) if net else None))
        fault_cells.append((name, cell, pinlist))
        pinnet = {p: n for p, d, n in pinlist}
        if info["ff"]:
            ff = info["ff"]
            record = {"inst": name, "cell": cell, "pins": pinnet}
            if ff["next_state"].replace(" ", "") not in ("(SCE*SCD)+(!SCE*D)", "D"):
                sys.exit("model: flop %s has next state %s" % (cell, ff["next_state"]))
            if ff["clear"] != "!RESET_B" or ff["preset"] or ff["clocked_on"] != "CLK":
                sys.exit("model: flop %s has clear %s preset %s clock %s" % (cell, ff["clear"], ff["preset"], ff["clocked_on"]))
            record["scan"] = "SCD" in pinnet
            flops.append(record)
            for p, d, n in pinlist:
                if d == "output" and n is not None:
                    if p != "Q":
                        sys.exit("model: flop output %s/%s is connected" % (name, p))
                    driver[n] = ("flop", len(flops) - 1)
            continue
        if info["icg"]:
            outs = [(p, n) for p, d, n in pinlist if d == "output"]
            gates.append({"inst": name, "cell": cell, "type": CLOCK_GATE, "out": outs[0][1], "outpin": outs[0][0],
                          "ins": [pinnet["CLK"], pinnet["GATE"], pinnet["SCE"]], "pins": ["CLK", "GATE", "SCE"]})
            if outs[0][1] is not None:
                driver[outs[0][1]] = ("gate", len(gates) - 1)
            continue
        outs = [(p, n) for p, d, n in pinlist if d == "output"]
        if len(outs) != 1:
            sys.exit("model: cell %s has %d outputs" % (cell, len(outs)))
        outpin, outnet = outs[0]
        inputs = [p for p, d, n in pinlist if d == "input"]
        postfix = to_postfix(info["pins"][outpin]["function"], inputs)
        tid = type_of((cell, outpin), inputs, postfix)
        gates.append({"inst": name, "cell": cell, "type": tid, "out": outnet, "outpin": outpin,
                      "ins": [pinnet[p] for p in inputs], "pins": inputs})
        if outnet is not None:
            if outnet in driver:
                sys.exit("model: net %s has two drivers" % names[outnet])
            driver[outnet] = ("gate", len(gates) - 1)
        if not inputs:
            sources.append((outnet, "const" + str(evaluate(postfix, [])), name))

    # loads of every net
    loads = defaultdict(list)
    for g, gate in enumerate(gates):
        for k, n in enumerate(gate["ins"]):
            if n is not None:
                loads[n].append(("gate", g, k))
    for f, flop in enumerate(flops):
        for p, n in flop["pins"].items():
            if p in ("Q", "Q_N") or n is None:
                continue
            loads[n].append(("flop", f, p))
    for n, inst, pin in macro_inputs:
        loads[n].append(("macro", inst, pin))
    outputs = [p for p, k in sorted(ports.items()) if k == "output"]
    for p in outputs:
        loads[nets[p]].append(("port", p, None))

    # clock network: forward from the clock ports through buffers, inverters and gates' CLK
    clock_nets = set()
    flop_edge = {}
    flop_domain = {}
    gate_domain = {}
    front = [(nets[p], 0, p) for p in CLOCK_PORTS]
    parity = {}
    domain = {}
    problems = []
    while front:
        n, inv, port = front.pop()
        if n in clock_nets:
            if parity[n] != inv or domain[n] != port:
                problems.append("clock net %s reached twice, with another polarity or clock" % names[n])
            continue
        clock_nets.add(n)
        parity[n] = inv
        domain[n] = port
        for kind, a, b in loads[n]:
            if kind == "gate":
                gate = gates[a]
                if gate["type"] == CLOCK_GATE and b == 0:
                    gate_domain[a] = port
                    if gate["out"] is not None:
                        front.append((gate["out"], inv, port))
                    continue
                if gate["cell"].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    front.append((gate["out"], inv, port))
                elif gate["cell"].startswith("sg13g2_inv"):
                    front.append((gate["out"], 1 - inv, port))
                else:
                    problems.append("clock net %s reaches %s/%s" % (names[n], gate["inst"], gate["pins"][b]))
            elif kind == "flop":
                if b != "CLK":
                    problems.append("clock net %s reaches flop pin %s/%s" % (names[n], flops[a]["inst"], b))
                else:
                    flop_edge[a] = inv
                    flop_domain[a] = port
            elif kind == "macro":
                if "CLK" not in b:
                    problems.append("clock net %s reaches macro pin %s/%s" % (names[n], a, b))
            else:
                problems.append("clock net %s reaches port %s" % (names[n], a))
    for f, flop in enumerate(flops):
        if flop["scan"] and f not in flop_edge:
            problems.append("scan flop %s has no clock from a clock port" % flop["inst"])
    if problems:
        sys.exit("model: clock network:\n  " + "\n  ".join(problems[:20]))
    # clock-tree cells pass the pulse: an inverter of a tree is a pulse buffer
    for gate in gates:
        if gate["type"] != CLOCK_GATE and gate["ins"] and gate["ins"][0] in clock_nets:
            gate["type"] = BUF

    # Captures across clocks
    # The three clocks pulse together in a capture, but their trees differ by more than the tester's
    # skew is bounded, so a flop whose data or clock-gate enable comes from another clock's flops
    # captures an unknown value in the model.
    driver_gate = {g["out"]: g for g in gates if g["out"] is not None}
    driver_flop = {f["pins"]["Q"]: k for k, f in enumerate(flops) if f["pins"].get("Q") is not None}
    cone_domains = {}

    def domains_of(net):
        if net in cone_domains:
            return cone_domains[net]
        found = set()
        stack = [net]
        seen = {net}
        while stack:
            n = stack.pop()
            if n in driver_flop and driver_flop[n] in flop_domain:
                found.add(flop_domain[driver_flop[n]])
            elif n in driver_gate:
                for i in driver_gate[n]["ins"]:
                    if i is not None and i not in seen and i not in clock_nets:
                        seen.add(i)
                        stack.append(i)
        cone_domains[net] = found
        return found

    gate_of_clock = {g["out"]: k for k, g in enumerate(gates) if g["type"] == CLOCK_GATE and g["out"] is not None}
    crossing = set()
    for f, flop in enumerate(flops):
        if f not in flop_domain:
            continue
        origins = set()
        if flop["pins"].get("D") is not None:
            origins |= domains_of(flop["pins"]["D"])
        n = flop["pins"]["CLK"]
        while n is not None and n in driver_gate:
            gate = driver_gate[n]
            if gate["type"] == CLOCK_GATE:
                if gate["ins"][1] is not None:
                    origins |= domains_of(gate["ins"][1])
            n = gate["ins"][0]
        if origins - {flop_domain[f]}:
            crossing.add(f)

    # sources: ports
    pi_rows = []
    for p, k in sorted(ports.items()):
        if k != "input":
            continue
        base = p.split('[')[0]
        if base in CLOCK_PORTS:
            role = "clock"
        elif base in RESET_PORTS:
            role = "reset"
        elif base == "test_mode":
            role = "test_mode"
        elif base == "scan_en":
            role = "scan_en"
        elif base == "scan_in":
            role = "scan_in"
        else:
            role = "data"
        pi_rows.append((nets[p], role, p))

    # chains: from each scan_in bit forward through buffers and inverters to the next SCD
    def follow(n, inv, stop_ports):
        """Scan path from net n: (kind, target, parity, cells on the path)."""
        path = []
        while True:
            found = []
            for kind, a, b in loads[n]:
                if kind == "flop" and b == "SCD":
                    found.append(("flop", a, inv))
                elif kind == "port" and a in stop_ports:
                    found.append(("port", a, inv))
                elif kind == "gate" and gates[a]["cell"].startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")) \
                        and gates[a]["out"] is not None and gates[a]["type"] != CLOCK_GATE:
                    found.append(("via", a, inv))
            targets = [x for x in found if x[0] != "via"]
            vias = [x for x in found if x[0] == "via"]
            if len(targets) == 1:
                return targets[0] + (path,)
            if len(targets) > 1:
                return ("fork", targets, inv, path)
            # follow a buffer only where it leads on to a scan input or port
            for _, g, _ in vias:
                result = follow(gates[g]["out"], inv ^ gates[g]["cell"].startswith("sg13g2_inv"), stop_ports)
                if result[0] in ("flop", "port"):
                    return result[:3] + (path + [g] + result[3],)
            return ("none", None, inv, path)

    chains = []
    chain_count = sum(1 for p, k in ports.items() if k == "input" and p.startswith("scan_in["))
    scan_outs = ["scan_out[%d]" % i for i in range(chain_count)]
    for c in range(chain_count):
        order = []
        kind, target, inv, path = follow(nets["scan_in[%d]" % c], 0, scan_outs)
        while kind == "flop":
            order.append((target, inv, path))
            q = flops[target]["pins"].get("Q")
            kind, target, inv, path = follow(q, inv, scan_outs)
            if len(order) > 10000:
                sys.exit("model: chain %d loops" % c)
        if kind != "port" or target != "scan_out[%d]" % c:
            sys.exit("model: chain %d ends at %s %s" % (c, kind, target))
        chains.append({"in": "scan_in[%d]" % c, "out": target, "cells": order, "out_parity": inv, "out_path": path})
    on_chain = {f for chain in chains for f, _, _ in chain["cells"]}
    for f, flop in enumerate(flops):
        if flop["scan"] and f not in on_chain:
            sys.exit("model: scan flop %s is on no chain" % flop["inst"])

    # write the model
    with open(os.path.join(out_dir, "model.txt"), "w") as out:
        out.write("# generated by atpg/model.py from %s; capture model of the plan, section Scan\n" % netlist)
        out.write("nets %d\n" % len(names))
        for t, (key, inputs, postfix) in enumerate(type_rows):
            out.write("type %d %s %d %s\n" % (t, key[0], len(inputs), " ".join(postfix)))
        for g, gate in enumerate(gates):
            out.write("gate %d %d %d %s\n" % (g, gate["type"], -1 if gate["out"] is None else gate["out"],
                                               " ".join(str(-1 if n is None else n) for n in gate["ins"])))
        for f, flop in enumerate(flops):
            p = flop["pins"]
            if flop["scan"]:
                edge = 3 if f in crossing and flop_edge[f] == 0 else flop_edge[f]
            else:
                edge = 2   # a flop outside the chains (a spare): never loaded, never observed
            out.write("ff %d %d %d %d %d %d %d %d\n" % (f, p.get("Q", -1) if p.get("Q") is not None else -1,
                      p.get("D", -1) if p.get("D") is not None else -1,
                      p.get("SCD", -1) if p.get("SCD") is not None else -1,
                      p.get("SCE", -1) if p.get("SCE") is not None else -1,
                      p.get("RESET_B", -1) if p.get("RESET_B") is not None else -1,
                      p.get("CLK", -1) if p.get("CLK") is not None else -1, edge))
        for n, role, name in pi_rows:
            out.write("pi %d %s %s\n" % (n, role, name))
        for n, kind, name in sources:
            out.write("src %d %s\n" % (n, kind))
        for p in outputs:
            out.write("po %d %s\n" % (nets[p], p))
        for n in sorted(clock_nets):
            out.write("clocknet %d\n" % n)
        for n, inst, pin in macro_inputs:
            out.write("macroin %d\n" % n)
        for c, chain in enumerate(chains):
            out.write("chain %d %s %s %d %s\n" % (c, chain["in"], chain["out"], chain["out_parity"],
                      " ".join("%d:%d" % (f, inv) for f, inv, _ in chain["cells"])))
        # faults: every pin of every logic cell, both values
        fault_id = 0
        for g, gate in enumerate(gates):
            pass
        gate_of = {gate["inst"]: g for g, gate in enumerate(gates)}
        flop_of = {flop["inst"]: f for f, flop in enumerate(flops)}
        for inst, cell, pinlist in fault_cells:
            for pin, direction, n in pinlist:
                for value in (0, 1):
                    if inst in flop_of:
                        site = "ffpin %d %s" % (flop_of[inst], pin)
                    else:
                        g = gate_of[inst]
                        gate = gates[g]
                        if direction == "output":
                            site = "gout %d" % g
                        else:
                            site = "gin %d %d" % (g, gate["pins"].index(pin))
                    out.write("fault %d %d %s\n" % (fault_id, value, site))
                    fault_id += 1
    with open(os.path.join(out_dir, "names.txt"), "w") as out:
        out.write("# generated by atpg/model.py: net id and name\n")
        for i, name in enumerate(names):
            out.write("%d %s\n" % (i, name))
    with open(os.path.join(out_dir, "cells.txt"), "w") as out:
        out.write("# generated by atpg/model.py: fault sites in fault-list order, instance cell pin\n")
        for inst, cell, pinlist in fault_cells:
            for pin, direction, n in pinlist:
                out.write("%s %s %s %s\n" % (inst, cell, pin, "-" if n is None else names[n]))
    with open(os.path.join(out_dir, "chains.txt"), "w") as out:
        out.write("# generated by atpg/model.py: chain position flop edge(0 rise, 1 fall) parity-from-scan_in\n")
        for c, chain in enumerate(chains):
            for k, (f, inv, _) in enumerate(chain["cells"]):
                out.write("%d %d %s %d %d\n" % (c, k, flops[f]["inst"], flop_edge[f], inv))
    print("model: %d nets, %d gates, %d flops (%d scan), %d chains %s, %d fault sites, %d clock nets, "
          "%d macro input bits, %d unknown sources, %d flops capturing across clocks" % (
              len(names), len(gates), len(flops), sum(f["scan"] for f in flops), len(chains),
              "/".join(str(len(c["cells"])) for c in chains), sum(len(p) for _, _, p in fault_cells),
              len(clock_nets), len(macro_inputs), sum(1 for s in sources if s[1] == "x"), len(crossing)))


if __name__ == "__main__":
    main()
