#!/usr/bin/env python3
"""Transient of both rails for droop case folders, judged against the block's budget of 32 mV a rail."""

import os

# One thread a process for the numerical libraries, set before they load, so that runs repeat
# exactly and --jobs decides the load alone.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS", "NUMEXPR_NUM_THREADS",
                 "VECLIB_MAXIMUM_THREADS", "BLIS_NUM_THREADS"):
    os.environ[variable] = "1"

import argparse  # noqa: E402
import concurrent.futures  # noqa: E402
import json  # noqa: E402
import multiprocessing  # noqa: E402
import re  # noqa: E402
import sys  # noqa: E402
import time  # noqa: E402
from pathlib import Path  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grid  # noqa: E402
import solve  # noqa: E402

BUDGET_MV = 32.0
LISTED = 5

_cache = {}


def rail_of(model_path, rail):
    key = (model_path, rail)
    if key not in _cache:
        if model_path not in _cache:
            _cache[model_path] = grid.load(model_path)
        _cache[key] = grid.Rail(_cache[model_path], rail)
    return _cache[key]


def task(model_path, case_dir, rail_name, out_dir, step, method, scale, width_scale):
    try:
        rail = rail_of(model_path, rail_name)
        case = solve.read_case(case_dir, rail.names)
        outcome = solve.run_case(rail, case, step, method, scale, width_scale=width_scale)
        summary, table = solve.write_results(out_dir, rail, case, outcome, scale, method)
    except grid.InputError as error:
        return {"error": str(error), "case_dir": case_dir, "rail": rail_name}
    worst = outcome["worst"]
    order = worst.node.argsort()[::-1][:LISTED]
    summary["worst_nodes"] = [
        [grid.METALS[rail.layer[index]] if rail.layer[index] < len(grid.METALS) else "pin",
         float(rail.x[index]), float(rail.y[index]), float(worst.node[index] * 1e3),
         solve.time_of(outcome, worst.node_step[index])] for index in order]
    squares = sorted(table.items(), key=lambda item: -item[1]["worst"])[:LISTED]
    summary["worst_squares"] = [
        [column * grid.SQUARE, row * grid.SQUARE, entry["worst"] * 1e3, entry["instance"],
         ", ".join(prefix for prefix, value in sorted(entry["charge"].items(), key=lambda item: -item[1])[:3])]
        for (column, row), entry in squares]
    summary["case_dir"] = case_dir
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="grid model (.npz of grid.py build, or a small network .txt)")
    parser.add_argument("cases", nargs="+", help="case folders")
    parser.add_argument("--out", required=True, help="results go to OUT/CASE/")
    parser.add_argument("--scale", type=float, required=True, help="factor on every current, written into every result")
    parser.add_argument("--width-scale", type=float, default=1.0, help="stretch of every pulse about its peak")
    parser.add_argument("--budget-mv", type=float, default=BUDGET_MV)
    parser.add_argument("--step-ps", type=float, default=10.0)
    parser.add_argument("--method", choices=("trapezoidal", "euler"), default="trapezoidal")
    parser.add_argument("--jobs", type=int, default=1, help="cases run in this many processes")
    arguments = parser.parse_args()
    if arguments.jobs < 1 or arguments.scale <= 0 or arguments.step_ps <= 0 or arguments.width_scale <= 0:
        print("FAIL: --jobs, --scale, --width-scale and --step-ps must be positive", file=sys.stderr)
        return 2

    started = time.time()
    jobs = []
    names = set()
    for case_dir in arguments.cases:
        description = Path(case_dir) / "case.json"
        try:
            name = json.loads(grid.need(description, "case description").read_text())["name"]
        except (grid.InputError, json.JSONDecodeError, KeyError, TypeError) as error:
            print(f"FAIL: {case_dir}: {error}", file=sys.stderr)
            return 2
        if not isinstance(name, str) or not re.fullmatch(r"[A-Za-z0-9_.+-]+", name) or name in (".", ".."):
            print(f"FAIL: {case_dir}: case name {name!r} can't be a folder name", file=sys.stderr)
            return 2
        if name in names:
            print(f"FAIL: two cases are named {name}", file=sys.stderr)
            return 2
        names.add(name)
        for rail in grid.RAILS:
            jobs.append((str(Path(arguments.model)), str(case_dir), rail, str(Path(arguments.out) / name),
                         arguments.step_ps * 1e-12, arguments.method, arguments.scale, arguments.width_scale))

    if arguments.jobs == 1:
        results = [task(*job) for job in jobs]
    else:
        context = multiprocessing.get_context("spawn")
        with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs, mp_context=context) as pool:
            results = list(pool.map(task, *zip(*jobs)))

    errors = [result for result in results if "error" in result]
    for result in errors:
        print(f"FAIL: {result['case_dir']} {result['rail']}: {result['error']}", file=sys.stderr)
    misses = 0
    print(f"{'Case':<28} {'Rail':<4} {'Worst (mV)':>10} {'At (ns)':>8} {'Initial (mV)':>12} {'Steps':>6} "
          f"{'Narrow':>7} {'Time (s)':>8}  Verdict")
    for result in results:
        if "error" in result:
            continue
        miss = result["worst_mv"] > arguments.budget_mv
        misses += miss
        print(f"{result['case']:<28} {result['rail']:<4} {result['worst_mv']:10.3f} {result['worst_at_ns']:8.3f} "
              f"{result['initial_worst_mv']:12.3f} {result['steps']:6d} {result['narrow_pulses']:7d} {result['seconds']:8.1f}  "
              f"{'FAIL' if miss else 'PASS'}")
    for result in results:
        if "error" in result or result["worst_mv"] <= arguments.budget_mv:
            continue
        print(f"\n{result['case']} {result['rail']}: worst nodes")
        for layer, x, y, value, at in result["worst_nodes"]:
            print(f"    {layer:<9} ({x:9.3f}, {y:9.3f}) um  {value:8.3f} mV at {at:7.3f} ns")
        print(f"{result['case']} {result['rail']}: worst 100 um squares")
        for x, y, value, instance, hierarchy in result["worst_squares"]:
            print(f"    ({x:6.0f}, {y:6.0f}) um  {value:8.3f} mV  {instance}  [{hierarchy}]")
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    with open(Path(arguments.out) / "summary.json", "w") as handle:
        json.dump({"generator": "scripts/droop/run.py", "budget_mv": arguments.budget_mv, "scale": arguments.scale,
                   "width_scale": arguments.width_scale,
                   "results": results}, handle, indent=1)
    narrow = sum(result.get("narrow_pulses", 0) for result in results)
    if narrow:
        print(f"\n{narrow} pulses are narrower than {solve.NARROW} steps; a smaller --step-ps will raise their peaks")
    print(f"\n{len(results) - len(errors)} rail runs, {misses} over {arguments.budget_mv:g} mV, "
          f"{len(errors)} failed to run, in {time.time() - started:.1f} s")
    if errors:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
