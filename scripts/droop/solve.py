#!/usr/bin/env python3
"""Transient of one rail of the supply grid with the currents and capacitances of a droop case."""

import argparse
import json
import math
import sys
import time
from pathlib import Path

import numpy as np
import scipy.sparse as sparse

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grid  # noqa: E402

InputError = grid.InputError
MODES = ("func", "shift", "mbist")
GRADES = ("133", "160")
CAP_KINDS = ("decap", "intrinsic", "quiet_net")
GENERATOR = "scripts/droop/solve.py"
NARROW = 4


# Case folder

class Case:
    def __init__(self):
        self.name = None
        self.grade = None
        self.period = None
        self.t0 = None
        self.duration = None
        self.mode = None
        self.pulse_instance = None
        self.pulse_times = None
        self.pulse_charge = None
        self.pulse_kind = None
        self.cap = None
        self.dc = None


def table_lines(path, header):
    path = grid.need(path, "case table")
    seen_header = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            continue
        if not seen_header:
            if line.split("\t") != header:
                raise InputError(f"{path}:{number}: header is not '{chr(9).join(header)}'")
            seen_header = True
            continue
        cells = line.split("\t")
        if len(cells) != len(header):
            raise InputError(f"{path}:{number}: {len(cells)} fields, not {len(header)}")
        yield number, cells
    if not seen_header:
        raise InputError(f"{path}: no header line")


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: unparsed number '{text}'") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def instance_index(name, index_of, where):
    index = index_of.get(name)
    if index is None:
        raise InputError(f"{where}: unknown instance '{name}'")
    return index


def read_case(folder, names):
    folder = Path(folder)
    case = Case()
    index_of = {str(name): number for number, name in enumerate(names)}

    path = grid.need(folder / "case.json", "case description")
    try:
        description = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    expected = {"name": str, "grade": str, "period_ns": (int, float), "t0_ns": (int, float),
                "duration_ns": (int, float), "mode": str}
    if not isinstance(description, dict) or set(description) != set(expected):
        raise InputError(f"{path}: keys must be exactly {', '.join(expected)}")
    for key, kind in expected.items():
        if not isinstance(description[key], kind) or isinstance(description[key], bool):
            raise InputError(f"{path}: {key} has the wrong type")
    if description["grade"] not in GRADES:
        raise InputError(f"{path}: grade '{description['grade']}' is not one of {', '.join(GRADES)}")
    if description["mode"] not in MODES:
        raise InputError(f"{path}: mode '{description['mode']}' is not one of {', '.join(MODES)}")
    if not description["duration_ns"] > 0 or not description["period_ns"] > 0:
        raise InputError(f"{path}: period and duration must be positive")
    case.name = description["name"]
    case.grade = description["grade"]
    case.period = description["period_ns"] * 1e-9
    case.t0 = description["t0_ns"] * 1e-9
    case.duration = description["duration_ns"] * 1e-9
    case.mode = description["mode"]

    instances, times, charges, kinds = [], [], [], []
    pulses = folder / "pulses.tsv"
    for number, cells in table_lines(pulses, ["instance", "start_ns", "peak_ns", "end_ns", "charge_fc", "kind"]):
        where = f"{pulses}:{number}"
        start, peak, end, charge = (finite(text, where) for text in cells[1:5])
        if not start <= peak <= end or end <= start:
            raise InputError(f"{where}: times must run start <= peak <= end with end after start")
        if charge < 0:
            raise InputError(f"{where}: negative charge")
        if not cells[5]:
            raise InputError(f"{where}: no kind")
        instances.append(instance_index(cells[0], index_of, where))
        times.append((start * 1e-9, peak * 1e-9, end * 1e-9))
        charges.append(charge * 1e-15)
        kinds.append(cells[5])
    case.pulse_instance = np.array(instances, dtype=np.int64)
    case.pulse_times = np.array(times, dtype=float).reshape(-1, 3)
    case.pulse_charge = np.array(charges, dtype=float)
    case.pulse_kind = np.array(kinds, dtype=str)

    case.cap = np.zeros(len(names))
    caps = folder / "caps.tsv"
    for number, cells in table_lines(caps, ["instance", "cap_ff", "kind"]):
        where = f"{caps}:{number}"
        value = finite(cells[1], where)
        if value < 0:
            raise InputError(f"{where}: negative capacitance")
        if cells[2] not in CAP_KINDS:
            raise InputError(f"{where}: kind '{cells[2]}' is not one of {', '.join(CAP_KINDS)}")
        case.cap[instance_index(cells[0], index_of, where)] += value * 1e-15

    case.dc = np.zeros(len(names))
    dc = folder / "dc.tsv"
    for number, cells in table_lines(dc, ["instance", "current_ua"]):
        where = f"{dc}:{number}"
        value = finite(cells[1], where)
        if value < 0:
            raise InputError(f"{where}: negative current")
        case.dc[instance_index(cells[0], index_of, where)] += value * 1e-6
    return case


# Sources on the step grid

def sample_pulses(case, begin, step, count):
    """Samples of every pulse at t = begin + k x step, as a sparse (steps x instances) matrix in A.

    A triangle's samples are scaled so that their trapezoidal sum equals its charge exactly, and
    a pulse that falls between two samples is put whole on the sample nearest its peak. Samples
    after the last step are dropped, so a pulse that runs past the window's end keeps only the
    charge that it draws inside the window.
    """
    rows, columns, values = [], [], []
    lumped = 0
    outside = 0.0
    for instance, (start, peak, end), charge in zip(case.pulse_instance, case.pulse_times, case.pulse_charge):
        if charge == 0:
            continue
        samples = np.arange(max(math.ceil((start - begin) / step - 1e-9), 0), math.floor((end - begin) / step + 1e-9) + 1)
        times = begin + samples * step
        shape = np.where(times <= peak,
                         (times - start) / (peak - start) if peak > start else 1.0,
                         (end - times) / (end - peak) if end > peak else 1.0)
        shape = np.clip(shape, 0.0, None)
        total = shape.sum() * step
        if len(samples) == 0 or total <= 0:
            samples, shape, total = np.array([max(int(round((peak - begin) / step)), 0)]), np.array([1.0]), step
            lumped += 1
        current = shape * (charge / total)
        inside = samples < count
        outside += float(current[~inside].sum() * step)
        rows.append(samples[inside])
        columns.append(np.full(int(inside.sum()), instance))
        values.append(current[inside])
    if rows:
        rows, columns, values = np.concatenate(rows), np.concatenate(columns), np.concatenate(values)
    matrix = sparse.csr_matrix((values, (rows, columns)), shape=(count, len(case.cap)))
    return matrix, lumped, outside


# Solver

class Transient:
    """Nodal analysis of one rail: ideal taps, capacitors to the ideal reference, currents drawn at nodes.

    The trapezoidal rule is the default because it is second order, and the nodes without
    capacitance stay exact at every step when it starts from a DC solution. Backward Euler can be
    chosen where the damping of very fast modes matters more than accuracy.
    """

    def __init__(self, rail, node_cap, step, method="trapezoidal"):
        if method not in ("trapezoidal", "euler"):
            raise InputError(f"unknown method {method}")
        if step <= 0 or not math.isfinite(step):
            raise InputError("the time step must be positive")
        if np.any(node_cap < 0) or not np.all(np.isfinite(node_cap)):
            raise InputError(f"{rail.rail}: a node capacitance is negative or not finite")
        self.rail = rail
        self.step = step
        self.method = method
        self.cap = node_cap[rail.free]
        self.factor = (2.0 if method == "trapezoidal" else 1.0) / step
        system = rail.conductance + sparse.diags(self.factor * self.cap, format="csc")
        self.lu = grid.factor(system)

    def run(self, current_at, count, initial_current, observe):
        """Steps from the DC solution of initial_current through count - 1 steps.

        current_at(k) gives the drawn current of every node at step k (A), and observe(k, drop)
        sees the drop of every node (V) at each step, the first included.
        """
        rail = self.rail
        free = rail.free
        drop = np.zeros(rail.count)
        drop[free] = rail.dc().solve(initial_current[free])
        observe(0, drop)
        state = drop[free].copy()
        charge_current = initial_current[free] - rail.conductance @ state
        weight = self.factor * self.cap
        for number in range(1, count):
            current = current_at(number)[free]
            if self.method == "trapezoidal":
                following = self.lu.solve(current + weight * state + charge_current)
                charge_current = weight * (following - state) - charge_current
            else:
                following = self.lu.solve(current + weight * state)
            state = following
            drop[free] = state
            observe(number, drop)


class Worst:
    """Worst drop over the steps and the step where it is reached, for nodes and instances.

    A cell sits on one node, so its worst is that node's; only instances on several nodes (the
    macros, on one node per supply pin) are followed step by step.
    """

    def __init__(self, rail, watch=None, count=0):
        self.rail = rail
        self.node = None
        self.node_step = np.zeros(rail.count, dtype=np.int64)
        counts = np.bincount(rail.att_inst, minlength=len(rail.names))
        self.attached = counts > 0
        self.spread = np.nonzero(counts > 1)[0]
        self.spread_map = rail.instance_map[:, self.spread].T.tocsr()
        self.spread_weight = np.asarray(self.spread_map.sum(axis=1)).ravel()
        self.spread_worst = np.full(len(self.spread), -np.inf)
        self.spread_step = np.zeros(len(self.spread), dtype=np.int64)
        self.per_step = np.zeros(count)
        self.watch = watch
        self.waves = None if watch is None else np.zeros((count, len(watch)))

    def __call__(self, number, drop):
        if self.node is None:
            self.node = drop.copy()
        else:
            higher = drop > self.node
            self.node[higher] = drop[higher]
            self.node_step[higher] = number
        if len(self.spread):
            value = (self.spread_map @ drop) / self.spread_weight
            higher = value > self.spread_worst
            self.spread_worst[higher] = value[higher]
            self.spread_step[higher] = number
        self.per_step[number] = drop.max()
        if self.waves is not None:
            self.waves[number] = drop[self.watch]

    def instances(self):
        worst = np.full(len(self.attached), np.nan)
        step = np.zeros(len(self.attached), dtype=np.int64)
        single = self.rail.att_inst
        worst[single] = self.node[self.rail.att_node]
        step[single] = self.node_step[self.rail.att_node]
        worst[self.spread] = self.spread_worst
        step[self.spread] = self.spread_step
        return worst, step


class TapCurrents:
    """Current that each ideal tap feeds into the rail at every step, from its resistors' drops."""

    def __init__(self, rail, count):
        tapped = np.zeros(rail.count, dtype=np.int64) - 1
        tapped[rail.taps] = np.arange(len(rail.taps))
        rows, columns, values = [], [], []
        for near, far in ((rail.a, rail.b), (rail.b, rail.a)):
            into = (tapped[near] >= 0) & (tapped[far] < 0)
            rows.append(tapped[near][into])
            columns.append(far[into])
            values.append(1.0 / rail.ohm[into])
        self.matrix = sparse.csr_matrix((np.concatenate(values), (np.concatenate(rows), np.concatenate(columns))),
                                        shape=(len(rail.taps), rail.count))
        self.places = [(float(rail.x[node]), float(rail.y[node])) for node in rail.taps]
        self.waves = np.zeros((count, len(rail.taps)))

    def __call__(self, number, drop):
        self.waves[number] = self.matrix @ drop


def run_case(rail, case, step=10e-12, method="trapezoidal", scale=1.0, watch=None, width_scale=1.0):
    """Transient of one rail for a case; currents (pulses and DC) are multiplied by scale.

    width_scale stretches every pulse about its peak, for the sensitivity to the pulse shapes.
    """
    if width_scale <= 0:
        raise InputError("the width scale must be positive")
    if width_scale != 1.0 and len(case.pulse_times):
        peaks = case.pulse_times[:, 1:2]
        case.pulse_times = peaks + (case.pulse_times - peaks) * width_scale
    # The first step is the DC start, so it must come before every pulse.
    first = float(case.pulse_times[:, 0].min()) if len(case.pulse_times) else step
    begin = 0.0 if first >= step else (math.floor(first / step) - 1) * step
    count = int(math.floor((case.duration - begin) / step + 1e-9)) + 1
    samples, lumped, outside = sample_pulses(case, begin, step, count)
    samples = (samples * scale).tocsr()
    dc_nodes = rail.instance_map @ (case.dc * scale)
    node_cap = rail.instance_map @ case.cap
    started = time.time()
    transient = Transient(rail, node_cap, step, method)
    factored = time.time() - started

    drawn = np.zeros(samples.shape[1])

    def current_at(number):
        start, end = samples.indptr[number], samples.indptr[number + 1]
        if start == end:
            return dc_nodes
        drawn[:] = 0.0
        drawn[samples.indices[start:end]] = samples.data[start:end]
        return dc_nodes + rail.instance_map @ drawn

    worst = Worst(rail, watch, count)
    taps = TapCurrents(rail, count)

    def observe(number, drop):
        worst(number, drop)
        taps(number, drop)

    transient.run(current_at, count, dc_nodes, observe)
    return {
        "taps": taps, "width_scale": width_scale,
        "begin": begin, "step": step, "count": count, "lumped": lumped, "outside": outside * scale, "worst": worst,
        "narrow": int(np.count_nonzero(case.pulse_times[:, 2] - case.pulse_times[:, 0] < NARROW * step)),
        "factor_seconds": factored, "seconds": time.time() - started,
        "charge": float(samples.sum() * step), "node_cap": node_cap,
    }


# Results

def hierarchy(name):
    return name.split("/", 1)[0] if "/" in name else "(top)"


def instance_places(rail):
    weights = rail.instance_map.T @ np.ones(rail.count)
    with np.errstate(invalid="ignore", divide="ignore"):
        x = (rail.instance_map.T @ rail.x) / weights
        y = (rail.instance_map.T @ rail.y) / weights
    return x, y


def square_table(rail, case, outcome, scale):
    """Worst instance of every 100 um square, with the hierarchy that draws most charge there."""
    worst = outcome["worst"]
    values, steps = worst.instances()
    x, y = instance_places(rail)
    names = [str(name) for name in rail.names]
    charge = np.bincount(case.pulse_instance, weights=case.pulse_charge, minlength=len(names)) * scale
    column, row = grid.squares_of(x, y)
    table = {}
    for index in np.nonzero(worst.attached)[0]:
        key = (int(column[index]), int(row[index]))
        entry = table.setdefault(key, {"worst": -1.0, "instance": None, "step": 0, "charge": {}})
        if values[index] > entry["worst"]:
            entry.update(worst=float(values[index]), instance=names[index], step=int(steps[index]))
        prefix = hierarchy(names[index])
        entry["charge"][prefix] = entry["charge"].get(prefix, 0.0) + charge[index]
    return table


def time_of(outcome, step_number):
    return (outcome["begin"] + step_number * outcome["step"]) * 1e9


def write_results(out, rail, case, outcome, scale, method):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    name = rail.rail
    worst = outcome["worst"]
    values, steps = worst.instances()
    names = [str(entry) for entry in rail.names]
    x, y = instance_places(rail)
    header = (f"# {GENERATOR}: case {case.name}, rail {name}, scale {scale}, pulse widths x {outcome['width_scale']:g}, "
              f"step {outcome['step'] * 1e12:g} ps, {method}\n")

    with open(out / f"{name}_instances.tsv", "w") as handle:
        handle.write(header)
        handle.write("instance\tx_um\ty_um\tworst_mv\tat_ns\n")
        for index in np.argsort(-np.nan_to_num(values, nan=-1.0)):
            if not worst.attached[index]:
                continue
            handle.write(f"{names[index]}\t{x[index]:.3f}\t{y[index]:.3f}\t{values[index] * 1e3:.4f}\t"
                         f"{time_of(outcome, steps[index]):.3f}\n")

    np.savez_compressed(out / f"{name}_nodes.npz", layer=rail.layer, x=rail.x, y=rail.y,
                        worst_v=worst.node, at_ns=time_of(outcome, worst.node_step), metals=np.array(grid.METALS + ("pin",)))

    table = square_table(rail, case, outcome, scale)
    with open(out / f"{name}_squares.tsv", "w") as handle:
        handle.write(header)
        handle.write("x_um\ty_um\tworst_mv\tat_ns\tinstance\thierarchy_by_charge\n")
        for (column, row), entry in sorted(table.items(), key=lambda item: -item[1]["worst"]):
            ranked = sorted(entry["charge"].items(), key=lambda item: -item[1])
            listed = ", ".join(prefix for prefix, value in ranked[:3])
            handle.write(f"{column * grid.SQUARE:.0f}\t{row * grid.SQUARE:.0f}\t{entry['worst'] * 1e3:.4f}\t"
                         f"{time_of(outcome, entry['step']):.3f}\t{entry['instance']}\t{listed}\n")

    die = rail.die
    shape = (int(math.ceil(die[3] / grid.SQUARE)), int(math.ceil(die[2] / grid.SQUARE)))
    picture = np.full(shape, np.nan)
    for (column, row), entry in table.items():
        if 0 <= row < shape[0] and 0 <= column < shape[1]:
            picture[row, column] = entry["worst"]
    grid.write_map(out / f"{name}_map.png", picture)

    taps = outcome["taps"]
    with open(out / f"{name}_taps.tsv", "w") as handle:
        handle.write(header)
        handle.write("# current that each tap feeds into the rail, in mA\n")
        handle.write("time_ns\t" + "\t".join(f"tap_{x:.2f}_{y:.2f}" for x, y in taps.places) + "\n")
        for number in range(outcome["count"]):
            handle.write(f"{time_of(outcome, number):.3f}\t" + "\t".join(f"{value * 1e3:.4f}" for value in taps.waves[number]) + "\n")

    node_at = int(np.argmax(worst.node))
    summary = {
        "generator": GENERATOR, "case": case.name, "rail": name, "grade": case.grade, "mode": case.mode,
        "scale": scale, "step_ps": outcome["step"] * 1e12, "method": method, "steps": outcome["count"],
        "begin_ns": outcome["begin"] * 1e9, "charge_pc": outcome["charge"] * 1e12, "charge_after_window_pc": outcome["outside"] * 1e12,
        "lumped_pulses": outcome["lumped"], "narrow_pulses": outcome["narrow"],
        "worst_mv": float(worst.node[node_at] * 1e3), "worst_at_ns": time_of(outcome, worst.node_step[node_at]),
        "worst_node": [grid.METALS[rail.layer[node_at]] if rail.layer[node_at] < len(grid.METALS) else "pin",
                       float(rail.x[node_at]), float(rail.y[node_at])],
        "initial_worst_mv": float(worst.per_step[0] * 1e3),
        "seconds": round(outcome["seconds"], 2), "width_scale": outcome["width_scale"],
        "taps": [{"x_um": x, "y_um": y, "peak_ma": float(taps.waves[:, index].max() * 1e3),
                  "charge_pc": float(taps.waves[:, index].sum() * outcome["step"] * 1e12)}
                 for index, (x, y) in enumerate(taps.places)],
    }
    (out / f"{name}_summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return summary, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="grid model (.npz) of scripts/droop/grid.py build")
    parser.add_argument("case", help="case folder")
    parser.add_argument("rail", choices=grid.RAILS)
    parser.add_argument("--out", required=True, help="folder for the results")
    parser.add_argument("--step-ps", type=float, default=10.0)
    parser.add_argument("--method", choices=("trapezoidal", "euler"), default="trapezoidal")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
    arguments = parser.parse_args()
    try:
        model = grid.load(arguments.model)
        rail = grid.Rail(model, arguments.rail)
        case = read_case(arguments.case, rail.names)
        outcome = run_case(rail, case, arguments.step_ps * 1e-12, arguments.method, arguments.scale)
        summary, table = write_results(arguments.out, rail, case, outcome, arguments.scale, arguments.method)
    except InputError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 2
    print(f"{summary['case']} {summary['rail']}: worst drop {summary['worst_mv']:.3f} mV at "
          f"{summary['worst_at_ns']:.3f} ns, {summary['steps']} steps in {summary['seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
