#!/usr/bin/env python3
"""Supply current pulses of the cells that draw most of the edge charge, from ngspice, against the droop model's
triangles."""

import argparse
import math
import os
import shutil
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import currents  # noqa: E402
import intrinsic_cap  # noqa: E402
from design import InputError  # noqa: E402

GENERATOR = "scripts/droop/shapes.py"
DECK = os.path.join(HERE, "shapes.cir")
SUPPLY = 1.2
STEP_PS = 0.5
STOP_NS = 11.8

# The timer's slews run from 20% to 80% of the supply (the kit's Liberty thresholds), so an ideal
# ramp takes 1 / 0.6 of the slew from rail to rail.
SLEW_SHARE = 0.6

# Typical slews (ns, rise and fall) are the medians over the 160 MHz timing table of the cell's input pin;
# the clock root takes its own. Loads are in pF.
FLOP_CLOCK_SLEW = (0.044, 0.036)
FLOP_Q_LOAD = 0.010
BUFFER_SLEW = (0.053, 0.045)
BUFFER_LOAD = 0.5
ROOT_SLEW = (0.072, 0.060)
ROOT_WIRE = 0.0346
INVERTER_SLEW = (0.119, 0.101)

# Edges of each fixture's input (ns, rising or not). The flop's D changes while CLK is high, because
# with CLK low its master latch follows D for some 0.3 ns and would spoil the next edge's baseline.
SINGLE_EDGES = [(1.0, True), (3.0, False)]
FLOP_EDGES = [(0.5, True), (2.0, False), (3.5, True), (5.0, False), (6.5, True), (8.0, False), (9.5, True),
              (11.0, False)]
FLOP_DATA = [(1.2, True), (7.2, False)]

# Window of an event around its input edge, and the span before it that gives the leakage baseline
BEFORE_NS = 0.3
BASELINE_NS = 0.1
AFTER_NS = {"flop": 0.65, "single": 1.5}

COLUMNS = ["event", "cell", "rail", "slew_in_ps", "slew_out_ps", "load_ff", "charge_fc", "model_charge_fc",
           "peak_ma", "model_peak_ma", "rule_peak_ma", "fwhm_ps", "model_fwhm_ps", "rule_fwhm_ps", "base_ps",
           "base_over_slew", "peak_offset_ps"]


def ramp(edges, slews, start_high=False):
    """PWL points of a signal with the given edges, each a linear ramp of its 20-80% slew."""
    level = SUPPLY if start_high else 0.0
    points = [(0.0, level)]
    for time, rising in edges:
        full = (slews[0] if rising else slews[1]) / SLEW_SHARE
        begin = time - full / 2
        points.append((begin, level))
        level = SUPPLY if rising else 0.0
        points.append((begin + full, level))
    return " ".join(f"{time:.6g}n {value:g}" for time, value in points)


class Fixture:
    def __init__(self, name, cell, input_pin, output_pin, edges, slews, load, ties, family, related):
        self.name = name
        self.cell = cell
        self.input_pin = input_pin
        self.output_pin = output_pin
        self.edges = edges
        self.slews = slews
        self.load = load
        self.ties = ties
        self.family = family
        self.related = related


def fixtures(library):
    inverter_load = 4 * float(library.pin("sg13g2_inv_1", "A").attr("capacitance"))
    root_load = ROOT_WIRE + float(library.pin("sg13g2_inv_4", "A").attr("capacitance"))
    return [
        Fixture("flop", "sg13g2_sdfrbpq_1", "CLK", "Q", FLOP_EDGES, FLOP_CLOCK_SLEW, FLOP_Q_LOAD,
                {"RESET_B": "high", "SCD": "low", "SCE": "low", "D": "data"}, "flop", "CLK"),
        Fixture("buffer", "sg13g2_buf_8", "A", "X", SINGLE_EDGES, BUFFER_SLEW, BUFFER_LOAD, {}, "single", "A"),
        Fixture("root", "sg13g2_inv_16", "A", "Y", SINGLE_EDGES, ROOT_SLEW, root_load, {}, "single", "A"),
        Fixture("inverter", "sg13g2_inv_1", "A", "Y", SINGLE_EDGES, INVERTER_SLEW, inverter_load, {}, "single",
                "A"),
    ]


def write_deck(folder, items, circuits):
    lines, vectors = [], []
    for item in items:
        if item.cell not in circuits:
            raise InputError(f"{item.cell} has no subcircuit in the cell netlist")
        nodes = []
        for pin in circuits[item.cell]["pins"]:
            if pin == "VDD":
                nodes.append(f"vdd_{item.name}")
            elif pin == "VSS":
                nodes.append(f"vss_{item.name}")
            elif pin == item.input_pin:
                nodes.append(f"in_{item.name}")
            elif pin == item.output_pin:
                nodes.append(f"out_{item.name}")
            elif item.ties.get(pin) == "high":
                nodes.append("tie_high")
            elif item.ties.get(pin) == "low":
                nodes.append("0")
            elif item.ties.get(pin) == "data":
                nodes.append(f"data_{item.name}")
            else:
                raise InputError(f"{item.cell}: pin {pin} has no connection in the fixture")
        lines.append(f"vdd_{item.name} vdd_{item.name} 0 dc {SUPPLY}")
        lines.append(f"vss_{item.name} vss_{item.name} 0 dc 0")
        lines.append(f"vin_{item.name} in_{item.name} 0 pwl({ramp(item.edges, item.slews)})")
        if "data" in item.ties.values():
            lines.append(f"vdata_{item.name} data_{item.name} 0 pwl({ramp(FLOP_DATA, (0.05, 0.05))})")
        lines.append(f"x{item.name} {' '.join(nodes)} {item.cell}")
        lines.append(f"cload_{item.name} out_{item.name} vss_{item.name} {item.load * 1e-12:.6g}")
        vectors += [f"v(in_{item.name})", f"v(out_{item.name})", f"vdd_{item.name}#branch",
                    f"vss_{item.name}#branch"]
        if "data" in item.ties.values():
            vectors.append(f"v(data_{item.name})")
    lines.insert(0, f"vtie tie_high 0 dc {SUPPLY}")
    with open(DECK) as template:
        text = template.read()
    for key in ("@FIXTURES@", "@STEP@", "@STOP@", "@DATA@", "@VECTORS@"):
        if key not in text:
            raise InputError(f"{DECK}: the template lacks {key}")
    data = os.path.join(folder, "shapes.dat")
    text = (text.replace("@FIXTURES@", "\n".join(lines)).replace("@STEP@", f"{STEP_PS:g}p")
            .replace("@STOP@", f"{STOP_NS:g}n").replace("@DATA@", data).replace("@VECTORS@", " ".join(vectors)))
    deck = os.path.join(folder, "shapes.cir")
    with open(deck, "w") as output:
        output.write(text)
    return deck, data, vectors


def simulate(folder, items, circuits, spiceinit):
    # ngspice starts in the folder, so the deck's path must not be relative to ours
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    shutil.copyfile(spiceinit, os.path.join(folder, ".spiceinit"))
    if not shutil.which("ngspice"):
        raise InputError("ngspice is not on PATH")
    deck, data, vectors = write_deck(folder, items, circuits)
    if os.path.exists(data):
        os.remove(data)
    environment = dict(os.environ, PDK="ihp-sg13g2")
    try:
        run = subprocess.run(["ngspice", "-b", deck], cwd=folder, env=environment, capture_output=True, text=True,
                             timeout=1800)
    except subprocess.TimeoutExpired:
        raise InputError("ngspice timed out on the shapes deck") from None
    log = os.path.join(folder, "shapes.log")
    with open(log, "w") as output:
        output.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise InputError(f"ngspice exited {run.returncode}, see {log}")
    if not os.path.isfile(data):
        raise InputError(f"ngspice wrote no {data}, see {log}")
    with open(data) as table:
        header = table.readline().split()
    missing = [vector for vector in vectors if vector not in header]
    if missing:
        raise InputError(f"{data} lacks {', '.join(missing)}, see {log}")
    values = np.loadtxt(data, skiprows=1, ndmin=2)
    if values.shape[1] != len(header) or values.shape[0] < 100 or not np.isfinite(values).all():
        raise InputError(f"{data}: {values.shape[0]} rows of {values.shape[1]} columns, not a full transient")
    return {name: values[:, column] for column, name in enumerate(header)}


# Measurement

def crossing(time, wave, level, begin, end, rising):
    """First time in [begin, end] at which the wave crosses the level in the given direction."""
    chosen = np.flatnonzero((time >= begin) & (time <= end))
    if chosen.size < 2:
        return None
    part, moment = wave[chosen], time[chosen]
    above = part >= level
    hits = np.flatnonzero((above[1:] & ~above[:-1]) if rising else (~above[1:] & above[:-1]))
    if hits.size == 0:
        return None
    first = hits[0]
    span = part[first + 1] - part[first]
    return float(moment[first] + (level - part[first]) / span * (moment[first + 1] - moment[first]))


def pulse(time, current):
    """Charge, peak, time of the peak and width at half height of a current pulse. A rail that only gives
    charge back (a falling output's VDD, fed through the gate overlap from the input) has no width."""
    charge = float(np.trapezoid(current, time))
    top = int(np.argmax(current))
    peak = float(current[top])
    if peak <= 0 or charge <= 0:
        return charge, peak, float(time[top]), None
    half = peak / 2
    left = top
    while left > 0 and current[left - 1] >= half:
        left -= 1
    right = top
    while right < current.size - 1 and current[right + 1] >= half:
        right += 1
    if left == 0 or right == current.size - 1:
        raise InputError(f"a pulse of {peak:.4g} at {time[top]:.4g} ns runs past its window")

    def edge(inner, outer):
        return time[outer] + (half - current[outer]) / (current[inner] - current[outer]) * (time[inner] - time[outer])

    width = float(edge(right, right + 1) - edge(left, left - 1))
    return charge, peak, float(time[top]), width


def triangles(time, shapes):
    wave = np.zeros_like(time)
    for start, peak, end, charge in shapes:
        height = 2 * charge / (end - start)
        rising = (time >= start) & (time <= peak)
        falling = (time > peak) & (time <= end)
        wave[rising] += height * (time[rising] - start) / max(peak - start, 1e-18)
        wave[falling] += height * (end - time[falling]) / max(end - peak, 1e-18)
    return wave


def clock_pin(arrival, charge):
    return (arrival, arrival + currents.CLOCK_PIN_PEAK, arrival + currents.CLOCK_PIN_BASE, charge)


def measure(waves, items, library):
    time = waves["time"]
    rows = []
    for item in items:
        source = waves[f"v(in_{item.name})"]
        output = waves[f"v(out_{item.name})"]
        rails = {"VDD": -waves[f"vdd_{item.name}#branch"], "VSS": waves[f"vss_{item.name}#branch"]}
        for number, (edge_time, rising) in enumerate(item.edges):
            if item.family == "flop" and number == 0:
                continue
            begin, end = edge_time - BEFORE_NS, edge_time + AFTER_NS[item.family]
            input_at = crossing(time * 1e9, source, SUPPLY / 2, begin, end, rising)
            if input_at is None:
                raise InputError(f"{item.name}: the input does not cross half supply after {edge_time} ns")

            # Output transition, if any
            inside = (time * 1e9 >= begin) & (time * 1e9 <= end)
            start_level, end_level = output[inside][0], output[inside][-1]
            toggles = abs(end_level - start_level) > SUPPLY / 2
            out_rising = end_level > start_level
            if item.family == "flop":
                label = f"flop_clk_{'rise' if rising else 'fall'}"
                if rising:
                    label += "_q_" + (("rise" if out_rising else "fall") if toggles else "hold")
                elif toggles:
                    raise InputError(f"{item.name}: Q toggles on the falling clock edge at {edge_time} ns")
                else:
                    data = waves[f"v(data_{item.name})"][int(np.argmin(np.abs(time * 1e9 - edge_time)))]
                    label += "_d_new" if (data > SUPPLY / 2) != (start_level > SUPPLY / 2) else "_d_held"
            else:
                if not toggles or out_rising == (item.cell.startswith("sg13g2_inv") == rising):
                    raise InputError(f"{item.name}: the output does not follow the input edge at {edge_time} ns")
                label = f"{item.name}_out_{'rise' if out_rising else 'fall'}"
            slew_in = (item.slews[0] if rising else item.slews[1])
            shapes, rule = [], []
            slew_out = None
            if toggles:
                low, high = (0.2, 0.8) if out_rising else (0.8, 0.2)
                first = crossing(time * 1e9, output, low * SUPPLY, begin, end, out_rising)
                second = crossing(time * 1e9, output, high * SUPPLY, begin, end, out_rising)
                middle = crossing(time * 1e9, output, SUPPLY / 2, begin, end, out_rising)
                if None in (first, second, middle):
                    raise InputError(f"{item.name}: no full output transition after {edge_time} ns")
                slew_out = second - first
                internal = sum(library.internal_energy(item.cell, item.output_pin, item.related, edge, slew_in,
                                                       item.load) for edge in ("rise", "fall")) / 2
                charge = internal / SUPPLY * 1e3 + (item.load * SUPPLY * 1e3 if out_rising else 0.0)
                if item.family == "flop":
                    clock = library.internal_energy(item.cell, item.input_pin, None, "rise", slew_in) / SUPPLY * 1e3
                    shapes.append((input_at - slew_in / 2, input_at, input_at + slew_in / 2, clock))
                    rule.append(clock_pin(input_at, clock))
                    charge -= clock
                shapes.append((middle - slew_out / 2, middle, middle + slew_out / 2, charge))
                half = currents.OUTPUT_BASE_FACTOR * slew_out / 2
                rule.append((middle - half, middle, middle + half, charge))
                reference, reference_slew = middle, slew_out
            else:
                energy = library.internal_energy(item.cell, item.input_pin, None, "rise" if rising else "fall",
                                                 slew_in)
                shapes.append((input_at - slew_in / 2, input_at, input_at + slew_in / 2, energy / SUPPLY * 1e3))
                rule.append(clock_pin(input_at, energy / SUPPLY * 1e3))
                reference, reference_slew = input_at, slew_in
            window = (time * 1e9 >= begin) & (time * 1e9 <= end)
            moment = time[window] * 1e9
            model = pulse(moment, triangles(moment, shapes) * 1e-3)
            ruled = pulse(moment, triangles(moment, rule) * 1e-3)
            if model[3] is None or ruled[3] is None:
                raise InputError(f"{label}: the model's pulse has no peak")
            for rail, current in rails.items():
                baseline = current[(time * 1e9 >= begin) & (time * 1e9 < begin + BASELINE_NS)]
                if baseline.size == 0:
                    raise InputError(f"{label}: no samples before the edge")
                try:
                    charge_fc, peak_ma, peak_at, width = pulse(moment, (current[window] - baseline.mean()) * 1e3)
                except InputError as error:
                    raise InputError(f"{label} {rail}: {error}") from None
                charge_fc *= 1e3
                if width is None:
                    rows.append([label, item.cell, rail, f"{slew_in * 1e3:.1f}",
                                 "-" if slew_out is None else f"{slew_out * 1e3:.1f}", f"{item.load * 1e3:.2f}",
                                 f"{charge_fc:.2f}", f"{model[0] * 1e3:.2f}", f"{peak_ma:.3f}",
                                 f"{model[1]:.3f}", f"{ruled[1]:.3f}", "-", f"{model[3] * 1e3:.1f}",
                                 f"{ruled[3] * 1e3:.1f}", "-", "-", "-"])
                    continue
                base = 2 * charge_fc / peak_ma
                rows.append([label, item.cell, rail, f"{slew_in * 1e3:.1f}",
                             "-" if slew_out is None else f"{slew_out * 1e3:.1f}", f"{item.load * 1e3:.2f}",
                             f"{charge_fc:.2f}", f"{model[0] * 1e3:.2f}", f"{peak_ma:.3f}", f"{model[1]:.3f}",
                             f"{ruled[1]:.3f}", f"{width * 1e3:.1f}", f"{model[3] * 1e3:.1f}",
                             f"{ruled[3] * 1e3:.1f}", f"{base:.1f}",
                             f"{base / (reference_slew * 1e3):.2f}", f"{(peak_at - reference) * 1e3:.1f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the deck, its log and the table")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    args = parser.parse_args()
    try:
        kit = intrinsic_cap.kit_paths()
        library = currents.CellLibrary(args.liberty)
        circuits = intrinsic_cap.read_subcircuits(kit["spice"])
        items = fixtures(library)
        waves = simulate(os.path.join(args.out, "ngspice"), items, circuits, kit["spiceinit"])
        rows = measure(waves, items, library)
    except (InputError, intrinsic_cap.InputError, OSError, ValueError) as error:
        print(f"SHAPES ERROR: {error}", file=sys.stderr)
        sys.exit(1)
    expected = {"flop_clk_rise_q_rise", "flop_clk_rise_q_fall", "flop_clk_rise_q_hold", "flop_clk_fall_d_held",
                "flop_clk_fall_d_new",
                "buffer_out_rise", "buffer_out_fall", "root_out_rise", "root_out_fall", "inverter_out_rise",
                "inverter_out_fall"}
    missing = expected - {row[0] for row in rows}
    if missing:
        print(f"SHAPES ERROR: no measurement of {', '.join(sorted(missing))}", file=sys.stderr)
        sys.exit(1)
    table = os.path.join(args.out, "shapes.tsv")
    with open(table, "w") as output:
        output.write(f"# generated by {GENERATOR} from ngspice on {os.path.basename(DECK)}, typical models, "
                     f"{SUPPLY} V, 25 C; model: triangles of the pin's slew at the Liberty charge; rule: widths of "
                     f"scripts/droop/currents.py\n")
        output.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    widths = [len(column) for column in COLUMNS]
    for row in [COLUMNS] + rows:
        print("  ".join(value.rjust(width) for value, width in zip(row, widths)))
    print(table)


if __name__ == "__main__":
    main()
