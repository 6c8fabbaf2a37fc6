"""Picture of a metal-only ECO: the cells around it, the spares that it used and the nets that it
routed again, drawn from the layout's DEF as SVG.

python3 scripts/eco_picture.py DEF START_DEF ECO_SCRIPT LEF [LEF ...] -o PICTURE.svg

The edited cells are those of ECO_EDITS in the ECO script, and the nets routed again are the nets
that the edits put pins on, with those that the edited pins were on in START_DEF, the layout before
the ECO. Cells are grey, the cells of
the spare groups that the ECO draws on are outlined in orange and filled where the ECO uses them,
the other edited cells are outlined in black, and each net that was routed again has a colour of its
own, with vias as squares. A net or cell of the edits that is missing from the DEF is an error.
"""
import argparse
import re
import sys

COLOURS = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22",
           "#ff7f0e", "#7f7f7f"]
LAYER_WIDTH = {"Metal1": 1.0, "Metal2": 1.0, "Metal3": 1.0, "Metal4": 1.0, "Metal5": 1.0}
MARGIN = 25.0
SCALE = 4.0


def fail(message):
    sys.exit(f"eco_picture: {message}")


def read_edits(path):
    block = re.search(r"set ECO_EDITS \{(.*?)\n\}", open(path).read(), re.S)
    if not block:
        fail(f"no ECO_EDITS in {path}")
    return [tuple(line.strip()[1:-1].split()) for line in block.group(1).splitlines() if line.strip()]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for macro in re.finditer(r"\nMACRO (\w+)(.*?)\nEND \1", open(path).read(), re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, nets):
    units = 1000.0
    cells = {}
    wires = {net: [] for net in nets}
    section = None
    current = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                           int(match.group(4)) / units, match.group(5))
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            if current not in wires:
                continue
            routed = re.search(r"(?:ROUTED|NEW)\s+(\w+)(.*)", line)
            if not routed:
                continue
            layer, rest = routed.group(1), routed.group(2)
            points = []
            x = y = None
            for point in re.finditer(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", rest.split("RECT")[0]):
                x = x if point.group(1) == "*" else int(point.group(1)) / units
                y = y if point.group(2) == "*" else int(point.group(2)) / units
                points.append((x, y))
            via = re.search(r"\)\s+(Via\w+)", rest)
            wires[current].append((layer, points, via.group(1) if via else None))
    return cells, wires


def old_nets(path, pins):
    """Nets of START_DEF that hold any of the (instance, pin) pairs."""
    found = []
    section = False
    current, text = None, ""
    for line in open(path):
        if line.startswith("NETS"):
            section = True
            continue
        if not section:
            continue
        if line.startswith("END NETS"):
            break
        match = re.match(r"\s*- (\S+)(.*)", line)
        if match:
            current, text = match.group(1).replace("\\", ""), match.group(2)
        else:
            text = line
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
            if (instance.replace("\\", ""), pin) in pins and current not in found:
                found.append(current)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("start_def")
    parser.add_argument("eco_script")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    edits = read_edits(arguments.eco_script)
    sizes = read_sizes(arguments.lef)
    edited_cells = {instance for instance, _, _ in edits}
    nets = []
    for _, _, net in edits:
        if net not in nets:
            nets.append(net)
    for net in old_nets(arguments.start_def, {(instance, pin) for instance, pin, _ in edits}):
        if net not in nets:
            nets.append(net)
    cells, wires = read_def(arguments.def_file, nets)
    for instance in edited_cells:
        if instance not in cells:
            fail(f"no cell {instance} in {arguments.def_file}")
    for net in nets:
        if not wires[net]:
            fail(f"net {net} has no routing in {arguments.def_file}")
    # Nets that lost pins: the old nets of the edits
    groups = {re.match(r"(spare_\d+)_", instance).group(1) for instance in edited_cells
              if instance.startswith("spare_")}

    xs = [x for net in nets for _, points, _ in wires[net] for x, _ in points]
    ys = [y for net in nets for _, points, _ in wires[net] for _, y in points]
    x0, x1 = min(xs) - MARGIN, max(xs) + MARGIN
    y0, y1 = min(ys) - MARGIN, max(ys) + MARGIN
    width, height = (x1 - x0) * SCALE, (y1 - y0) * SCALE

    def px(x):
        return (x - x0) * SCALE

    def py(y):
        return (y1 - y) * SCALE

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 60:.0f}">',
           f'<rect width="100%" height="100%" fill="white"/>']
    for name, (master, x, y, orient) in cells.items():
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if x + cell_width < x0 or x > x1 or y + cell_height < y0 or y > y1 or not cell_width:
            continue
        group = re.match(r"(spare_\d+)_", name)
        if name in edited_cells and group:
            style = 'fill="#ffb347" stroke="#e67300" stroke-width="2"'
        elif group and group.group(1) in groups:
            style = 'fill="none" stroke="#e67300" stroke-width="2"'
        elif name in edited_cells:
            style = 'fill="#d9d9d9" stroke="black" stroke-width="2"'
        elif master.startswith(("sg13g2_fill", "sg13g2_decap")):
            style = 'fill="#f4f4f4" stroke="none"'
        else:
            style = 'fill="#e0e0e0" stroke="#c8c8c8" stroke-width="0.5"'
        out.append(f'<rect x="{px(x):.1f}" y="{py(y + cell_height):.1f}" width="{cell_width * SCALE:.1f}" '
                   f'height="{cell_height * SCALE:.1f}" {style}/>')
    for index, net in enumerate(nets):
        colour = COLOURS[index % len(COLOURS)]
        for layer, points, via in wires[net]:
            stroke = LAYER_WIDTH.get(layer, 1.0) * SCALE
            # Wires run along x or y, so each piece is drawn as a bar.
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                left, right = sorted((px(xa), px(xb)))
                top, bottom = sorted((py(ya), py(yb)))
                out.append(f'<rect x="{left - stroke / 2:.1f}" y="{top - stroke / 2:.1f}" '
                           f'width="{right - left + stroke:.1f}" height="{bottom - top + stroke:.1f}" fill="{colour}"/>')
            if via and points:
                x, y = points[-1]
                out.append(f'<rect x="{px(x) - 3:.1f}" y="{py(y) - 3:.1f}" width="6" height="6" fill="{colour}"/>')
    for index, net in enumerate(nets):
        column, row = index % 5, index // 5
        x, y = 10 + column * width / 5, height + 20 + row * 22
        out.append(f'<rect x="{x:.0f}" y="{y - 10:.0f}" width="14" height="10" fill="{COLOURS[index % len(COLOURS)]}"/>')
        out.append(f'<text x="{x + 20:.0f}" y="{y:.0f}" font-family="DejaVu Sans" font-size="14">{net}</text>')
    out.append(f'<text x="10" y="{height + 60 - 4:.0f}" font-family="DejaVu Sans" font-size="12">'
               f'x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um. Orange: spare groups '
               f'{", ".join(sorted(groups))}, filled where used. Black: other edited cells.</text>')
    out.append("</svg>")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"eco_picture: {arguments.output}, {len(nets)} nets, area {x0:.0f} {y0:.0f} {x1:.0f} {y1:.0f} um")


if __name__ == "__main__":
    main()
