#!/usr/bin/env python3
"""Supply capacitance of the standard cells that make most of the placed area, measured in ngspice."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "activity"))
import design  # noqa: E402

GENERATOR = "scripts/droop/intrinsic_cap.py"
DECK = os.path.join(HERE, "intrinsic_cap.cir")
AREA_SHARE = 0.80
FREQUENCY = 100e6
SUPPLY_PINS = ("VDD", "VSS")

# The deck measures sg13g2_decap_4 as well, which must come out at release 1.6's AC value at
# 1.2 V and 25 C, to show that the deck's bias and units are right.
CONTROL_CELL = "sg13g2_decap_4"
CONTROL_FF = 17.92
CONTROL_TOLERANCE = 0.02
COLUMNS = ["cell", "width_um", "height_um", "placed", "area_share", "measured", "low_ff", "high_ff", "cap_ff",
           "source"]


class InputError(Exception):
    pass


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise InputError("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2")
    return {"lef": os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            "spice": os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice"),
            "spiceinit": os.path.join(kit, "libs.tech", "ngspice", ".spiceinit")}


def is_fill(cell):
    return re.fullmatch(r"sg13g2_fill_\d+", cell) is not None


def is_macro(cell):
    return cell.startswith("RM_IHPSG13_")


def is_decap(cell):
    return re.fullmatch(r"sg13g2_decap_\d+", cell) is not None


def read_subcircuits(path):
    """Pins and device count of every subcircuit of the cell netlist."""
    circuits = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            keyword = words[0].lower()
            if keyword == ".subckt":
                name = words[1]
                circuits[name] = {"pins": words[2:], "devices": 0}
            elif keyword == ".ends":
                name = None
            elif name and words[0][0].upper() in "XMRCD":
                circuits[name]["devices"] += 1
    if not circuits:
        raise InputError(f"{path}: no subcircuits")
    return circuits


# Placed area

def placed_cells(def_path, lef_path):
    sizes, directions = design.read_lef([lef_path])
    _, placed = design.read_def(def_path)
    # The SRAM macros get no capacitance, as the kit's views give them none.
    counts = Counter(cell for cell, _ in placed.values() if not is_macro(cell))
    return counts, sizes, directions


def choose(counts, sizes):
    """Cell types by placed area, largest first, until they hold the share of the logic area."""
    logic = {cell: count for cell, count in counts.items()
             if cell in sizes and not is_fill(cell) and not is_decap(cell)}
    unknown = [cell for cell in counts if cell not in sizes]
    if unknown:
        raise InputError(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    area = {cell: count * sizes[cell][0] * sizes[cell][1] for cell, count in logic.items()}
    total = sum(area.values())
    chosen = []
    covered = 0.0
    for cell in sorted(area, key=lambda c: (-area[c], c)):
        if covered >= AREA_SHARE * total:
            break
        chosen.append(cell)
        covered += area[cell]
    return chosen, area, total


# Measurement

def write_deck(folder, cells, circuits, directions):
    instances, measures = [], []
    for cell in cells:
        if cell not in circuits:
            raise InputError(f"{cell} has no subcircuit in the cell netlist")
        pins = circuits[cell]["pins"]
        for supply in SUPPLY_PINS:
            if supply not in pins:
                raise InputError(f"{cell}: the subcircuit has no {supply} pin")
        for level in ("low", "high"):
            tag = f"{cell}_{level}"
            nodes = []
            for pin in pins:
                if pin == "VDD":
                    nodes.append(f"vdd_{tag}")
                elif pin == "VSS":
                    nodes.append("0")
                else:
                    direction = directions.get(cell, {}).get(pin)
                    if direction is None:
                        raise InputError(f"{cell}: the LEF gives no direction of pin {pin}")
                    nodes.append(f"in_{level}" if direction == "input" else f"{pin.lower()}_{tag}")
            instances.append(f"v{tag} vdd_{tag} 0 dc 1.2 ac 1")
            instances.append(f"x{tag} {' '.join(nodes)} {cell}")
            measures.append(f"let cap = -imag(i(v{tag})) / (2 * pi * {FREQUENCY:g})")
            measures.append(f"echo \"CAP {cell} {level} $&cap\"")
    with open(DECK) as template:
        text = template.read()
    if "@INSTANCES@" not in text or "@MEASURES@" not in text:
        raise InputError(f"{DECK}: the template lacks @INSTANCES@ or @MEASURES@")
    text = text.replace("@INSTANCES@", "\n".join(instances)).replace("@MEASURES@", "\n".join(measures))
    deck = os.path.join(folder, "intrinsic_cap.cir")
    with open(deck, "w") as output:
        output.write(text)
    return deck


def measure(folder, cells, circuits, directions, spiceinit):
    # ngspice starts in the folder, so the deck's path must not be relative to ours
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)

    # ngspice takes the kit's search path from a .spiceinit in the folder it starts in.
    shutil.copyfile(spiceinit, os.path.join(folder, ".spiceinit"))
    if not shutil.which("ngspice"):
        raise InputError("ngspice is not on PATH")
    deck = write_deck(folder, cells, circuits, directions)
    environment = dict(os.environ, PDK="ihp-sg13g2")
    try:
        run = subprocess.run(["ngspice", "-b", deck], cwd=folder, env=environment, capture_output=True, text=True,
                             timeout=900)
    except subprocess.TimeoutExpired:
        raise InputError("ngspice timed out on the intrinsic capacitance deck") from None
    log = os.path.join(folder, "intrinsic_cap.log")
    with open(log, "w") as output:
        output.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise InputError(f"ngspice exited {run.returncode}, see {log}")
    values = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] != ["CAP"]:
            continue
        if len(words) != 4:
            raise InputError(f"ngspice: unparsed result '{line.strip()}'")
        try:
            value = float(words[3])
        except ValueError:
            raise InputError(f"ngspice: unparsed value in '{line.strip()}'") from None
        if not math.isfinite(value) or value <= 0:
            raise InputError(f"ngspice: {words[1]} {words[2]}: capacitance {value} is not positive")
        values[(words[1], words[2])] = value * 1e15
    missing = [f"{cell} {level}" for cell in cells for level in ("low", "high") if (cell, level) not in values]
    if missing:
        raise InputError(f"ngspice gave no capacitance for {', '.join(missing[:5])}, see {log}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="folder of the table, the deck and its log")
    args = parser.parse_args()
    try:
        run(args)
    except (InputError, design.InputError, OSError) as error:
        print(f"INTRINSIC ERROR: {error}", file=sys.stderr)
        sys.exit(1)


def run(args):
    kit = kit_paths()
    counts, sizes, directions = placed_cells(args.def_path, kit["lef"])
    circuits = read_subcircuits(kit["spice"])
    chosen, area, total = choose(counts, sizes)
    values = measure(os.path.join(args.out, "ngspice"), chosen + [CONTROL_CELL], circuits, directions,
                     kit["spiceinit"])
    control = min(values[(CONTROL_CELL, "low")], values[(CONTROL_CELL, "high")])
    if abs(control - CONTROL_FF) > CONTROL_TOLERANCE * CONTROL_FF:
        raise InputError(f"the deck gives {CONTROL_CELL} {control:.3f} fF, release 1.6 measured {CONTROL_FF} fF")

    # The rest of the logic cells take the density of the measured ones, weighted by placement.
    measured_area = sum(area[cell] for cell in chosen)
    measured_cap = sum(counts[cell] * min(values[(cell, "low")], values[(cell, "high")]) for cell in chosen)
    density = measured_cap / measured_area

    table = os.path.join(args.out, "intrinsic_cap.tsv")
    with open(table, "w") as output:
        output.write(f"# generated by {GENERATOR} from ngspice on {os.path.basename(DECK)}, typical models, 1.2 V, "
                     f"25 C, AC at {FREQUENCY / 1e6:g} MHz, layout {args.def_path}\n")
        output.write(f"# {len(chosen)} measured cell types hold {measured_area / total:.1%} of the logic cells' "
                     f"placed area; the others take {density:.4f} fF/um2; {CONTROL_CELL} measures {control:.3f} fF\n")
        output.write("\t".join(COLUMNS) + "\n")
        for cell in sorted(counts, key=lambda c: (-area.get(c, 0.0), c)):
            width, height = sizes[cell]
            share = area.get(cell, 0.0) / total
            if cell in chosen:
                low, high = values[(cell, "low")], values[(cell, "high")]
                row = [f"{low:.4f}", f"{high:.4f}", f"{min(low, high):.4f}", "ngspice"]
            elif is_decap(cell):
                row = ["-", "-", "-", "decap"]
            elif is_fill(cell) or circuits.get(cell, {}).get("devices", 1) == 0:
                row = ["-", "-", "0", "no devices"]
            else:
                row = ["-", "-", f"{density * width * height:.4f}", "by area"]
            output.write("\t".join([cell, f"{width:g}", f"{height:g}", str(counts[cell]), f"{share:.5f}",
                                    "yes" if cell in chosen else "no", *row]) + "\n")
    print(f"{len(chosen)} cell types measured, {measured_area / total:.1%} of the logic area, "
          f"{density:.4f} fF/um2 for the rest; {table}")


if __name__ == "__main__":
    main()
