"""Abstract of pdc for chip integration, from the abstract that the router writes."""

import argparse
import re
import sys
import tomllib

# Layers that the block keeps to itself, and the chip's layer, which is open only in the corridors
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CORRIDOR_LAYER = "TopMetal2"
HEADING = "# Abstract of pdc for chip integration, written by make views from the final layout"
UNITS = 1000


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def units(text):
    return round(float(text) * UNITS)


def parse(path):
    head, pins, obstructions, tail = [], [], {}, []
    lines = open(path).read().splitlines()
    index = 0
    while not lines[index].startswith("  PIN "):
        head.append(lines[index])
        index += 1
    while lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        pin = {"name": name, "lines": [], "shapes": [], "direction": None, "use": "SIGNAL"}
        layer = None
        index += 1
        while lines[index].strip() != f"END {name}":
            line = lines[index]
            words = line.split()
            pin["lines"].append(line)
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, *map(units, words[1:5])))
            elif words[0] in ("POLYGON", "VIA"):
                sys.exit(f"error: pin {name} has a {words[0]}, which this script does not read")
            index += 1
        pins.append(pin)
        index += 1
    if lines[index].strip() != "OBS":
        sys.exit(f"error: expected the obstructions after the pins, found: {lines[index]}")
    index += 1
    layer = None
    while lines[index].strip() != "END":
        words = lines[index].split()
        if words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[0] == "RECT":
            obstructions[layer].append(tuple(map(units, words[1:5])))
        else:
            sys.exit(f"error: unexpected line in the obstructions: {lines[index]}")
        index += 1
    tail = lines[index + 1:]
    return head, pins, obstructions, tail


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def corridor_obstructions(outline, corridors, faults):
    if len(corridors) != 2:
        faults.append(f"{len(corridors)} {CORRIDOR_LAYER} corridors, not two")
        return [outline]
    for rect in corridors:
        if (rect[0], rect[2]) != (outline[0], outline[2]):
            faults.append(f"{CORRIDOR_LAYER} corridor {format_rect(rect)} does not span the outline's width")
        if not outline[1] < rect[1] < rect[3] < outline[3]:
            faults.append(f"{CORRIDOR_LAYER} corridor {format_rect(rect)} is not a band inside the outline")
    if corridors[0][3] >= corridors[1][1]:
        faults.append(f"{CORRIDOR_LAYER} corridors {format_rect(corridors[0])} and {format_rect(corridors[1])} overlap")
    edges = [outline[1]] + [y for rect in corridors for y in (rect[1], rect[3])] + [outline[3]]
    return [(outline[0], bottom, outline[2], top) for bottom, top in zip(edges[::2], edges[1::2])]


def format_rect(rect):
    return " ".join(map(microns, rect))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="abstract as the router writes it")
    parser.add_argument("antennas", help="port, direction, gate area and diffusion area, a line each")
    parser.add_argument("macro_obstructions", help="macro, layer and rectangle in microns, a line each")
    parser.add_argument("corridors", help="outline and TopMetal2 corridors as rectangles in microns, a line each")
    parser.add_argument("config", help="sign-off configuration with the supply taps")
    parser.add_argument("out")
    args = parser.parse_args()

    head, pins, obstructions, tail = parse(args.raw)
    faults = []

    # The taps, the macro obstructions and the corridors are in die coordinates.
    if any(line.split()[:1] == ["ORIGIN"] and line.split()[1:3] != ["0", "0"] for line in head):
        sys.exit("error: the abstract has an origin other than 0 0")
    size = next((line.split() for line in head if line.split()[:1] == ["SIZE"]), None)
    if size is None or len(size) < 4:
        sys.exit("error: the abstract has no SIZE")
    outline = (0, 0, units(size[1]), units(size[3]))

    # Antenna areas
    # The areas are written from the kit's cell views, and the log lists every pin where the router's
    # differ. A pin that reaches no gate, as the unread AHB inputs do, gets a gate area of zero, so
    # that every signal pin states its areas.
    areas = {}
    for line in open(args.antennas):
        name, direction, gate, diff = line.split()
        areas[name] = (float(gate), float(diff))
    changed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["name"] not in areas:
            faults.append(f"pin {pin['name']} is missing from the antenna list")
            continue
        gate, diff = areas[pin["name"]]
        kept, partial, ratios, written, layers = [], [], [], {}, {}
        for line in pin["lines"]:
            match = re.match(r"\s*(ANTENNA\w+)\s+(\S+)(?:\s+LAYER\s+(\S+))?", line)
            if not match:
                kept.append(line)
            elif match[1] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                written[match[1]] = float(match[2])
                layers[match[1]] = match[3]
            elif match[1].startswith("ANTENNAPARTIAL"):
                partial.append(line)
            elif match[1].startswith("ANTENNAMAX"):
                ratios.append(line)
        # An area keeps the router's layer, the one on which the net inside first joins the pin.
        pin_layer = pin["shapes"][0][0]
        antenna = list(partial)
        if diff > 0 or pin["direction"] == "OUTPUT":
            antenna.append(f"    ANTENNADIFFAREA {diff:.6f} LAYER {layers.get('ANTENNADIFFAREA') or pin_layer} ;")
        if gate > 0 or pin["direction"] == "INPUT" or ratios:
            antenna.append("    ANTENNAMODEL OXIDE1 ;")
            antenna.append(f"    ANTENNAGATEAREA {gate:.6f} LAYER {layers.get('ANTENNAGATEAREA') or pin_layer} ;")
        antenna += ratios
        for key, value in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diff)):
            if abs(written.get(key, 0.0) - value) > 5e-5:
                changed.append(f"{pin['name']} {key} {written.get(key, 'none')} -> {value:.4f}")
        at = next(index for index, line in enumerate(kept) if line.strip() == "PORT")
        pin["lines"] = kept[:at] + antenna + kept[at:]
    unknown = sorted(areas.keys() - {pin["name"] for pin in pins})
    if unknown:
        faults.append(f"{len(unknown)} ports of the antenna list have no pin, such as {unknown[:5]}")

    # Obstructions
    # The router blocks each layer that the block uses over the whole outline, pins included, and a
    # chip route still reaches the pins through it. On TopMetal2 the block keeps its density fill
    # everywhere but in the two corridors that the layout left free for the chip's supply straps.
    # The router blocks the whole layer for the fill, so its rectangle is replaced by the outline
    # outside the corridors.
    missing = [layer for layer in BLOCKED_LAYERS if layer not in obstructions]
    if missing:
        faults.append(f"the router's abstract blocks no {', '.join(missing)}")
    unexpected = [layer for layer in obstructions if layer not in BLOCKED_LAYERS + [CORRIDOR_LAYER]]
    if unexpected:
        faults.append(f"the router's abstract blocks {', '.join(unexpected)}, which is neither the block's nor the chip's")
    blocked = {layer: obstructions.get(layer, []) for layer in BLOCKED_LAYERS}

    corridors = []
    found_in = None
    for line in open(args.corridors):
        kind, *box = line.split()
        if kind == "outline":
            found_in = tuple(map(units, box))
        elif kind == "corridor":
            corridors.append(tuple(map(units, box)))
        else:
            faults.append(f"unexpected line in the corridor list: {line.strip()}")
    if found_in != outline:
        faults.append(f"the corridors were found in an outline of {found_in and format_rect(found_in)}, "
                      f"not in that of the abstract")
    corridors.sort(key=lambda rect: rect[1])
    blocked[CORRIDOR_LAYER] = corridor_obstructions(outline, corridors, faults)

    # Every macro obstruction lies under the block's own
    macro_shapes = {}
    for line in open(args.macro_obstructions):
        macro, layer, *box = line.split()
        macro_shapes.setdefault((macro, layer), []).append(tuple(map(units, box)))
    for (macro, layer), shapes in sorted(macro_shapes.items()):
        reach = (min(s[0] for s in shapes), min(s[1] for s in shapes), max(s[2] for s in shapes), max(s[3] for s in shapes))
        if not any(inside(reach[:2], rect) and inside(reach[2:], rect) for rect in blocked.get(layer, [])):
            faults.append(f"macro {macro} obstructs {layer} where the abstract is open")

    # Supply pins at the chip's taps
    # Each tap point of the IR analysis must land on a TopMetal1 pin of its own net.
    with open(args.config, "rb") as file:
        sources = tomllib.load(file)["power"]["sources"]
    taps = 0
    for net, points in sorted(sources.items()):
        pin = next((pin for pin in pins if pin["name"] == net), None)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            faults.append(f"no supply pin {net} for its taps")
            continue
        for layer, x, y in points:
            point = (round(x * UNITS), round(y * UNITS))
            if not any(shape[0] == layer and inside(point, shape[1:]) for shape in pin["shapes"]):
                faults.append(f"tap of {net} at ({x}, {y}) on {layer} lands on no pin shape of {net}")
            if not any(rect[1] < point[1] < rect[3] for rect in corridors):
                faults.append(f"tap of {net} at ({x}, {y}) lies in no {CORRIDOR_LAYER} corridor")
            taps += 1

    if faults:
        print("\n".join(f"error: {fault}" for fault in faults))
        sys.exit(1)

    # Abstract
    out = [HEADING] + [line for line in head if not line.startswith("#")]
    for pin in pins:
        out += [f"  PIN {pin['name']}", *pin["lines"], f"  END {pin['name']}"]
    out.append("  OBS")
    for layer in BLOCKED_LAYERS + [CORRIDOR_LAYER]:
        out.append(f"    LAYER {layer} ;")
        out += [f"     RECT  {' '.join(map(microns, rect))} ;" for rect in blocked[layer]]
    out.append("  END")
    out += tail
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")

    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    print(f"Abstract: {len(signals)} signal pins with antenna areas, {len(supplies)} supply pins with "
          f"{sum(len(pin['shapes']) for pin in supplies)} TopMetal1 straps, {taps} taps on them")
    print(f"Obstructions: {', '.join(f'{layer} {len(blocked[layer])}' for layer in BLOCKED_LAYERS + [CORRIDOR_LAYER])} "
          f"rectangles, {sum(len(shapes) for shapes in macro_shapes.values())} macro obstructions under them")
    print(f"Corridors open on {CORRIDOR_LAYER} across the whole width: "
          f"{', '.join(f'y {microns(rect[1])} to {microns(rect[3])}' for rect in corridors)} um, "
          f"every tap inside one")
    print(f"Antenna areas changed from the router's: {len(changed)}")
    for line in changed:
        print(f"  {line}")


if __name__ == "__main__":
    main()
