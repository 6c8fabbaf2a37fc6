"""Draw the global router's overflowing gcells over the placed pdc."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

results = sys.argv[1]
lefs = sys.argv[2:]

# Cell sizes from the LEF views
sizes = {}
for path in lefs:
    with open(path) as lef:
        name = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))

# Placed components and die from the DEF
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pdc")
die_layer = layout.layer(db.LayerInfo("die"))
cell_layer = layout.layer(db.LayerInfo("cells"))
macro_layer = layout.layer(db.LayerInfo("macros"))
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(os.path.join(results, "3_place.def")) as placed:
    scale = 1000.0
    in_components = False
    for line in placed:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            top.shapes(die_layer).insert(db.DPath([db.DPoint(numbers[0], numbers[1]), db.DPoint(numbers[2], numbers[1]),
                                                   db.DPoint(numbers[2], numbers[3]), db.DPoint(numbers[0], numbers[3]),
                                                   db.DPoint(numbers[0], numbers[1])], 2.0))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            found = component.match(line)
            if not found or found.group(2) not in sizes:
                continue
            width, height = sizes[found.group(2)]
            if found.group(5) in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
                width, height = height, width
            x = int(found.group(3)) / scale
            y = int(found.group(4)) / scale
            layer = macro_layer if width > 100 else cell_layer
            top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))

# Overflow markers by tracks over capacity
bands = [(1, 2, 0xffc000), (3, 6, 0xff6000), (7, 10000, 0xd00000)]
band_layers = [layout.layer(db.LayerInfo(f"overflow {low}")) for low, _, _ in bands]
marker = re.compile(r"congestion:(\d+)|bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
congestion = 0
report_path = os.path.join(results, os.environ.get("CONGESTION_REPORT", "4_groute_congestion.rpt"))
lines = []
if os.path.exists(report_path):
    with open(report_path) as report:
        lines = report.readlines()
for line in lines:
    found = marker.search(line)
    if not found:
        continue
    if found.group(1):
        congestion = int(found.group(1))
        continue
    box = db.DBox(*(float(found.group(index)) for index in range(2, 6)))
    for layer, (low, high, _) in zip(band_layers, bands):
        if low <= congestion <= high:
            top.shapes(layer).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = {die_layer: (0x000000, 1), cell_layer: (0xa0a0a0, 0), macro_layer: (0x90c8f0, 0)}
styles.update({layer: (color, 0) for layer, (_, _, color) in zip(band_layers, bands)})
for layer in [macro_layer, cell_layer, die_layer] + band_layers:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color, properties.dither_pattern = styles[layer]
    properties.frame_color = styles[layer][0]
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(os.path.join(results, os.environ.get("CONGESTION_PICTURE", "4_congestion.png")), 1600, 1360)
