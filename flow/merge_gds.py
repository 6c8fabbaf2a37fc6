# GDS of pdc from its final DEF and the kit's cell layouts, in KLayout

import re
import sys

import pya

lefs = lef_files.split()
layouts = gds_files.split()

# Every LEF is named with its full path, because a technology file's own list counts from the DEF's
# folder and a DEF read from elsewhere would lose its vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.top_cell()
if top_cell.name != top:
    print(f"error: top cell is {top_cell.name}, expected {top}")
    sys.exit(1)

# Cell layouts
# The DEF leaves each library cell as an empty cell of its name, which the kit's GDS then fills.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in layouts:
    layout.read(path, merge)

empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.is_empty() and cell.parent_cells() > 0:
        if not re.fullmatch(allow_empty, cell.name):
            empty.append(cell.name)
if empty:
    print(f"error: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

# Pins
# A port shape must also stand on the drawn layer, where the chip's wires meet it, so any pin shape that
# the stream put on the pin datatype alone is copied to the drawn datatype of its metal.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    pin_layer = layout.layer(info)
    drawn_layer = layout.layer(info.layer, 0)
    pins = pya.Region(top_cell.shapes(pin_layer))
    missing = pins - pya.Region(top_cell.shapes(drawn_layer))
    if not missing.is_empty():
        top_cell.shapes(drawn_layer).insert(missing)
        copied += missing.count()
print(f"pin shapes copied to drawn layers: {copied}")

# The stream holds only what is placed under the top cell.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top_cell.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell_rec(cell.cell_index())

layout.write(out_file)
print(f"wrote {out_file}: {layout.cells()} cells")
