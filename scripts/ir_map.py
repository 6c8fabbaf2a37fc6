"""Draw the static drop of each rail of pdc from the voltages of the sign-off IR run."""

import csv
import hashlib
import json
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: ir_map.py LAYOUT_DIR SIGNOFF_DIR SIGNOFF_CONFIG PICTURE")
layout_dir, signoff_dir, config_path, picture = sys.argv[1:]

# The sign-off run must have read this layout
digest = hashlib.sha256()
with open(os.path.join(layout_dir, "final.def"), "rb") as layout:
    for chunk in iter(lambda: layout.read(1 << 20), b""):
        digest.update(chunk)
with open(os.path.join(signoff_dir, "report.json")) as report:
    inputs = json.load(report)["inputs"]
if not any(path.endswith(".def") and value == digest.hexdigest() for path, value in inputs.items()):
    sys.exit(f"the sign-off report in {signoff_dir} names no DEF with the digest of {layout_dir}/final.def")

# Each square of BIN um shows the worst drop of the supply pins in it.
BIN = 10.0
GAP = 120.0
LEVELS = 8

# Die and macros from the DEF
# Macro sizes come from their own LEF views in the flow platform, as the layout read them.
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sizes = {}
for name in os.listdir(lef_dir):
    if not name.startswith("RM_"):
        continue
    with open(os.path.join(lef_dir, name)) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

die = None
macros = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
scale = 1000.0
with open(os.path.join(layout_dir, "final.def")) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("END COMPONENTS"):
            break
        elif " RM_" in line:
            found = component.match(line)
            if found and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(found.group(3)) / scale
                y = int(found.group(4)) / scale
                macros.append((x, y, x + width, y + height))
if die is None:
    sys.exit(f"no DIEAREA in {layout_dir}/final.def")

# Taps and voltages
with open(config_path, "rb") as config:
    sources = tomllib.load(config)["power"]["sources"]


def log_value(rail, label):
    with open(os.path.join(signoff_dir, "ir", f"{rail}.log")) as log:
        found = re.search(label + r"\s*:\s*(\S+) V", log.read())
    if not found:
        sys.exit(f"no '{label}' in the IR log of {rail}")
    return float(found.group(1))


# A rail's drop is its distance from its own supply, so VSS rises where VDD falls.
rails = list(sources)
columns = int((die[2] - die[0]) / BIN) + 1
rows = int((die[3] - die[1]) / BIN) + 1
drops = {}
for rail in rails:
    supply = log_value(rail, "Supply voltage")
    worst = [[None] * columns for _ in range(rows)]
    with open(os.path.join(signoff_dir, "ir", f"{rail}.voltage.csv")) as table:
        for entry in csv.DictReader(table):
            column = int((float(entry["X location"]) - die[0]) / BIN)
            row = int((float(entry["Y location"]) - die[1]) / BIN)
            drop = abs(supply - float(entry["Voltage"])) * 1000.0
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
    drops[rail] = worst

# Colour bands
# The bands split the range from no drop to the worst of both rails, rounded up to half a millivolt,
# and are labelled in millivolts.
top = max(value for worst in drops.values() for line in worst for value in line if value is not None)
top = max(0.5, -(-top // 0.5) * 0.5)
step = top / LEVELS
palette = [0x2c7bb6, 0x4aa3c8, 0x86c6c0, 0xc5e3a7, 0xf3e98f, 0xfdbe6a, 0xf5814b, 0xd7191c]

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_drop")
band_layers = [layout.layer(db.LayerInfo(f"band {index}")) for index in range(LEVELS)]
frame_layer = layout.layer(db.LayerInfo("frames"))
tap_layer = layout.layer(db.LayerInfo("taps"))
text_layer = layout.layer(db.LayerInfo("texts"))
width = die[2] - die[0]
height = die[3] - die[1]
span = len(rails) * width + (len(rails) - 1) * GAP
TEXT = 45.0
font = db.TextGenerator.default_generator()


# Texts are drawn as polygons, so that they keep their size in the picture.
def write_text(text, x, y, size):
    shapes = font.text(text, layout.dbu, size).moved(db.Vector(int(x / layout.dbu), int(y / layout.dbu)))
    cell.shapes(text_layer).insert(shapes)


for index, rail in enumerate(rails):
    left = index * (width + GAP)
    for row, line in enumerate(drops[rail]):
        for column, value in enumerate(line):
            if value is None:
                continue
            band = min(LEVELS - 1, int(value / step))
            x = left + column * BIN
            y = row * BIN
            cell.shapes(band_layers[band]).insert(db.DBox(x, y, x + BIN, y + BIN))
    frame = [db.DPoint(left, 0), db.DPoint(left + width, 0), db.DPoint(left + width, height),
             db.DPoint(left, height), db.DPoint(left, 0)]
    cell.shapes(frame_layer).insert(db.DPath(frame, 3.0))
    for x0, y0, x1, y1 in macros:
        outline = [db.DPoint(left + x0 - die[0], y0 - die[1]), db.DPoint(left + x1 - die[0], y0 - die[1]),
                   db.DPoint(left + x1 - die[0], y1 - die[1]), db.DPoint(left + x0 - die[0], y1 - die[1]),
                   db.DPoint(left + x0 - die[0], y0 - die[1])]
        cell.shapes(frame_layer).insert(db.DPath(outline, 2.0))
    for _, x, y in sources[rail]:
        x = left + x - die[0]
        y = y - die[1]
        cell.shapes(tap_layer).insert(db.DBox(x - 12.0, y - 12.0, x + 12.0, y + 12.0))
    write_text(rail, left, height + 30.0, TEXT)

# Legend
legend_width = span / LEVELS
for band in range(LEVELS):
    x = band * legend_width
    cell.shapes(band_layers[band]).insert(db.DBox(x, -140.0, x + legend_width, -80.0))
    label = f"{band * step:.2f} - {(band + 1) * step:.2f}"
    write_text(label, x + 10.0, -200.0, TEXT * 0.8)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = [(layer, palette[index], 0) for index, layer in enumerate(band_layers)]
styles += [(frame_layer, 0x404040, 0), (tap_layer, 0x000000, 0), (text_layer, 0x000000, 0)]
for layer, color, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(-40.0, -260.0, span + 40.0, height + 110.0))
view.save_image(picture, 1800, int(1800 * (height + 370.0) / (span + 80.0)))
print(f"Wrote {picture}: bands of {step:.3f} mV up to {top:.2f} mV")
