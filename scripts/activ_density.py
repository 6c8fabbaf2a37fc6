# Activ density of a layout of pdc, by kind of cell and by region, in KLayout
#
#   klayout -zz -r scripts/activ_density.py -rd gds=build/pnr/final.gds -rd def_file=build/pnr/final.def
#
# Activ counts as the kit's density deck counts it: drawn, mask and filler datatypes together, over
# the outline (the DEF's die area). Each instance of the top cell adds the Activ of its layout; the
# total is also measured on the merged shapes of the whole layout, and the two agree where no
# cells overlap. The rows are read from the DEF, so the Activ outside the rows (in the macros, the
# macro halos and the die margin) is told apart from the Activ inside them. The last table is the
# density in 200 um squares from the lower left corner of the die.
#
# The script measures and prints; it judges nothing, and exits non-zero only when it can't read its
# inputs or finds no Activ.

import re
import sys

import pya

ACTIV = [(1, 0), (1, 20), (1, 22)]
SQUARE = 200.0


def kind_of(cell_name, inst_name):
    if cell_name.startswith("RM_IHPSG13"):
        return "macros"
    if cell_name.startswith("sg13g2_fill"):
        return "fill cells"
    if cell_name.startswith("sg13g2_decap"):
        return "decap cells"
    if inst_name.startswith("spare_"):
        return "spare gates"
    if cell_name.startswith("sg13g2_"):
        return "logic cells"
    return "other"


def read_def(path):
    die = None
    rows = pya.Region()
    names = []
    dbu_per_um = 1000
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_um = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.insert(pya.Box(x, y, x + count * step, y + 3780 * dbu_per_um // 1000))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    names.append((match.group(1), match.group(2)))
    if die is None:
        print("error: no DIEAREA in the DEF")
        sys.exit(1)
    return dbu_per_um, die, rows.merged(), names


dbu_per_um, die, rows, components = read_def(def_file)
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
scale = layout.dbu * dbu_per_um
if abs(scale - 1.0) > 1e-9:
    print(f"error: the GDS unit ({layout.dbu} um) differs from the DEF's (1/{dbu_per_um} um)")
    sys.exit(1)
layers = [layout.find_layer(layer, datatype) for layer, datatype in ACTIV]
layers = [index for index in layers if index is not None]
if not layers:
    print("error: no Activ layer in the GDS")
    sys.exit(1)


def activ_of(cell):
    region = pya.Region()
    for index in layers:
        region.insert(pya.Region(cell.begin_shapes_rec(index)))
    return region.merged()


# Activ of each cell that the top places, once a cell
per_cell = {}
for inst in top.each_inst():
    index = inst.cell_index
    if index not in per_cell:
        region = activ_of(layout.cell(index))
        box = layout.cell(index).bbox()
        per_cell[index] = (region.area(), box.width() * box.height())

# By kind: a GDS keeps no instance names, so kinds follow the cell name, and the spare gates, whose
# cells are also used as logic, are counted by the number of spare instances of each cell in the DEF.
spare_masters = {}
for name, master in components:
    if name.startswith("spare_"):
        spare_masters[master] = spare_masters.get(master, 0) + 1

kinds = {}
for inst in top.each_inst():
    cell = layout.cell(inst.cell_index)
    count = inst.size() if inst.is_regular_array() else 1
    activ, area = per_cell[inst.cell_index]
    kind = kind_of(cell.name, "")
    spare_left = spare_masters.get(cell.name, 0)
    if kind == "logic cells" and spare_left > 0:
        kind = "spare gates"
        spare_masters[cell.name] = spare_left - 1
    entry = kinds.setdefault(kind, [0, 0.0, 0.0])
    entry[0] += count
    entry[1] += count * activ
    entry[2] += count * area

die_box = pya.Box(die[0], die[1], die[2], die[3])
die_area = die_box.width() * die_box.height()
um2 = 1.0 / dbu_per_um / dbu_per_um

print(f"Outline: {die_box.width() / dbu_per_um:.2f} x {die_box.height() / dbu_per_um:.2f} um, "
      f"{die_area * um2:,.0f} um2")
print(f"Rows: {rows.area() * um2:,.0f} um2 ({100.0 * rows.area() / die_area:.1f}% of the outline)")
print()
print(f"{'kind':<14} {'cells':>8} {'cell area um2':>15} {'Activ um2':>13} {'Activ/cell':>11} {'share of outline':>17}")
summed = 0.0
for kind in ["macros", "logic cells", "spare gates", "decap cells", "fill cells", "other"]:
    if kind not in kinds:
        continue
    count, activ, area = kinds[kind]
    summed += activ
    print(f"{kind:<14} {count:>8} {area * um2:>15,.0f} {activ * um2:>13,.0f} {100.0 * activ / max(area, 1):>10.1f}% "
          f"{100.0 * activ / die_area:>16.2f}%")
top_shapes = pya.Region()
for index in layers:
    top_shapes.insert(pya.Region(top.shapes(index)))
top_activ = top_shapes.merged().area()
summed += top_activ
print(f"{'top-level fill':<14} {'':>8} {'':>15} {top_activ * um2:>13,.0f} {'':>11} {100.0 * top_activ / die_area:>16.2f}%")
print(f"{'sum':<14} {'':>8} {'':>15} {summed * um2:>13,.0f} {'':>11} {100.0 * summed / die_area:>16.2f}%")

whole = activ_of(top)
total = whole.area()
if total == 0:
    print("error: no Activ in the layout")
    sys.exit(1)
inside = (whole & rows).area()
print()
print(f"Merged Activ: {total * um2:,.0f} um2, {100.0 * total / die_area:.2f}% of the outline "
      f"(inside the rows {inside * um2:,.0f} um2, outside {(total - inside) * um2:,.0f} um2)")
print(f"Activ needed for 35%: {0.35 * die_area * um2:,.0f} um2, short by {(0.35 * die_area - total) * um2:,.0f} um2")

# Density by square
step = int(SQUARE * dbu_per_um)
print()
print(f"Activ density in {SQUARE:.0f} um squares, north row first (%):")
y = die_box.bottom
lines = []
while y < die_box.top:
    x = die_box.left
    cells = []
    while x < die_box.right:
        box = pya.Box(x, y, min(x + step, die_box.right), min(y + step, die_box.top))
        cells.append(f"{100.0 * whole.area(box) / (box.width() * box.height()):5.1f}")
        x += step
    lines.append(" ".join(cells))
    y += step
for line in reversed(lines):
    print(line)
