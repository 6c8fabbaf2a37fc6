#!/usr/bin/env python3
"""Dynamic drop estimate of pdc in every 100 um square of each rail, from the workload's per-square charges."""

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY = 1.2
NEED_FACTOR = 1.25
QUIET_SHARE = 0.5
STAND_IN_FACTOR = 3.0
RAILS = ("VDD", "VSS")
CONDITIONS = [(1.2, 25.0), (1.2, 125.0), (1.08, 25.0), (1.08, 125.0)]
WORST_LISTED = 10

DECK = Path(__file__).resolve().parent / "dynamic_drop" / "decap_cap.cir"
GENERATOR = "scripts/dynamic_drop.py"


class InputError(Exception):
    pass


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: unparsed number '{text}'") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def plain(name):
    return name.replace("\\", "")


# Cell sizes

def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = None
        for line in existing(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
                cells[macro] = {"size": None, "block": False}
            elif macro and words[:1] == ["CLASS"]:
                cells[macro]["block"] = len(words) > 1 and words[1] == "BLOCK"
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                cells[macro]["size"] = (number(words[1], path), number(words[3], path))
            elif macro and words == ["END", macro]:
                macro = None
    for name, cell in cells.items():
        if cell["size"] is None:
            raise InputError(f"LEF macro {name}: no SIZE")
    return cells


def kit_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise InputError("PDK_ROOT is not set, so the cell LEF of the kit can't be found")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    paths = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    paths += sorted((kit / "sg13g2_sram" / "lef").glob("*.lef"))
    return paths


# Layout

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    scale = None
    die = None
    declared = None
    components = {}
    statement = ""
    inside = False
    for line_number, line in enumerate(existing(path).open(), 1):
        where = f"{path}:{line_number}"
        words = line.split()
        if not inside:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = number(words[3], where)
            elif words[:1] == ["DIEAREA"]:
                values = [number(value, where) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise InputError(f"{where}: unparsed DIEAREA")
                die = values
            elif words[:1] == ["COMPONENTS"]:
                declared = int(number(words[1], where))
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        found = COMPONENT.match(statement.strip())
        placed = PLACEMENT.search(statement)
        if not found or not placed:
            raise InputError(f"{where}: unparsed or unplaced component '{statement.strip()[:80]}'")
        name = plain(found.group(1))
        if name in components:
            raise InputError(f"{where}: component {name} given twice")
        components[name] = (found.group(2), int(placed.group(1)), int(placed.group(2)), placed.group(3))
        statement = ""
    if scale is None or die is None or declared is None:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    die = [value / scale for value in die]
    return scale, die, components


def footprint(component, cells, scale):
    cell, x, y, orient = component
    if cell not in cells:
        raise InputError(f"cell {cell} has no LEF view")
    width, height = cells[cell]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / scale, y / scale, x / scale + width, y / scale + height


# Sign-off run

def read_report(signoff, layout):
    report = json.loads(existing(signoff / "report.json").read_text())
    digest = hashlib.sha256(existing(layout).read_bytes()).hexdigest()
    inputs = report.get("inputs", {})
    if not any(path.endswith(".def") and value == digest for path, value in inputs.items()):
        raise InputError(f"the sign-off report in {signoff} names no DEF with the digest of {layout}")
    period = report.get("figures", {}).get("period_clk_ns")
    if not isinstance(period, (int, float)) or period <= 0:
        raise InputError(f"{signoff}/report.json: no period_clk_ns")
    return float(period)


def read_power(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with existing(path).open() as table:
        for line_number, line in enumerate(table, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if line_number == 1:
                if fields != header:
                    raise InputError(f"{where}: header is not {' '.join(header)}")
                continue
            if len(fields) != len(header):
                raise InputError(f"{where}: unparsed line, {len(fields)} fields")
            values = [number(value, where) for value in fields[2:]]
            if min(values) < 0:
                raise InputError(f"{where}: negative power")
            name = plain(fields[0])
            if name in power:
                raise InputError(f"{where}: instance {name} given twice")
            power[name] = {"cell": fields[1], "internal": values[0], "switching": values[1], "total": values[3]}
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_voltages(path, rail):
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    drops = {}
    with existing(path).open() as table:
        for line_number, line in enumerate(table, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split(",")
            if line_number == 1:
                if fields != header:
                    raise InputError(f"{where}: header is not {','.join(header)}")
                continue
            if len(fields) != len(header):
                raise InputError(f"{where}: unparsed line, {len(fields)} fields")
            for value in fields[3:]:
                number(value, where)
            voltage = float(fields[5])
            drop = SUPPLY - voltage if rail == "VDD" else voltage
            name = plain(fields[0])
            drops[name] = max(drop, drops.get(name, -math.inf))
    if not drops:
        raise InputError(f"{path}: no supply pins")
    return drops


# Decap capacitance

def measure_decap(folder):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise InputError("PDK_ROOT is not set, so the kit's models can't be found")
    spiceinit = Path(root) / "ihp-sg13g2" / "libs.tech" / "ngspice" / ".spiceinit"
    folder.mkdir(parents=True, exist_ok=True)

    # ngspice takes the kit's search path from a .spiceinit in the folder it starts in.
    shutil.copyfile(existing(spiceinit), folder / ".spiceinit")
    if not shutil.which("ngspice"):
        raise InputError("ngspice is not on PATH")
    environment = dict(os.environ, PDK="ihp-sg13g2")
    try:
        run = subprocess.run(["ngspice", "-b", str(existing(DECK))], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise InputError("ngspice timed out on the decap deck") from None
    (folder / "decap_cap.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise InputError(f"ngspice exited {run.returncode} on the decap deck, see {folder}/decap_cap.log")
    rows = []
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DECAP"]:
            if len(words) != 7:
                raise InputError(f"ngspice: unparsed result '{line.strip()}'")
            rows.append([words[1]] + [number(value, "ngspice result") for value in words[2:]])
    table = folder.parent / "decap_cap.tsv"
    with table.open("w") as out:
        out.write(f"# written by {GENERATOR} from ngspice on {DECK.name}, typical models\n")
        out.write("cell\tsupply_v\ttemperature_c\tstep_f\tac_f\tleakage_a\n")
        for cell, supply, temperature, step, small_signal, leakage in rows:
            out.write(f"{cell}\t{supply:g}\t{temperature:g}\t{step:.6e}\t{small_signal:.6e}\t{leakage:.6e}\n")
    return table


def read_decap(path):
    header = ["cell", "supply_v", "temperature_c", "step_f", "ac_f", "leakage_a"]
    measured = defaultdict(dict)
    seen_header = False
    for line_number, line in enumerate(existing(path).read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not seen_header:
            if fields != header:
                raise InputError(f"{where}: header is not {' '.join(header)}")
            seen_header = True
            continue
        if len(fields) != len(header):
            raise InputError(f"{where}: unparsed line, {len(fields)} fields")
        supply, temperature, step, small_signal, _ = (number(value, where) for value in fields[1:])
        if step <= 0 or small_signal <= 0:
            raise InputError(f"{where}: capacitance not positive")

        # The two methods measure the same bias point, so a wide gap means the deck went wrong.
        if abs(step - small_signal) > 0.05 * small_signal:
            raise InputError(f"{where}: step {step:.3e} F and AC {small_signal:.3e} F differ by over 5%")
        measured[fields[0]][(round(supply, 3), round(temperature, 1))] = (step, small_signal)
    if not measured:
        raise InputError(f"{path}: no capacitance")
    values = {}
    for cell, points in measured.items():
        missing = [condition for condition in CONDITIONS if condition not in points]
        if missing:
            raise InputError(f"{path}: {cell} has no value at {missing[0][0]} V {missing[0][1]:g} C")
        values[cell] = min(points[condition][0] for condition in CONDITIONS)
    return measured, values


# Per-square charges

CHARGE_COLUMNS = ["x_um", "y_um", "instances", "worst_pC", "worst_start_ns", "mean_pC", "p99.9_pC", "quiet_pF"]
CHARGE_HEADER = re.compile(r"test (\S+), period (\S+) ns, .*squares of (\S+) um from \(0, 0\), charge at (\S+) V")


def read_charges(path, square, period, test):
    charges = {}
    header = None
    described = False
    for line_number, line in enumerate(existing(path).read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        if line.startswith("#"):
            found = CHARGE_HEADER.search(line)
            if found:
                described = True
                if found.group(1) != test:
                    raise InputError(f"{where}: charges of the test {found.group(1)}, not {test}")
                if abs(number(found.group(2), where) - period) > 1e-6:
                    raise InputError(f"{where}: charges at a period of {found.group(2)} ns, "
                                     f"but the sign-off run has {period:g} ns")
                if abs(number(found.group(3), where) - square) > 1e-6:
                    raise InputError(f"{where}: squares of {found.group(3)} um, not {square:g} um")
                if abs(number(found.group(4), where) - SUPPLY) > 1e-6:
                    raise InputError(f"{where}: charge at {found.group(4)} V, not {SUPPLY:g} V")
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            if fields != CHARGE_COLUMNS:
                raise InputError(f"{where}: header is not {' '.join(CHARGE_COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(header):
            raise InputError(f"{where}: unparsed line, {len(fields)} fields")
        entry = {column: number(value, where) for column, value in zip(header, fields)}
        column = round(entry["x_um"] / square)
        row = round(entry["y_um"] / square)
        if abs(column * square - entry["x_um"]) > 1e-6 or abs(row * square - entry["y_um"]) > 1e-6:
            raise InputError(f"{where}: ({entry['x_um']}, {entry['y_um']}) is not a corner of the {square:g} um grid")
        if min(entry["worst_pC"], entry["mean_pC"], entry["quiet_pF"], entry["instances"]) < 0:
            raise InputError(f"{where}: negative value")
        if entry["worst_pC"] < entry["mean_pC"] * (1 - 1e-6):
            raise InputError(f"{where}: the worst cycle's charge is below the mean")
        if (column, row) in charges:
            raise InputError(f"{where}: square ({entry['x_um']:g}, {entry['y_um']:g}) given twice")
        charges[(column, row)] = {"instances": int(entry["instances"]), "q_max": entry["worst_pC"] * 1e-12,
                                  "q_mean": entry["mean_pC"] * 1e-12, "c_quiet": entry["quiet_pF"] * 1e-12}
    if not described:
        raise InputError(f"{path}: no header line with the test, period, squares and supply")
    if header is None or not charges:
        raise InputError(f"{path}: no squares")
    return charges


# Squares

def is_fill(cell):
    return re.fullmatch(r"sg13g2_fill_\d+", cell) is not None


def is_decap(cell):
    return "decap" in cell


def build_squares(components, cells, scale, square, power, drops, decap_values):
    squares = defaultdict(lambda: {"logic": 0, "members": 0, "decap": defaultdict(int), "c_decap": 0.0,
                                   "current": 0.0, "mean_charge": 0.0, "internal": 0.0, "switching": 0.0,
                                   "worst": {rail: None for rail in RAILS},
                                   "units": defaultdict(float)})
    missing_power = [name for name in components if name not in power]
    if missing_power:
        raise InputError(f"{len(missing_power)} instances of the DEF have no power, {missing_power[0]} first")
    extra = [name for name in power if name not in components]
    if extra:
        raise InputError(f"{len(extra)} instances of the power run are not in the DEF, {extra[0]} first")
    for rail in RAILS:
        missing_pins = [name for name in components if name not in drops[rail]]
        if missing_pins:
            raise InputError(f"{len(missing_pins)} instances have no {rail} pin voltage, {missing_pins[0]} first")

    for name, component in components.items():
        cell = component[0]
        x0, y0, x1, y1 = footprint(component, cells, scale)
        if power[name]["cell"] != cell:
            raise InputError(f"{name} is {cell} in the DEF and {power[name]['cell']} in the power run")

        # Every instance, a macro too, belongs to the square of its centre, as in the activity file.
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        key = (math.floor(centre[0] / square), math.floor(centre[1] / square))
        entry = squares[key]
        unit = name.split("/")[0] if "/" in name else "top"
        if is_decap(cell):
            if cell not in decap_values:
                raise InputError(f"decap cell {cell} ({name}) has no measured capacitance")
            entry["decap"][cell] += 1
            entry["c_decap"] += decap_values[cell]
        elif not is_fill(cell):
            entry["logic"] += 1

        # The activity file counts the instances with signal pins or switching and internal power, which
        # leaves out fill and decap.
        if not ((is_fill(cell) or is_decap(cell)) and power[name]["internal"] + power[name]["switching"] == 0):
            entry["members"] += 1
        entry["current"] += power[name]["total"] / SUPPLY
        entry["mean_charge"] += (power[name]["internal"] + power[name]["switching"]) / SUPPLY
        entry["internal"] += power[name]["internal"]
        entry["switching"] += power[name]["switching"]
        entry["units"][unit] += power[name]["total"]
        for rail in RAILS:
            drop = drops[rail][name]
            if entry["worst"][rail] is None or drop > entry["worst"][rail]:
                entry["worst"][rail] = drop
    return squares


def estimate(squares, charges, stand_in, period, square, droop, window):
    problems = []
    results = []
    if not stand_in:
        for key, given in sorted(charges.items()):
            held = squares[key]["members"] if key in squares else 0
            if given["instances"] != held:
                problems.append(f"square ({key[0] * square:g}, {key[1] * square:g}) holds {held} instances in the "
                                f"DEF and {given['instances']} in the charge file")
    for key in sorted(squares):
        entry = squares[key]
        x, y = key[0] * square, key[1] * square
        if stand_in:
            q_mean = entry["mean_charge"] * period * 1e-9
            q_max = STAND_IN_FACTOR * q_mean
            c_quiet = 0.0
        else:
            if key not in charges:
                if entry["members"]:
                    problems.append(f"square ({x:g}, {y:g}) holds {entry['members']} instances and has no charge")
                continue
            given = charges[key]
            q_max, q_mean, c_quiet = given["q_max"], given["q_mean"], given["c_quiet"]
        # The charge comes from energy over the supply, which splits a load's C x V evenly between the
        # rails. A toggle's direction is not kept, and a cycle whose outputs all rise takes the whole
        # C x V from VDD, so the switching part counts twice on each rail.
        energy = entry["internal"] + entry["switching"]
        rail_share = (entry["internal"] + 2 * entry["switching"]) / energy if energy > 0 else 1.0
        q_need = NEED_FACTOR * q_max * rail_share
        for rail in RAILS:
            drop = entry["worst"][rail]
            if entry["logic"] and (drop is None or drop <= 0 or entry["current"] <= 0):
                problems.append(f"{rail} square ({x:g}, {y:g}) holds {entry['logic']} cells but "
                                f"{'no static drop' if not drop or drop <= 0 else 'no power'}")
                continue
            resistance = drop / entry["current"] if drop and drop > 0 and entry["current"] > 0 else math.inf
            capacitance = entry["c_decap"] + QUIET_SHARE * c_quiet

            # RC response to the charge drawn evenly over the window, the judged figure
            if q_need == 0:
                droop_estimate = 0.0
            elif resistance == math.inf:
                droop_estimate = q_need / capacitance if capacitance > 0 else math.inf
            elif capacitance == 0:
                droop_estimate = q_need * resistance / window
            else:
                droop_estimate = q_need * resistance / window * -math.expm1(-window / (resistance * capacitance))

            # Lumped charge balance, drawn only: it credits the grid with its full current for the whole
            # window and reads low
            conductance_charge = window / resistance
            q_avail = capacitance * droop + droop * conductance_charge
            holding = capacitance + conductance_charge
            lumped = q_need / holding if holding > 0 else (0.0 if q_need == 0 else math.inf)
            ramp = lumped
            results.append({
                "rail": rail, "x": x, "y": y, "instances": entry["members"], "logic": entry["logic"],
                "decap_4": entry["decap"].get("sg13g2_decap_4", 0), "decap_8": entry["decap"].get("sg13g2_decap_8", 0),
                "c_decap": entry["c_decap"], "c_quiet": c_quiet, "q_need": q_need, "q_avail": q_avail, "q_mean": q_mean,
                "static": drop if drop is not None else 0.0, "current": entry["current"], "resistance": resistance,
                "droop": droop_estimate, "margin": droop - droop_estimate, "pass": droop_estimate <= droop, "ramp": ramp,
                "unit": max(entry["units"], key=entry["units"].get) if entry["units"] else "-",
            })
    return results, problems


# Outputs

def write_table(path, results, banner):
    columns = ["rail", "x_um", "y_um", "instances", "decap_4", "decap_8", "c_decap_pf", "c_quiet_pf", "q_need_pc",
               "q_avail_pc", "static_mv", "i_avg_ma", "r_ohm", "dv_est_mv", "margin_mv", "result", "dv_lumped_mv",
               "q_mean_pc", "unit"]
    with path.open("w") as out:
        out.write(f"# written by {GENERATOR}\n")
        if banner:
            out.write(f"# {banner}\n")
        out.write("\t".join(columns) + "\n")
        for result in results:
            out.write("\t".join([
                result["rail"], f"{result['x']:g}", f"{result['y']:g}", str(result["instances"]),
                str(result["decap_4"]), str(result["decap_8"]), f"{result['c_decap'] * 1e12:.4f}",
                f"{result['c_quiet'] * 1e12:.4f}", f"{result['q_need'] * 1e12:.4f}", f"{result['q_avail'] * 1e12:.4f}",
                f"{result['static'] * 1e3:.3f}", f"{result['current'] * 1e3:.4f}", f"{result['resistance']:.3f}",
                f"{result['droop'] * 1e3:.3f}", f"{result['margin'] * 1e3:.3f}",
                "pass" if result["pass"] else "FAIL", f"{result['ramp'] * 1e3:.3f}", f"{result['q_mean'] * 1e12:.4f}",
                result["unit"],
            ]) + "\n")


def draw_map(path, results, macros, die, square, droop, title):
    os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
    import klayout.db as db
    import klayout.lay as lay

    palette = [0x2c7bb6, 0x4aa3c8, 0x86c6c0, 0xc5e3a7, 0xf3e98f, 0xfdbe6a, 0xf5814b, 0xb2000c]
    idle_color = 0xdddddd
    gap = 150.0
    text_size = 45.0
    width = die[2]
    height = die[3]
    span = len(RAILS) * width + (len(RAILS) - 1) * gap

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dynamic_drop")
    idle = layout.layer(db.LayerInfo("idle"))
    frames = layout.layer(db.LayerInfo("frames"))
    texts = layout.layer(db.LayerInfo("texts"))
    font = db.TextGenerator.default_generator()

    def write_text(text, x, y, size):
        shapes = font.text(text, layout.dbu, size).moved(db.Vector(int(x / layout.dbu), int(y / layout.dbu)))
        top.shapes(texts).insert(shapes)

    def outline(x0, y0, x1, y1, thickness):
        points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
        top.shapes(frames).insert(db.DPath(points, thickness))

    # Four bands split the budget and four more the range above it up to the worst square, so the
    # colours turn warm exactly at the budget.
    worst = max(result["droop"] for result in results)
    ceiling = max(2 * droop, math.ceil(worst * 100) / 100) if worst < math.inf else 2 * droop
    edges = [droop * index / 4 for index in range(5)] + [droop + (ceiling - droop) * index / 4 for index in range(1, 5)]
    levels = len(edges) - 1
    bands = [layout.layer(db.LayerInfo(f"band {index}")) for index in range(levels)]
    for index, rail in enumerate(RAILS):
        left = index * (width + gap)
        for result in results:
            if result["rail"] != rail:
                continue
            box = db.DBox(left + result["x"], result["y"], left + min(result["x"] + square, width),
                          min(result["y"] + square, height))
            if result["q_need"] == 0:
                top.shapes(idle).insert(box)
            else:
                band = next((band for band in range(levels) if result["droop"] <= edges[band + 1]), levels - 1)
                top.shapes(bands[band]).insert(box)
        outline(left, 0, left + width, height, 3.0)
        for x0, y0, x1, y1 in macros:
            outline(left + x0, y0, left + x1, y1, 4.0)
        write_text(rail, left, height + 30.0, text_size)
    write_text(title, 0, height + 110.0, text_size)

    legend = span / levels
    for band in range(levels):
        x = band * legend
        top.shapes(bands[band]).insert(db.DBox(x, -140.0, x + legend, -80.0))
        label = f"{edges[band] * 1e3:.1f} - {edges[band + 1] * 1e3:.1f} mV"
        write_text(label, x + 10.0, -200.0, text_size * 0.8)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = [(layer, palette[index]) for index, layer in enumerate(bands)]
    styles += [(idle, idle_color), (frames, 0x303030), (texts, 0x000000)]
    for layer, color in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(-40.0, -260.0, span + 40.0, height + 190.0))
    view.save_image(str(path), 1800, int(1800 * (height + 450.0) / (span + 80.0)))
    if not path.is_file():
        raise InputError(f"{path}: the map was not written")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("signoff", help="sign-off folder of one grade (ir/, power/, report.json)")
    parser.add_argument("out", help="output folder")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--charges", help="per-square charges of the workload from the activity simulation")
    source.add_argument("--stand-in", action="store_true",
                        help="3 x the mean charge per cycle of the power run and no quiet nets, for development only")
    parser.add_argument("--test", default="workload", help="bench test that the charges must come from")
    parser.add_argument("--decap-table", help="measured decap capacitance (default: run the ngspice deck)")
    parser.add_argument("--lef", action="append", help="LEF with the cell sizes (default: the kit's)")
    parser.add_argument("--droop-mv", type=float, default=32.0, help="droop budget of each rail (default 32)")
    parser.add_argument("--window-ns", type=float, default=0.5, help="switching window after the edge (default 0.5)")
    parser.add_argument("--square-um", type=float, default=100.0, help="square size (default 100)")
    window_inputs = parser.add_argument_group("another window of the same layout, in place of the sign-off run's")
    window_inputs.add_argument("--powers", help="instance powers of the window, in the sign-off's form")
    window_inputs.add_argument("--voltages", help="folder of VDD.voltage.csv and VSS.voltage.csv of the window")
    window_inputs.add_argument("--period-ns", type=float, help="clock period of the window's charges")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = Path(arguments.layout)
    signoff = Path(arguments.signoff)
    droop = arguments.droop_mv * 1e-3
    window = arguments.window_ns * 1e-9
    square = arguments.square_um
    if droop <= 0 or window <= 0 or square <= 0:
        raise InputError("droop, window and square must be positive")
    stand_in = arguments.stand_in
    prefix = "standin_" if stand_in else ""
    banner = ("STAND-IN charges (3 x the mean charge per cycle of the power run, no quiet nets): "
              "not the dynamic drop estimate") if stand_in else ""

    # Inputs
    period = read_report(signoff, layout)
    if bool(arguments.powers) + bool(arguments.voltages) + bool(arguments.period_ns) not in (0, 3):
        raise InputError("give --powers, --voltages and --period-ns together")
    period = arguments.period_ns or period
    cells = read_lefs(arguments.lef or kit_lefs())
    scale, die, components = read_def(layout)
    power = read_power(Path(arguments.powers) if arguments.powers else signoff / "power" / "instances.tsv")
    voltages = Path(arguments.voltages) if arguments.voltages else signoff / "ir"
    drops = {rail: read_voltages(voltages / f"{rail}.voltage.csv", rail) for rail in RAILS}
    decap_table = Path(arguments.decap_table) if arguments.decap_table else measure_decap(out / "ngspice")
    measured, decap_values = read_decap(decap_table)
    charges = {} if stand_in else read_charges(arguments.charges, square, period, arguments.test)

    # Estimate
    squares = build_squares(components, cells, scale, square, power, drops, decap_values)
    results, problems = estimate(squares, charges, stand_in, period, square, droop, window)
    if not results:
        problems.append("no square to estimate")

    table = out / f"{prefix}squares.tsv"
    write_table(table, results, banner)
    macros = [footprint(component, cells, scale) for component in components.values() if cells[component[0]]["block"]]
    if results:
        title = "STAND-IN charges, not the estimate" if stand_in else f"Estimated dynamic drop, clock {period:g} ns"
        draw_map(out / f"{prefix}dynamic_drop.png", results, macros, die, square, droop, title)

    # Summary
    lines = []
    if banner:
        lines.append(banner)
    lines.append(f"Layout {layout}, sign-off folder {signoff}, clock {period:g} ns")
    lines.append(f"Charges: {'stand-in' if stand_in else arguments.charges}")
    lines.append(f"Droop budget {droop * 1e3:g} mV, window {window * 1e9:g} ns, squares of {square:g} um, "
                 f"need {NEED_FACTOR:g} x Q_max, {QUIET_SHARE:g} x C_quiet")
    lines.append("")
    lines.append("Decap capacitance (typical models, 10 mV supply step; smallest used)")
    for cell in sorted(measured):
        area = cells[cell]["size"][0] * cells[cell]["size"][1] if cell in cells else None
        for (supply, temperature), (step, small_signal) in sorted(measured[cell].items()):
            per_area = f", {step / area * 1e15:.3f} fF/um2" if area else ""
            lines.append(f"  {cell:16s} {supply:5.2f} V {temperature:5.0f} C  step {step * 1e15:.3f} fF"
                         f"  AC {small_signal * 1e15:.3f} fF{per_area}")
        used = decap_values[cell]
        per_area = f" ({used / area * 1e15:.3f} fF/um2 of {area:.4f} um2)" if area else ""
        lines.append(f"  {cell:16s} used {used * 1e15:.3f} fF{per_area}")
    lines.append("")
    for rail in RAILS:
        rail_results = [result for result in results if result["rail"] == rail]
        failing = [result for result in rail_results if not result["pass"]]
        active = [result for result in rail_results if result["q_need"] > 0]
        lines.append(f"{rail}: {len(rail_results)} squares, {len(active)} drawing charge, {len(failing)} over budget")

        # Die totals and the window that would clear every square, for scale only
        need = sum(result["q_need"] for result in rail_results)
        stored = sum((result["c_decap"] + QUIET_SHARE * result["c_quiet"]) * droop for result in rail_results)
        delivered = sum(droop * window / result["resistance"] for result in rail_results)
        lines.append(f"  whole die: Q_need {need * 1e12:.3f} pC, decap and quiet nets {stored * 1e12:.3f} pC, "
                     f"grid in the window {delivered * 1e12:.3f} pC")
        longest = max((result["resistance"] * (result["q_need"] / droop - result["c_decap"]
                                                - QUIET_SHARE * result["c_quiet"]) for result in active), default=0.0)
        lines.append(f"  every square would pass with a window of {max(0.0, longest) * 1e9:.2f} ns")
        lumped_over = [result for result in rail_results if result["ramp"] > droop]
        lines.append(f"  {len(lumped_over)} squares exceed it by the lumped charge balance (dv_lumped_mv, "
                     f"drawn only, which reads low)")
        worst = sorted(active, key=lambda result: -result["droop"])[:WORST_LISTED]
        lines.append(f"  {'x':>6s} {'y':>6s} {'cells':>6s} {'decap pF':>9s} {'Q_need pC':>10s} {'Q_avail pC':>10s}"
                     f" {'R ohm':>8s} {'dV_est mV':>9s} {'margin mV':>9s}  unit")
        for result in worst:
            lines.append(f"  {result['x']:6g} {result['y']:6g} {result['logic']:6d} {result['c_decap'] * 1e12:9.3f}"
                         f" {result['q_need'] * 1e12:10.3f} {result['q_avail'] * 1e12:10.3f}"
                         f" {result['resistance']:8.3f} {result['droop'] * 1e3:9.3f} {result['margin'] * 1e3:9.3f}"
                         f"  {result['unit']}")
        lines.append("")
    (out / f"{prefix}report.txt").write_text(f"written by {GENERATOR}\n\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))

    # Verdict
    for problem in problems:
        print(f"FAIL {problem}")
    for rail in RAILS:
        rail_results = [result for result in results if result["rail"] == rail]
        if not rail_results:
            continue
        worst = max(rail_results, key=lambda result: result["droop"])
        failing = [result for result in rail_results if not result["pass"]]
        for result in failing:
            print(f"FAIL {rail} square ({result['x']:g}, {result['y']:g}): dV_est {result['droop'] * 1e3:.2f} mV "
                  f"over {droop * 1e3:g} mV, Q_need {result['q_need'] * 1e12:.3f} pC, "
                  f"Q_avail {result['q_avail'] * 1e12:.3f} pC")
        word = "FAIL" if failing else "PASS"
        print(f"{word} {rail}: {len(rail_results) - len(failing)} of {len(rail_results)} squares within "
              f"{droop * 1e3:g} mV, worst dV_est {worst['droop'] * 1e3:.2f} mV at ({worst['x']:g}, {worst['y']:g})")
    failed = bool(problems) or any(not result["pass"] for result in results)
    if stand_in:
        print(f"DYNAMIC DROP STAND-IN ONLY{' with failures' if failed else ''}: no verdict, see {table}")
        return 1 if failed else 2
    print(f"DYNAMIC DROP {'FAIL' if failed else 'PASS'}: see {table}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL input: {error}")
        print("DYNAMIC DROP FAIL")
        sys.exit(1)
