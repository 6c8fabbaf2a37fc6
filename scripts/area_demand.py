"""Standard-cell area by region, global-route demand at the channel ends, the middle column and the
pin edges, and pin pitch by edge, of a placed and globally routed pdc.

Usage: python3 scripts/area_demand.py DEF GUIDE LEF...

The regions come from the macros' places in the DEF: the west column of projection pairs with its
channels and the band between the second and third pair, the east column of map pairs with its
channels, the rows below the map column (split into the constrainer's span and the rest), and the
middle column between the two macro columns. Cell area counts every placed standard cell by its
centre; decap and fill cells are counted apart from logic.

Demand comes from the router's guides, which give each net the gcells it may use on each layer.
Each cut line lies on a gcell edge. A net's guide on a horizontal layer (Metal3, Metal5) that
spans a vertical cut line counts one track in each gcell row where it does, and likewise for the vertical layers (Metal2, Metal4)
across a horizontal cut. Capacity is the track count over the cut at the flow's pitches (0.42 um
for horizontal layers, 0.48 um for vertical ones), before the router's adjustment and without the
power straps, so it is an upper bound. The figures compare places with each other; the router's overflow is the check.
"""

import collections
import re
import statistics
import sys

H_LAYERS = {"Metal3": 0.42, "Metal5": 0.42}
V_LAYERS = {"Metal2": 0.48, "Metal4": 0.48}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pin_start = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
    pin_place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    row = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)")
    scale = 1000.0
    die = None
    rows = []
    cells = []
    pins = {}
    section = None
    pin_name = None
    pin_power = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                found = row.match(line)
                if found:
                    x, y, count, step = (int(value) for value in found.groups())
                    rows.append((x / scale, y / scale, (x + count * step) / scale))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = component.match(line)
                if found:
                    name, master = found.group(1), found.group(2)
                    if master not in sizes:
                        raise SystemExit(f"no LEF size for {master}")
                    width, height = sizes[master]
                    if found.group(5) in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x = int(found.group(3)) / scale
                    y = int(found.group(4)) / scale
                    cells.append((name, master, x, y, width, height))
            elif section == "pins":
                start = pin_start.match(line)
                if start:
                    pin_name = start.group(1)
                    pin_power = "USE POWER" in line or "USE GROUND" in line
                place = pin_place.search(line)
                if place and pin_name and not pin_power:
                    pins[pin_name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    if die is None or not rows:
        raise SystemExit("no DIEAREA or no ROW in the DEF")
    row_height = min(sizes[c[1]][1] for c in cells if not c[1].startswith("RM_IHPSG13"))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    return die, core, cells, pins


def read_guides(path, scale=1000.0):
    guides = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                x1, y1, x2, y2 = (int(value) / scale for value in words[:4])
                guides.append((net, words[4], x1, y1, x2, y2))
    return guides


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    def_path, guide_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_lef_sizes(lefs)
    die, core, cells, pins = read_def(def_path, sizes)

    macros = [c for c in cells if c[1].startswith("RM_IHPSG13")]
    logic = [c for c in cells if not c[1].startswith("RM_IHPSG13")]
    if len(macros) != 14:
        raise SystemExit(f"expected 14 macros, found {len(macros)}")
    west = sorted((m for m in macros if "256x48" in m[1]), key=lambda m: m[3])
    east = sorted((m for m in macros if "256x64" in m[1]), key=lambda m: m[3])
    west_urx = max(m[2] + m[4] for m in west)
    east_llx = min(m[2] for m in east)

    regions = []  # (name, llx, lly, urx, ury)
    for label, column, names in (("P", west, ["P3/P7", "P2/P6", "P1/P5", "P0/P4"]),
                                 ("M", east, ["M2/M5", "M1/M4", "M0/M3"])):
        for index in range(0, len(column), 2):
            lower, upper = column[index], column[index + 1]
            regions.append((f"channel {names[index // 2]}", lower[2], lower[3] + lower[5],
                            lower[2] + lower[4], upper[3]))
    # Band between the second and third projection pair from the top
    band_lly = west[3][3] + west[3][5]
    band_ury = west[4][3]
    regions.append(("west band", core[0], band_lly, west_urx, band_ury))
    regions.append(("middle column", west_urx, core[1], east_llx, core[3]))
    map_lly = east[0][3]
    constrainer = sorted(c[2] + c[4] / 2 for c in logic
                         if c[0].startswith("u_constrainer") and c[3] < map_lly)
    if not constrainer:
        raise SystemExit("no constrainer cells below the map column")
    c_llx = max(east_llx, constrainer[len(constrainer) // 20])
    c_urx = constrainer[-1 - len(constrainer) // 20]
    regions.append(("constrainer (5th-95th percentile in x)", c_llx, core[1], core[2], map_lly))
    regions.append(("empty rows below the map column", east_llx, core[1], c_llx, map_lly))

    def kind(master):
        if master.startswith("sg13g2_decap"):
            return "decap"
        if master.startswith("sg13g2_fill"):
            return "fill"
        return "logic"

    print(f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um; west column to x = {west_urx:.2f}, east column from x = "
          f"{east_llx:.2f}, map column from y = {map_lly:.2f}")
    print()
    print("Standard-cell area by region (um2; cells by their centre)")
    print(f"{'region':42s} {'area':>10s} {'logic':>9s} {'decap':>9s} {'logic %':>8s} {'constrainer':>11s}")
    totals = collections.Counter()
    for name, llx, lly, urx, ury in regions:
        area = (urx - llx) * (ury - lly)
        sums = collections.Counter()
        for cell in logic:
            x = cell[2] + cell[4] / 2
            y = cell[3] + cell[5] / 2
            if llx <= x < urx and lly <= y < ury:
                sums[kind(cell[1])] += cell[4] * cell[5]
                if cell[0].startswith("u_constrainer"):
                    sums["constrainer"] += cell[4] * cell[5]
        totals.update(sums)
        print(f"{name:42s} {area:10.0f} {sums['logic']:9.0f} {sums['decap']:9.0f} "
              f"{100.0 * sums['logic'] / area:7.1f}% {sums['constrainer']:11.0f}")
    all_logic = sum(c[4] * c[5] for c in logic if kind(c[1]) == "logic")
    all_decap = sum(c[4] * c[5] for c in logic if kind(c[1]) == "decap")
    print(f"{'all regions above':42s} {'':10s} {totals['logic']:9.0f} {totals['decap']:9.0f}")
    print(f"{'whole core (halos included)':42s} {(core[2] - core[0]) * (core[3] - core[1]):10.0f} "
          f"{all_logic:9.0f} {all_decap:9.0f}")
    macro_area = sum(m[4] * m[5] for m in macros)
    print(f"Macros {macro_area:.0f} um2; logic plus macros over the core "
          f"{100.0 * (all_logic + macro_area) / (core[2] - core[0]) / (core[3] - core[1]):.1f}%")

    # Global-route demand across cut lines
    guides = read_guides(guide_path)
    heights = collections.Counter(round(g[5] - g[3], 3) for g in guides)
    gcell = heights.most_common(1)[0][0]

    def snap(value):
        """The gcell edge nearest a place, so that a net's guide counts only where it crosses."""
        return round(value / gcell) * gcell

    def across(direction, at, low, high):
        """Tracks that cross a cut line: a vertical line x = at between y = low and high for the
        horizontal layers ("v"), or a horizontal line y = at between x = low and high for the
        vertical layers ("h")."""
        at = snap(at)
        layers = H_LAYERS if direction == "v" else V_LAYERS
        used = {layer: set() for layer in layers}
        for net, layer, x1, y1, x2, y2 in guides:
            if layer not in used:
                continue
            if direction == "h":
                x1, y1, x2, y2 = y1, x1, y2, x2
            if x1 < at < x2 and y1 < high and y2 > low:
                step = y1
                while step < y2 - 1e-6:
                    if low <= step + gcell / 2 < high:
                        used[layer].add((net, round(step, 3)))
                    step += gcell
        demand = sum(len(v) for v in used.values())
        capacity = sum(int((high - low) / pitch) for pitch in layers.values())
        return demand, capacity, {layer: len(v) for layer, v in used.items()}

    cuts = []
    for name, llx, lly, urx, ury in regions:
        if name.startswith("channel P"):
            cuts.append((f"{name}, open (east) end", "v", urx - gcell / 2, lly, ury))
            cuts.append((f"{name}, middle", "v", (llx + urx) / 2, lly, ury))
        elif name.startswith("channel M"):
            cuts.append((f"{name}, open (west) end", "v", llx + gcell / 2, lly, ury))
            cuts.append((f"{name}, middle", "v", (llx + urx) / 2, lly, ury))
    mid_x = (west_urx + east_llx) / 2
    for fraction in (0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875):
        y = snap(core[1] + fraction * (core[3] - core[1]))
        cuts.append((f"middle column across y = {y:.0f}", "h", y, west_urx, east_llx))
    cuts.append((f"middle column across x = {mid_x:.0f} (full height)", "v", mid_x, core[1], core[3]))
    cuts.append(("west edge at the band", "v", core[0] + gcell / 2, band_lly, band_ury))
    cuts.append(("east edge below the map column", "v", core[2] - gcell / 2, core[1], map_lly))
    cuts.append(("north edge over the middle column", "h", core[3] - gcell / 2, west_urx, east_llx))
    cuts.append(("south edge over the middle column", "h", core[1] + gcell / 2, west_urx, east_llx))

    print()
    print(f"Global-route demand across cut lines (gcell {gcell:.1f} um; tracks; capacity before the "
          "router's adjustment and the straps; each cut on the gcell edge nearest it)")
    print(f"{'cut':52s} {'layers':12s} {'demand':>7s} {'capacity':>9s} {'use':>6s}  by layer")
    for name, direction, at, low, high in cuts:
        demand, capacity, by_layer = across(direction, at, low, high)
        layers = "Metal3+5" if direction == "v" else "Metal2+4"
        detail = ", ".join(f"{layer} {count}" for layer, count in by_layer.items())
        print(f"{name:52s} {layers:12s} {demand:7d} {capacity:9d} {100.0 * demand / capacity:5.1f}%  {detail}")

    # Pin pitch by edge
    print()
    print("Pins by edge (pitch between neighbours along the edge, um)")
    print(f"{'edge':6s} {'pins':>5s} {'from':>9s} {'to':>9s} {'min':>6s} {'median':>7s} {'mean':>6s}")
    edges = collections.defaultdict(list)
    for name, (x, y) in pins.items():
        if x <= die[0] + 1:
            edges["west"].append(y)
        elif x >= die[2] - 1:
            edges["east"].append(y)
        elif y >= die[3] - 1:
            edges["north"].append(x)
        elif y <= die[1] + 1:
            edges["south"].append(x)
        else:
            raise SystemExit(f"pin {name} is on no edge")
    for edge in ("west", "east", "north", "south"):
        places = sorted(edges[edge])
        steps = [b - a for a, b in zip(places, places[1:])]
        print(f"{edge:6s} {len(places):5d} {places[0]:9.2f} {places[-1]:9.2f} {min(steps):6.2f} "
              f"{statistics.median(steps):7.2f} {(places[-1] - places[0]) / (len(places) - 1):6.2f}")


if __name__ == "__main__":
    main()
