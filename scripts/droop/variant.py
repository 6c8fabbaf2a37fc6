#!/usr/bin/env python3
"""Remedies tried against the droop, each written as a changed case folder or grid model for run.py."""

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

import numpy as np
from scipy.spatial import cKDTree

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grid  # noqa: E402

GENERATOR = "scripts/droop/variant.py"

# Decap that fits a filler's site, release 1.6's smallest measured values in fF
FILL_DECAP = {"sg13g2_fill_8": ("sg13g2_decap_8", 34.75), "sg13g2_fill_4": ("sg13g2_decap_4", 17.56)}

# A rail stack of two cuts a level, as built (Via1 to Via4 at 20 ohm a cut, TopVia1 at 4 ohm)
STACK_OHM = 4 * 20.0 / 2 + 4.0 / 2
STRAP_OHM_PER_UM = 0.021 / 4.0


def copy_case(case, out):
    out = Path(out)
    if out.exists():
        shutil.rmtree(out)
    if not Path(case).is_dir():
        raise grid.InputError(f"case folder {case} is missing")
    shutil.copytree(case, out)
    return out


def fill_decap(arguments):
    """Every filler that a decap cell fits becomes that decap."""
    cells = {}
    for name, cell in zip(*grid_cells(arguments.model)):
        if cell in FILL_DECAP:
            cells[name] = FILL_DECAP[cell]
    if not cells:
        raise grid.InputError(f"{arguments.model} holds no filler that a decap fits")
    added = 0.0
    for case in arguments.cases:
        out = copy_case(case, Path(arguments.out) / Path(case).name)
        with open(out / "caps.tsv", "a") as table:
            for name, (decap, value) in sorted(cells.items()):
                table.write(f"{name}\t{value}\tdecap\n")
        added = sum(value for _, value in cells.values())
    print(f"{len(cells)} fillers take a decap, {added / 1000:.1f} pF, in {len(arguments.cases)} cases")


def grid_cells(model_path):
    model = grid.load(model_path)
    if "cells" not in model:
        raise grid.InputError(f"{model_path} has no cell names")
    return [str(name) for name in model["names"]], [str(cell) for cell in model["cells"]]


def spread(arguments):
    """Each instance's pulses move by its own fixed offset, spread evenly over the given span.

    This stands for the best that any clock schedule could do to the edge bursts: the offset of
    an instance comes from a hash of its name, so it is the same in every case.
    """
    span = arguments.span_ns
    if span <= 0:
        raise grid.InputError("the span must be positive")
    for case in arguments.cases:
        out = copy_case(case, Path(arguments.out) / Path(case).name)
        lines = (out / "pulses.tsv").read_text().splitlines(keepends=True)
        written = []
        header_seen = False
        for line in lines:
            if line.startswith("#"):
                written.append(line)
                continue
            if not header_seen:
                header_seen = True
                written.append(line)
                continue
            fields = line.rstrip("\n").split("\t")
            digest = hashlib.sha256(fields[0].encode()).digest()
            offset = span * int.from_bytes(digest[:4], "little") / 2 ** 32
            for index in (1, 2, 3):
                fields[index] = f"{float(fields[index]) + offset:.4f}"
            written.append("\t".join(fields) + "\n")
        written.insert(0, f"# {GENERATOR}: every instance moved by its own offset in [0, {span:g}) ns\n")
        (out / "pulses.tsv").write_text("".join(written))
    print(f"{len(arguments.cases)} cases with their pulses spread over {span:g} ns")


def no_glitch(arguments):
    """The glitch pulses taken out, to show what the glitch margin adds."""
    for case in arguments.cases:
        out = copy_case(case, Path(arguments.out) / Path(case).name)
        lines = (out / "pulses.tsv").read_text().splitlines(keepends=True)
        kept = [line for line in lines if line.startswith("#") or line.rstrip("\n").split("\t")[-1] != "glitch"]
        kept.insert(0, f"# {GENERATOR}: glitch pulses left out\n")
        (out / "pulses.tsv").write_text("".join(kept))
    print(f"{len(arguments.cases)} cases without their glitch pulses")


def stacks(arguments):
    """A stack and a short TopMetal1 strap for every Metal1 rail node far from a stack of its rail.

    Each such node is joined to the nearest TopMetal1 node of its net through a two-cut stack and
    a 4 um strap over the distance between them. The strap's route and rules are not checked.
    """
    model = grid.load(arguments.model)
    dbu = float(model["dbu"])
    metal1, top = grid.METALS.index("Metal1"), grid.METALS.index("TopMetal1")
    stack_kind = grid.KINDS.index("stack")
    report = []
    for rail in grid.RAILS:
        layer, x, y = model[f"{rail}_layer"], model[f"{rail}_x"] / dbu, model[f"{rail}_y"] / dbu
        a, b, kind = model[f"{rail}_a"], model[f"{rail}_b"], model[f"{rail}_kind"]
        rail_nodes = np.nonzero(layer == metal1)[0]
        landed = np.unique(np.concatenate([a[(kind == stack_kind) & (layer[a] == metal1)],
                                           b[(kind == stack_kind) & (layer[b] == metal1)]]))
        rows = np.round(y[rail_nodes] / arguments.row_um).astype(np.int64)
        landed_rows = np.round(y[landed] / arguments.row_um).astype(np.int64)
        far = []
        for row in np.unique(rows):
            members = rail_nodes[rows == row]
            feeds = np.sort(x[landed[landed_rows == row]])
            if len(feeds) == 0:
                far.extend(members.tolist())
                continue
            position = np.searchsorted(feeds, x[members])
            left = np.abs(x[members] - feeds[np.clip(position - 1, 0, len(feeds) - 1)])
            right = np.abs(x[members] - feeds[np.clip(position, 0, len(feeds) - 1)])
            distance = np.minimum(left, right)
            far.extend(members[distance > arguments.gap_um].tolist())
        far = np.array(sorted(far), dtype=np.int64)
        # one new stack every pitch along each far stretch of rail
        chosen = []
        last = {}
        for node in far[np.lexsort((x[far], y[far]))]:
            key = round(y[node] / arguments.row_um)
            if key not in last or x[node] - last[key] >= arguments.pitch_um:
                chosen.append(node)
                last[key] = x[node]
        chosen = np.array(chosen, dtype=np.int64)
        straps = np.nonzero(layer == top)[0]
        tree = cKDTree(np.column_stack([x[straps], y[straps]]))
        distance, nearest = tree.query(np.column_stack([x[chosen], y[chosen]]))
        ohm = STACK_OHM + STRAP_OHM_PER_UM * distance
        model[f"{rail}_a"] = np.concatenate([a, chosen])
        model[f"{rail}_b"] = np.concatenate([b, straps[nearest]])
        model[f"{rail}_ohm"] = np.concatenate([model[f"{rail}_ohm"], ohm])
        model[f"{rail}_kind"] = np.concatenate([kind, np.full(len(chosen), stack_kind, dtype=kind.dtype)])
        report.append(f"{rail}: {len(far)} rail nodes farther than {arguments.gap_um:g} um from a stack, "
                      f"{len(chosen)} new stacks, straps of {distance.mean():.1f} um on average "
                      f"(longest {distance.max():.1f} um)")
    model["def_path"] = np.array(f"{model['def_path']} with {GENERATOR} stacks")
    np.savez_compressed(arguments.out, **model)
    print("\n".join(report))
    print(f"model written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    decap = commands.add_parser("fill-decap", help="decap in every filler site that fits one")
    decap.add_argument("model", help="grid model, for the cell of every instance")
    decap.add_argument("cases", nargs="+")
    decap.add_argument("--out", required=True)
    skew = commands.add_parser("spread", help="each instance's activity moved by its own offset")
    skew.add_argument("cases", nargs="+")
    skew.add_argument("--span-ns", type=float, required=True)
    skew.add_argument("--out", required=True)
    quiet = commands.add_parser("no-glitch", help="the glitch pulses left out")
    quiet.add_argument("cases", nargs="+")
    quiet.add_argument("--out", required=True)
    feed = commands.add_parser("stacks", help="stacks on the rail stretches far from one")
    feed.add_argument("model")
    feed.add_argument("out")
    feed.add_argument("--gap-um", type=float, default=20.0, help="distance along the rail beyond which a node is far")
    feed.add_argument("--pitch-um", type=float, default=20.0, help="spacing of the new stacks along a rail")
    feed.add_argument("--row-um", type=float, default=3.78, help="row height, which tells the rails apart")
    arguments = parser.parse_args()
    try:
        {"fill-decap": fill_decap, "spread": spread, "no-glitch": no_glitch, "stacks": stacks}[arguments.command](arguments)
    except grid.InputError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
