#!/usr/bin/env python3
"""Power and static drop of pdc over windows of simulated runs, on the final layout."""

import argparse
import concurrent.futures
import csv
import itertools
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "window_power.tcl"
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
MODES = {"func": "constraints/func.sdc", "mbist": "constraints/mbist.sdc",
         "shift": "constraints/shift.sdc", "capture": "constraints/capture.sdc"}
SUPPLY = 1.2
LIMIT_PCT = 1.6
UNMATCHED_MAX = 10
JOBS = 4

# Macro check: the timer's internal power of a macro against the sum of its Liberty energies
MACRO_TOLERANCE = 0.005
ACCESS_SLACK = 0.02
ENABLE_PINS = ["A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN",
               "A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]

# Validation against sign-off. The kit's cell Liberty (revision 0.1.4) gives larger pin
# capacitances than the flow platform's copy (0.1.3) that sign-off reads, which adds about 5.6%
# to the switching power and 1.8% to the total, so the bounds are a little wider than that.
VALIDATE_POWER = 0.03
VALIDATE_DROP = 0.05

COLUMNS = ["window", "mode", "grade", "from_ns", "to_ns",
           "power_mw", "internal_mw", "switching_mw", "leakage_mw",
           "clock_mw", "sequential_mw", "combinational_mw", "macro_mw",
           "vdd_worst_mv", "vdd_mean_mv", "vdd_worst_pct", "vdd_mean_pct", "vdd_worst_place",
           "vss_worst_mv", "vss_mean_mv", "vss_worst_pct", "vss_mean_pct", "vss_worst_place",
           "busiest_macro", "busiest_macro_mw", "macro_check", "access_extra_mw", "left_out_mw", "overridden_pins",
           "seconds", "verdict"]


class InputError(Exception):
    pass


def readable(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path} is missing")
    return path


# Windows

def read_windows(path):
    windows = []
    names = set()
    for number, line in enumerate(readable(path, "window list").read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if number == 1 and fields[0].lower() in ("name", "window"):
            continue
        try:
            name, mode, start, end, activity = fields
            start, end = float(start), float(end)
        except ValueError:
            raise InputError(f"{path} line {number} is not name, mode, from_ns, to_ns, activity: '{line}'")
        if mode not in MODES:
            raise InputError(f"{path} line {number}: mode {mode} is none of {', '.join(MODES)}")
        if not re.fullmatch(r"[\w.+-]+", name) or name in names:
            raise InputError(f"{path} line {number}: window name '{name}' is not a plain, new name")
        if not end > start:
            raise InputError(f"{path} line {number}: the window ends before it starts")
        names.add(name)
        windows.append({"window": name, "mode": mode, "from_ns": start, "to_ns": end,
                        "activity": readable(path.parent / activity, f"activity of window {name}").resolve()})
    if not windows:
        raise InputError(f"{path} lists no window")
    return windows


# Layout
# The router names the TopVia1 generate rule of the flow platform's technology LEF (viagen56),
# and the kit's LEF calls the same rule viaTop1Array. Each via of the DEF carries its full
# geometry, so a rule that the kit lacks is renamed to the kit's rule on the same three layers.

def via_rules(tech_lef):
    rules = {}
    current = None
    for line in readable(tech_lef, "technology LEF").read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0].upper() == "VIARULE" and words[2].upper() == "GENERATE":
            current = words[1]
            rules[current] = set()
        elif current and words[:1] == ["END"] and words[1:2] == [current]:
            current = None
        elif current and words[:1] == ["LAYER"]:
            rules[current].add(words[1])
    return rules


def kit_layout(def_path, tech_lef, out_dir):
    rules = via_rules(tech_lef)
    by_layers = {frozenset(layers): name for name, layers in rules.items()}
    lines = []
    renamed = {}
    with open(readable(def_path, "layout DEF")) as source:
        for line in source:
            lines.append(line)
            if line.startswith("END VIAS") or line.startswith("COMPONENTS"):
                break
            match = re.search(r"\+ VIARULE (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match and match[1] not in rules:
                kit_rule = by_layers.get(frozenset(match.group(2, 3, 4)))
                if not kit_rule:
                    raise InputError(f"{def_path}: via rule {match[1]} has no rule of the kit on {match.group(2, 3, 4)}")
                renamed[match[1]] = kit_rule
                lines[-1] = line.replace(f"+ VIARULE {match[1]} ", f"+ VIARULE {kit_rule} ")
        if not renamed:
            return Path(def_path), renamed
        out = out_dir / "layout.def"
        with open(out, "w") as target:
            target.writelines(lines)
            for line in source:
                target.write(line)
    return out, renamed


# Liberty of the macros

LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^(){}]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^(){}]*)\)\s*;', re.S)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", readable(path, "Liberty").read_text(), flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for match in LIBERTY_ITEM.finditer(text):
        if match[1]:
            group = {"kind": match[1], "name": match[2].strip().strip('"'), "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match[3]:
            stack.pop()
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
        elif match[4]:
            stack[-1]["attributes"][match[4]] = match[5].strip().strip('"')
        else:
            stack[-1]["attributes"][match[6]] = match[7].strip()
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    return root


def expand_pin(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match[2]), int(match[3])
    return [f"{match[1]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def scalar(group, kind):
    for child in group["children"]:
        if child["kind"] == kind:
            return float(child["attributes"]["values"].strip('"'))
    return 0.0


def macro_energies(path):
    """{cell: {pin: [(when, energy in J)]}}, the energy being the mean of rise and fall"""
    cells = {}
    library = read_liberty(path)["children"][0]
    farads = re.fullmatch(r"(\d*\.?\d+)\s*,\s*(pf|ff)", library["attributes"].get("capacitive_load_unit", "").lower())
    volts = re.fullmatch(r"(\d*\.?\d+)\s*(v|mv)", library["attributes"].get("voltage_unit", "").lower())
    if not farads or not volts:
        raise InputError(f"{path}: no capacitance or voltage unit")
    unit = (float(farads[1]) * {"pf": 1e-12, "ff": 1e-15}[farads[2]]
            * (float(volts[1]) * {"v": 1.0, "mv": 1e-3}[volts[2]]) ** 2)

    def walk(group, cell):
        for child in group["children"]:
            if child["kind"] == "cell":
                cells[child["name"]] = {}
                walk(child, child["name"])
            elif child["kind"] == "pin":
                for pin in expand_pin(child["name"]):
                    cells[cell].setdefault(pin, []).extend(
                        (power["attributes"].get("when"),
                         (scalar(power, "rise_power") + scalar(power, "fall_power")) / 2 * unit)
                        for power in child["children"] if power["kind"] == "internal_power")
            else:
                walk(child, cell)

    walk(library, None)
    return cells


# Boolean 'when' conditions, evaluated both as logic and as the probability that the timer
# gives them from pin duties taken as independent

def parse_when(text):
    tokens = re.findall(r"\w+(?:\[\d+\])?|[!&|()*+^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise InputError(f"when '{text}' can't be parsed")
        elif re.fullmatch(r"\w+(\[\d+\])?", token):
            node = ("pin", token)
        else:
            raise InputError(f"when '{text}' can't be parsed")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, primary())
        return node

    def expression():
        node = term()
        while peek() in ("|", "+", "^"):
            kind = {"|": "or", "+": "or", "^": "xor"}[take()]
            node = (kind, node, term())
        return node

    tree = expression()
    if peek() is not None:
        raise InputError(f"when '{text}' can't be parsed")
    return tree


def when_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    return set().union(*(when_pins(node) for node in tree[1:]))


def when_duty(tree, duty):
    kind = tree[0]
    if kind == "pin":
        return duty[tree[1]]
    if kind == "not":
        return 1.0 - when_duty(tree[1], duty)
    left, right = when_duty(tree[1], duty), when_duty(tree[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left * (1 - right) + right * (1 - left)


def when_value(tree, state):
    kind = tree[0]
    if kind == "pin":
        return state[tree[1]]
    if kind == "not":
        return not when_value(tree[1], state)
    left, right = when_value(tree[1], state), when_value(tree[2], state)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def energy_bounds(groups, duty):
    """Least and most energy per transition of a pin over every joint state of its condition pins
    that keeps each pin's own duty, by the vertices of that small linear program"""
    trees = [(parse_when(when) if when else None, energy) for when, energy in groups]
    names = sorted(set().union(*(when_pins(tree) for tree, _ in trees if tree)))
    if not names:
        total = sum(energy for _, energy in trees)
        return total, total
    states = list(itertools.product([False, True], repeat=len(names)))
    cost = numpy.array([sum(energy for tree, energy in trees
                            if tree is None or when_value(tree, dict(zip(names, state))))
                        for state in states])
    rows = numpy.array([[1.0] * len(states)] + [[float(state[index]) for state in states]
                                                  for index in range(len(names))])
    target = numpy.array([1.0] + [duty[name] for name in names])
    values = []
    for basis in itertools.combinations(range(len(states)), len(target)):
        matrix = rows[:, basis]
        if abs(numpy.linalg.det(matrix)) < 1e-12:
            continue
        solution = numpy.linalg.solve(matrix, target)
        if (solution >= -1e-9).all():
            values.append(float(cost[list(basis)] @ solution))
    return min(values), max(values)


def access_energy(groups, duty):
    """Energy per transition of a clock pin if the write and read enables are never high together
    and the memory enable is either high with each of them or never; None where the duties deny it"""
    trees = [(parse_when(when) if when else None, energy) for when, energy in groups]
    names = set().union(*(when_pins(tree) for tree, _ in trees if tree))
    role = {}
    for name in names:
        for suffix in ("MEN", "WEN", "REN"):
            if name.endswith(suffix):
                role[suffix] = name
    if len(role) != 3 or len(names) != 3:
        return None
    enable, write, read = duty[role["MEN"]], duty[role["WEN"]], duty[role["REN"]]
    if write + read > 1.0 + ACCESS_SLACK:
        return None
    if enable >= write + read - ACCESS_SLACK:
        chances = ((write, (1, 1, 0)), (read, (1, 0, 1)), (max(enable - write - read, 0.0), (1, 0, 0)))
    elif enable <= ACCESS_SLACK:
        chances = ((write, (0, 1, 0)), (read, (0, 0, 1)))
    else:
        return None
    total = 0.0
    for chance, state in chances:
        levels = dict(zip((role["MEN"], role["WEN"], role["REN"]), map(bool, state)))
        total += chance * sum(energy for tree, energy in trees if tree is None or when_value(tree, levels))
    return total


def check_macros(window_dir, energies):
    """Rows of the macro check of one window, and the failures found"""
    pins = {}
    power = {}
    with open(readable(window_dir / "macros.tsv", "macro pin list")) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            pins.setdefault(row["instance"], {})[row["pin"]] = row
            power[row["instance"]] = (row["cell"], float(row["internal_w"]),
                                      float(row["switching_w"]), float(row["leakage_w"]))
    overridden = set()
    with open(readable(window_dir / "overridden.tsv", "list of overridden pins")) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            overridden.add(row["pin"])
    if not power:
        raise InputError(f"{window_dir}: no macro in the design")
    rows, failures = [], []
    for instance, (cell, internal, switching, leakage) in sorted(power.items()):
        if cell not in energies:
            raise InputError(f"{window_dir}: no Liberty energies for {cell}")
        # The file's figures where the timer took them, as the timer prints a duty to three digits only
        rate, duty = {}, {}
        for pin, row in pins[instance].items():
            own = row["file_rate"] != "" and row["origin"] == "user"
            rate[pin] = float(row["file_rate"] if own else row["rate"])
            duty[pin] = float(row["file_high"] if own else row["high"])
        expected = 0.0
        reading = True
        clock_w, clock_low, clock_high, clock_access = 0.0, 0.0, 0.0, 0.0
        for pin, groups in energies[cell].items():
            if pin not in rate:
                continue
            pin_energy = sum(energy * (when_duty(parse_when(when), duty) if when else 1.0)
                             for when, energy in groups)
            expected += pin_energy * rate[pin]
            if pin in ("A_CLK", "A_BIST_CLK"):
                low, high = energy_bounds(groups, duty)
                access = access_energy(groups, duty)
                clock_w += pin_energy * rate[pin]
                clock_low += low * rate[pin]
                clock_high += high * rate[pin]
                clock_access += (pin_energy if access is None else access) * rate[pin]
                if access is None:
                    reading = False
        problems = []
        for pin in ENABLE_PINS:
            row = pins[instance].get(pin)
            if row is None:
                problems.append(f"{pin} missing")
            elif row["file_rate"] == "":
                problems.append(f"{pin} not in the activity")
            elif f"{instance}/{pin}" in overridden:
                problems.append(f"{pin} not at the activity's rate ({row['origin']})")
        error = abs(internal - expected) / max(expected, 1e-9)
        if abs(internal - expected) > MACRO_TOLERANCE * expected + 1e-9:
            problems.append(f"internal power {internal * 1e3:.4f} mW against {expected * 1e3:.4f} mW from the Liberty")
        rows.append({"instance": instance, "cell": cell,
                     "clk_rate": rate.get("A_CLK", 0.0),
                     "men_high": duty.get("A_MEN", 0.0), "wen_high": duty.get("A_WEN", 0.0),
                     "ren_high": duty.get("A_REN", 0.0), "bist_en_high": duty.get("A_BIST_EN", 0.0),
                     "bist_men_high": duty.get("A_BIST_MEN", 0.0), "bist_wen_high": duty.get("A_BIST_WEN", 0.0),
                     "bist_ren_high": duty.get("A_BIST_REN", 0.0),
                     "internal_mw": internal * 1e3, "liberty_mw": expected * 1e3, "error_pct": error * 100,
                     "clock_pins_mw": clock_w * 1e3, "clock_pins_least_mw": clock_low * 1e3,
                     "clock_pins_most_mw": clock_high * 1e3,
                     "clock_pins_access_mw": clock_access * 1e3 if reading else "",
                     "switching_mw": switching * 1e3, "leakage_mw": leakage * 1e3,
                     "check": "; ".join(problems) or "PASS"})
        if problems:
            failures.append(f"macro {instance}: {'; '.join(problems)}")
    return rows, failures


# Results of one window

def drop(window_dir, rail):
    worst, total, count, place = -1.0, 0.0, 0, ""
    with open(readable(window_dir / f"{rail}.voltage.csv", f"{rail} voltages")) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or header[-1].strip().lower() != "voltage":
            raise InputError(f"{window_dir}/{rail}.voltage.csv has no voltage column")
        for row in rows:
            volts = float(row[-1])
            value = SUPPLY - volts if rail == "VDD" else volts
            total += value
            count += 1
            if value > worst:
                worst = value
                place = f"{row[0].replace(chr(92), '')} ({float(row[3]):.2f}, {float(row[4]):.2f})"
    if not count:
        raise InputError(f"{window_dir}/{rail}.voltage.csv holds no pin")
    return worst, total / count, place


def log_value(log, pattern, what):
    match = re.search(pattern, log, re.M)
    if not match:
        raise InputError(f"the log has no {what}")
    return match


def collect(window, window_dir, log, energies, limit):
    result = dict(window)
    failures = []
    groups = json.loads(readable(window_dir / "power.json", "power report").read_text())
    total = groups["Total"]
    result.update(power_mw=total["total"] * 1e3, internal_mw=total["internal"] * 1e3,
                  switching_mw=total["switching"] * 1e3, leakage_mw=total["leakage"] * 1e3,
                  clock_mw=groups["Clock"]["total"] * 1e3, sequential_mw=groups["Sequential"]["total"] * 1e3,
                  combinational_mw=groups["Combinational"]["total"] * 1e3, macro_mw=groups["Macro"]["total"] * 1e3)
    for rail in ("VDD", "VSS"):
        worst, mean, place = drop(window_dir, rail)
        key = rail.lower()
        result[f"{key}_worst_mv"] = worst * 1e3
        result[f"{key}_mean_mv"] = mean * 1e3
        result[f"{key}_worst_pct"] = worst / SUPPLY * 100
        result[f"{key}_mean_pct"] = mean / SUPPLY * 100
        result[f"{key}_worst_place"] = place
        if worst / SUPPLY * 100 > limit:
            failures.append(f"{rail} worst drop {worst / SUPPLY * 100:.3f}% exceeds the limit of {limit}%")
    macro_rows, macro_failures = check_macros(window_dir, energies)
    failures += macro_failures
    busiest = max(macro_rows, key=lambda row: row["internal_mw"] + row["switching_mw"] + row["leakage_mw"])
    result["busiest_macro"] = busiest["instance"]
    result["busiest_macro_mw"] = busiest["internal_mw"] + busiest["switching_mw"] + busiest["leakage_mw"]
    result["macro_check"] = "FAIL" if macro_failures else "PASS"
    result["access_extra_mw"] = sum(row["clock_pins_access_mw"] - row["clock_pins_mw"]
                                    for row in macro_rows if row["clock_pins_access_mw"] != "")
    result["left_out_mw"] = float(log_value(log, r"^LEFT_OUT nets \d+ switching (\S+) mW", "left-out switching")[1])
    result["overridden_pins"] = sum(1 for _ in open(window_dir / "overridden.tsv")) - 1
    return result, macro_rows, failures


def run_window(window, settings, out_dir, energies):
    window_dir = out_dir / "windows" / window["window"]
    window_dir.mkdir(parents=True, exist_ok=True)
    for stale in window_dir.iterdir():
        stale.unlink()
    environment = dict(os.environ,
                       WINDOW_DIR=str(window_dir), ACTIVITY=str(window["activity"]),
                       LAYOUT_DEF=str(settings["def"]), SPEF=str(settings["spef"]),
                       MODE_SDC=str(ROOT / MODES[window["mode"]]), PDC_GRADE=settings["grade"],
                       SUPPLY_VOLTS=str(SUPPLY), UNMATCHED_MAX=str(settings["unmatched_max"]),
                       VDD_TAPS=settings["taps"]["VDD"], VSS_TAPS=settings["taps"]["VSS"],
                       MACROS=" ".join(MACROS))
    if settings["macro_power"]:
        environment["MACRO_EXTRA"] = str(settings["macro_power"])
    if settings["cell_liberty"]:
        environment["CELL_LIB"] = str(settings["cell_liberty"])
    started = time.monotonic()
    log_path = window_dir / "window.log"
    try:
        with open(log_path, "w") as log_file:
            process = subprocess.run([settings["openroad"], "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)],
                                     cwd=ROOT, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                     timeout=settings["timeout"])
        status = process.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    seconds = time.monotonic() - started
    log = log_path.read_text(errors="replace")
    result = dict(window, grade=settings["grade"], seconds=seconds)
    if status != 0 or "WINDOW DONE" not in log:
        errors = [line for line in log.splitlines() if line.startswith(("Error", "[ERROR"))]
        reason = errors[-1] if errors else f"the analysis stopped ({status}) without finishing"
        return result, [], [f"stopped: {reason} (log {log_path})"]
    try:
        collected, macro_rows, failures = collect(result, window_dir, log, energies, settings["limit"])
    except (InputError, KeyError, ValueError) as error:
        return result, [], [f"analysis error: {error}"]
    return collected, macro_rows, failures


def formatted(value):
    if isinstance(value, float):
        return f"{value:.4f}"
    return str(value)


def write_table(path, columns, rows, generator):
    with open(path, "w") as table:
        table.write(f"# Written by {generator}\n")
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(formatted(row.get(column, "")) for column in columns) + "\n")


def taps(block_config):
    config = tomllib.loads(readable(block_config, "block configuration").read_text())
    try:
        sources = config["power"]["sources"]
        result = {rail: " ".join(f"{layer} {x} {y}" for layer, x, y in sources[rail]) for rail in ("VDD", "VSS")}
    except (KeyError, ValueError) as error:
        raise InputError(f"{block_config}: [power] sources.VDD and sources.VSS are not lists of layer, x, y ({error})")
    for rail in ("VDD", "VSS"):
        if len(sources[rail]) != 6:
            raise InputError(f"{block_config}: {rail} has {len(sources[rail])} taps, not six")
    return result


def macro_extra(path, out_dir):
    """Per-instance access power that the timer leaves out, from a table of scripts/macro_power/power.py"""
    rows = []
    with open(readable(Path(path), "macro power table")) as table:
        lines = [line for line in table if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        try:
            rows.append((row["instance"], float(row["missing_mw"])))
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: a row without instance and missing_mw ({row})")
    if not rows:
        raise InputError(f"{path} holds no macro")
    target = out_dir / "macro_extra.tsv"
    with open(target, "w") as table:
        for instance, missing in rows:
            table.write(f"{instance}\t{max(missing, 0.0):.6f}\n")
    return target


def analyse(windows, arguments):
    """Runs every window and writes the tables; returns the failures"""
    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    tech_lef = readable(kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", "kit's technology LEF")
    readable(kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", "kit's cell LEF")
    energies = {}
    for macro in MACROS:
        readable(kit / "sg13g2_sram" / "lef" / f"{macro}.lef", "macro LEF")
        energies.update(macro_energies(kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib"))
    cell_liberty = Path(arguments.cell_liberty).resolve() if arguments.cell_liberty else None
    readable(cell_liberty or kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "cell Liberty")
    for mode in {window["mode"] for window in windows}:
        readable(ROOT / MODES[mode], f"SDC of mode {mode}")
    layout, renamed = kit_layout(Path(arguments.layout_def).resolve(), tech_lef, out_dir)
    for old, new in renamed.items():
        print(f"layout: via rule {old} read as the kit's {new}")
    settings = {"def": layout, "spef": readable(arguments.spef, "parasitics").resolve(), "grade": arguments.grade,
                "taps": taps(Path(arguments.block_config)), "limit": arguments.limit,
                "unmatched_max": arguments.unmatched_max, "cell_liberty": cell_liberty,
                "openroad": arguments.openroad, "timeout": arguments.timeout,
                "macro_power": macro_extra(arguments.macro_power, out_dir) if arguments.macro_power else None}

    results, macro_rows, failures = [], [], []
    jobs = max(1, min(arguments.jobs, JOBS))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_window, window, settings, out_dir, energies): window for window in windows}
        for future in concurrent.futures.as_completed(futures):
            result, rows, problems = future.result()
            result["verdict"] = "FAIL" if problems else "PASS"
            results.append(result)
            macro_rows += [dict(row, window=result["window"]) for row in rows]
            failures += [f"window {result['window']}: {problem}" for problem in problems]
            print(f"window {result['window']}: {result['verdict']} in {result['seconds']:.0f} s"
                  + (f", {result['power_mw']:.2f} mW, VDD {result['vdd_worst_pct']:.3f}%, VSS {result['vss_worst_pct']:.3f}%"
                     if "vdd_worst_pct" in result else ""), flush=True)

    order = {window["window"]: index for index, window in enumerate(windows)}
    results.sort(key=lambda row: order[row["window"]])
    macro_rows.sort(key=lambda row: (order[row["window"]], row["instance"]))
    generator = "scripts/window_power.py"
    write_table(out_dir / "windows.tsv", COLUMNS, results, generator)
    write_table(out_dir / "macros.tsv",
                ["window", "instance", "cell", "clk_rate", "men_high", "wen_high", "ren_high", "bist_en_high",
                 "bist_men_high", "bist_wen_high", "bist_ren_high", "internal_mw", "liberty_mw", "error_pct",
                 "clock_pins_mw", "clock_pins_least_mw", "clock_pins_most_mw", "clock_pins_access_mw",
                 "switching_mw", "leakage_mw",
                 "check"], macro_rows, generator)
    times = [row["seconds"] for row in results]
    print(f"{len(results)} windows, {jobs} at a time: {min(times):.0f} to {max(times):.0f} s a window, "
          f"mean {sum(times) / len(times):.0f} s")
    print(f"tables: {out_dir / 'windows.tsv'} and {out_dir / 'macros.tsv'}")
    return results, failures


# Commands

def command_run(arguments):
    windows = read_windows(Path(arguments.windows))
    _, failures = analyse(windows, arguments)
    return failures


def command_convert(arguments):
    """Sign-off's activity script: one 'set' line a port or pin, then the loop that applies them"""
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    count = 0
    tail = False
    with open(readable(arguments.source, "activity script")) as source, open(arguments.target, "w") as target:
        target.write(f"# Written by scripts/window_power.py convert from {arguments.source}\n")
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if tail:
                continue
            if line.startswith("foreach "):
                tail = True
                continue
            match = pattern.match(line)
            if not match:
                raise InputError(f"{arguments.source} line {number} can't be parsed: '{line}'")
            name = re.sub(r"\\(.)", r"\1", match[1])
            target.write(f"{name}\t{match[2]}\t{match[3]}\n")
            count += 1
    if not count:
        raise InputError(f"{arguments.source} holds no activity")
    print(f"{count} lines written to {arguments.target}")
    return []


def command_validate(arguments):
    signoff = Path(arguments.signoff)
    report = json.loads(readable(signoff / "report.json", "sign-off report").read_text())["figures"]
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    activity = out_dir / "workload.tsv"
    command_convert(argparse.Namespace(source=signoff / "activity" / "activity.tcl", target=activity))
    windows = [{"window": "workload", "mode": "func", "from_ns": report["bench_workload_start_ns"],
                "to_ns": report["bench_workload_end_ns"], "activity": activity}]
    if arguments.spef is None:
        arguments.spef = signoff / "parasitics" / "typ_1p20V_25C.spef"
    results, failures = analyse(windows, arguments)
    if failures:
        return failures
    mine = results[0]
    window_dir = out_dir / "windows" / "workload"
    rows = []
    for figure, key in [("power_mw", "power_mw"), ("internal_power_mw", "internal_mw"),
                        ("switching_power_mw", "switching_mw"), ("leakage_power_mw", "leakage_mw"),
                        ("clock_power_mw", "clock_mw"), ("sequential_power_mw", "sequential_mw"),
                        ("combinational_power_mw", "combinational_mw"), ("macro_power_mw", "macro_mw")]:
        rows.append((figure, report[figure], mine[key], "mW"))
    own_log = (window_dir / "window.log").read_text()
    own_reports = re.findall(r"Net\s+: (\S+).*?Average IR drop\s+: (\S+) V.*?Worstcase IR drop: (\S+) V", own_log, re.S)
    own_psm = {net: (float(mean), float(worst)) for net, mean, worst in own_reports}
    for rail in ("VDD", "VSS"):
        if rail not in own_psm:
            raise InputError(f"{window_dir / 'window.log'} has no grid report of {rail}")
        log = readable(signoff / "ir" / f"{rail}.log", f"sign-off {rail} log").read_text()
        voltages = readable(signoff / "ir" / f"{rail}.voltage.csv", f"sign-off {rail} voltages")
        worst = float(log_value(log, r"Worstcase IR drop: (\S+) V", "worst drop")[1])
        mean = float(log_value(log, r"Average IR drop\s+: (\S+) V", "average drop")[1])
        percent = float(log_value(log, r"Percentage drop\s+: (\S+) %", "percentage")[1])
        pins = list(csv.reader(open(voltages)))[1:]
        if not pins:
            raise InputError(f"{voltages} holds no pin")
        pin_mean = sum(SUPPLY - float(row[-1]) if rail == "VDD" else float(row[-1]) for row in pins)
        pin_count = len(pins)
        key = rail.lower()
        rows += [(f"{rail} worst drop", worst * 1e3, mine[f"{key}_worst_mv"], "mV"),
                 (f"{rail} worst drop (log, two digits)", percent, mine[f"{key}_worst_pct"], "%"),
                 (f"{rail} mean drop over cell pins", pin_mean / pin_count * 1e3, mine[f"{key}_mean_mv"], "mV"),
                 (f"{rail} average drop over grid nodes", mean * 1e3, own_psm[rail][0] * 1e3, "mV")]
    problems = []
    table = [("figure", "sign-off", "this run", "difference", "unit")]
    for figure, theirs, ours, unit in rows:
        change = (ours - theirs) / theirs if theirs else 0.0
        table.append((figure, f"{theirs:.4f}", f"{ours:.4f}", f"{change * 100:+.2f}%", unit))
        bound = VALIDATE_POWER if unit == "mW" else VALIDATE_DROP
        if figure in ("power_mw",) or figure.endswith("worst drop"):
            if abs(change) > bound:
                problems.append(f"{figure}: {ours:.4f} {unit} against sign-off's {theirs:.4f} {unit}, "
                                f"{change * 100:+.2f}%, beyond {bound * 100:.0f}%")
    with open(out_dir / "validation.tsv", "w") as out:
        out.write("# Written by scripts/window_power.py validate\n")
        for line in table:
            out.write("\t".join(line) + "\n")
    widths = [max(len(line[index]) for line in table) for index in range(5)]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)))
    print(f"The macros' clock pins draw {mine['access_extra_mw']:.2f} mW more than the timer gives when each "
          f"enable is high exactly for an access (macros.tsv, clock_pins_access_mw).")
    return problems


def command_cases(arguments):
    """Runs the kept cases; each must end as its list says, with its message in the output"""
    folder = Path(arguments.folder).resolve()
    cases = []
    for number, line in enumerate(readable(folder / "cases.tsv", "case list").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in MODES or fields[4] not in ("pass", "fail"):
            raise InputError(f"{folder / 'cases.tsv'} line {number} is not name, activity, mode, limit, "
                             f"pass or fail, message")
        cases.append(dict(zip(["name", "activity", "mode", "limit", "outcome", "message"], fields)))
    if not cases:
        raise InputError(f"{folder / 'cases.tsv'} lists no case")
    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    def one(case):
        windows = out_dir / f"{case['name']}.windows.tsv"
        windows.write_text(f"{case['name']}\t{case['mode']}\t0\t1000\t{folder / case['activity']}\n")
        command = [sys.executable, str(Path(__file__).resolve()), "run", "--grade", "133",
                   "--windows", str(windows), "--limit", case["limit"], "--out", str(out_dir / case["name"]),
                   "--jobs", "1", "--layout-def", str(Path(arguments.layout_def).resolve()),
                   "--spef", str(Path(arguments.spef).resolve()), "--openroad", arguments.openroad]
        process = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        output = process.stdout + process.stderr
        (out_dir / f"{case['name']}.log").write_text(output)
        failed = process.returncode != 0
        if failed != (case["outcome"] == "fail"):
            return f"case {case['name']}: exit {process.returncode}, expected to {case['outcome']} (log {out_dir / case['name']}.log)"
        lines = [line for line in output.splitlines() if case["message"] in line]
        if not lines:
            return f"case {case['name']}: the output lacks '{case['message']}' (log {out_dir / case['name']}.log)"
        print(f"case {case['name']}: {'failed' if failed else 'passed'} as expected: {lines[0].strip()[:200]}", flush=True)
        return None

    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        return [problem for problem in pool.map(one, cases) if problem]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def analysis_options(command):
        command.add_argument("--grade", required=True, choices=["133", "160"])
        command.add_argument("--out", required=True, help="folder of the run's results")
        command.add_argument("--layout-def", default="build/pnr/final.def")
        command.add_argument("--block-config", default="signoff/pdc_block.toml", help="holds the supply taps")
        command.add_argument("--limit", type=float, default=LIMIT_PCT, help="worst drop a rail may have, in %% of 1.2 V")
        command.add_argument("--unmatched-max", type=int, default=UNMATCHED_MAX,
                             help="names of an activity file that the design may lack")
        command.add_argument("--jobs", type=int, default=JOBS, help=f"windows side by side, at most {JOBS}")
        command.add_argument("--cell-liberty", help="cell Liberty in place of the kit's typical one")
        command.add_argument("--macro-power", help="per-instance macro table of scripts/macro_power/power.py, whose "
                             "missing access power is added to each macro before the drop")
        command.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
        command.add_argument("--timeout", type=float, default=3600, help="seconds a window may take")

    run = commands.add_parser("run", help="analyse the windows of a list")
    analysis_options(run)
    run.add_argument("--windows", required=True, help="TSV: name, mode, from_ns, to_ns, activity file")
    run.add_argument("--spef", default="build/signoff/pdc/parasitics/typ_1p20V_25C.spef")

    convert = commands.add_parser("convert", help="sign-off's activity script to an activity TSV")
    convert.add_argument("source")
    convert.add_argument("target")

    validate = commands.add_parser("validate", help="the workload window against a sign-off folder")
    analysis_options(validate)
    validate.add_argument("--signoff", required=True, help="sign-off folder of the grade")
    validate.add_argument("--spef", help="parasitics, by default the sign-off folder's typical ones")

    cases = commands.add_parser("cases", help="run the kept bad inputs")
    cases.add_argument("--folder", default="tests/cases/window_power")
    cases.add_argument("--out", required=True)
    cases.add_argument("--layout-def", default="build/pnr/final.def")
    cases.add_argument("--spef", default="build/signoff/pdc/parasitics/typ_1p20V_25C.spef")
    cases.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))

    arguments = parser.parse_args()
    handler = {"run": command_run, "convert": command_convert,
               "validate": command_validate, "cases": command_cases}[arguments.command]
    try:
        failures = handler(arguments)
    except InputError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"window_power {arguments.command}: FAILED")
        return 1
    print(f"window_power {arguments.command}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
