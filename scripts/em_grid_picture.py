# Pictures of the grid electromigration check, drawn with KLayout

import klayout.db as db
import klayout.lay as lay

from em_grid_layout import UNIT

DBU = 0.001
SCALE = UNIT // 1000

USE_BANDS = [(0.1, 0xfff3b0, "below 10%"), (0.25, 0xfdc65c, "10 to 25%"), (0.5, 0xf98b2f, "25 to 50%"),
             (0.75, 0xe0301e, "50 to 75%"), (1.0, 0x8c0d26, "75 to 100%"), (float("inf"), 0x3b0a6b, "over 100%")]
LAYER_COLOURS = {"Metal1": 0xc8d4e8, "Metal2": 0xd8c8e0, "Metal3": 0xc8e0d8, "Metal4": 0xd0d0b0,
                 "Metal5": 0xb0c8b0, "TopMetal1": 0x909090, "TopMetal2": 0xb0b0b0}


def band(use):
    for number, (top, colour, text) in enumerate(USE_BANDS):
        if use <= top:
            return number
    return len(USE_BANDS) - 1


def box(values):
    return db.Box(*(round(value / SCALE) for value in values))


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("em_grid")
        self.styles = []

    def layer(self, number, colour, dither, frame=None, width=1):
        index = self.layout.layer(number, 0)
        self.styles.append((number, colour, dither, frame if frame is not None else colour, width))
        return self.top.shapes(index)

    def save(self, path, frame, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("default-text-size", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", "0")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, colour, dither, frame_colour, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = colour
            node.frame_color = frame_colour
            node.dither_pattern = dither
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(db.DBox(*(value / UNIT for value in frame)))
        view.save_image(path, width, height)


def text(shapes, string, x, y, size):
    shapes.insert(db.Text(string, db.Trans(db.Vector(round(x / SCALE), round(y / SCALE))), round(size / SCALE), -1))


def legend(shapes, swatches, x, y, size, title):
    text(shapes, title, x, y, size)
    for number, (top, colour, label) in enumerate(USE_BANDS):
        row = y - (number + 1.5) * size * 1.6
        swatches[number].insert(box((x, row, x + size, row + size)))
        text(shapes, label, x + size * 1.5, row, size)


def worst_place(path, net, grid, results, worst, half_um=12):
    """Zoom around the worst row: the net's shapes, every row coloured by its use, the worst one marked."""
    half = half_um * UNIT
    centre = worst.place
    window = (centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
    canvas = Canvas()

    layers = {}
    order = sorted({grid.layer_of[shape] for shape, kind in enumerate(grid.kinds) if kind == "wire"},
                   key=lambda name: grid.technology.layers[name].index)
    for number, name in enumerate(order):
        dither = 0 if number == 0 else 5 + number % 6
        layers[name] = canvas.layer(10 + number, LAYER_COLOURS.get(name, 0xb0b0b0), dither)
    pins = canvas.layer(40, 0x606060, 1)
    cuts = canvas.layer(41, 0x202020, 1)
    for shape, kind in enumerate(grid.kinds):
        shape_box = grid.boxes[shape]
        if not overlaps(shape_box, window):
            continue
        clipped = (max(shape_box[0], window[0]), max(shape_box[1], window[1]),
                   min(shape_box[2], window[2]), min(shape_box[3], window[3]))
        if kind == "wire":
            layers[grid.layer_of[shape]].insert(box(clipped))
        elif kind in ("cell pin", "macro pin"):
            pins.insert(box(clipped))
    for entry in grid.vias:
        cut_box = entry["via"].cut_box
        origin = entry["origin"]
        placed = (cut_box[0] + origin[0], cut_box[1] + origin[1], cut_box[2] + origin[0], cut_box[3] + origin[1])
        if overlaps(placed, window):
            cuts.insert(box(placed))

    swatches = [canvas.layer(60 + number, colour, 0) for number, (top, colour, label) in enumerate(USE_BANDS)]
    clip = db.Region(box(window))
    for result in results:
        first, second = result.points
        if not overlaps((min(first[0], second[0]), min(first[1], second[1]),
                         max(first[0], second[0]), max(first[1], second[1])), window):
            continue
        shapes = swatches[band(result.use)]
        if first == second or "arrays" in result.group:
            size = 0.3 * UNIT
            shapes.insert(box((result.place[0] - size, result.place[1] - size,
                               result.place[0] + size, result.place[1] + size)))
        else:
            shapes.insert(db.Region(row_path(result, 0.16)) & clip)

    marker = canvas.layer(80, 0x0050ff, 1, 0x0050ff, 3)
    size = half / 12
    marker.insert(box((centre[0] - size, centre[1] - size, centre[0] + size, centre[1] + size)))
    if worst.points[0] != worst.points[1] and "arrays" not in worst.group:
        marker.insert(row_path(worst, 0.3))
    labels = canvas.layer(90, 0x000000, 1)
    unit = half / 20
    text(labels, f"{net}: worst use {100 * worst.use:.1f}% ({worst.group})", window[0], window[3] + 3 * unit, 1.3 * unit)
    text(labels, f"{1e3 * worst.current:.4f} mA against {1e3 * worst.limit:.4f} mA, {worst.text}",
         window[0], window[3] + 1.0 * unit, 1.0 * unit)
    legend(labels, swatches, window[2] + 2 * unit, window[3] - 1 * unit, 1.0 * unit, "use of each row")
    text(labels, "The worst row is marked blue. Filled and hatched shapes are the net's wires, outlines its pins and via cuts.",
         window[0], window[1] - 2.0 * unit, 0.9 * unit)
    text(labels, "written by scripts/em_grid.py", window[0], window[1] - 3.6 * unit, 0.9 * unit)
    frame = (window[0] - 1 * unit, window[1] - 5 * unit, window[2] + 14 * unit, window[3] + 6 * unit)
    canvas.save(path, frame, 1100, 900)


def row_path(result, width_um):
    points = [db.Point(round(point[0] / SCALE), round(point[1] / SCALE)) for point in result.points]
    return db.Path(points, round(width_um * UNIT / SCALE))


def block_map(path, net, die, macro_boxes, results, square_um):
    """Worst use in every square of the block."""
    square = square_um * UNIT
    worst = {}
    for result in results:
        key = (result.place[0] // square, result.place[1] // square)
        if result.use > worst.get(key, -1.0):
            worst[key] = result.use
    canvas = Canvas()
    swatches = [canvas.layer(60 + number, colour, 0) for number, (top, colour, label) in enumerate(USE_BANDS)]
    for (column, row), use in worst.items():
        swatches[band(use)].insert(box((column * square, row * square, (column + 1) * square, (row + 1) * square)))
    outline = canvas.layer(1, 0x000000, 1, 0x000000, 2)
    outline.insert(box(die))
    macros = canvas.layer(2, 0x404040, 1, 0x404040, 1)
    for name, outline_box in macro_boxes:
        macros.insert(box(outline_box))
    labels = canvas.layer(90, 0x000000, 1)
    width = die[2] - die[0]
    height = die[3] - die[1]
    size = width / 70
    top = max(worst.values()) if worst else 0.0
    text(labels, f"{net}: worst use in each {square_um} um square, the highest {100 * top:.1f}%",
         die[0], die[3] + size * 1.5, size)
    legend(labels, swatches, die[2] + size * 2, die[3] - size, size, "worst use")
    text(labels, "written by scripts/em_grid.py", die[0], die[1] - size * 2, size * 0.8)
    frame = (die[0] - size, die[1] - size * 3.5, die[2] + size * 16, die[3] + size * 3.5)
    scale = 1400 / (frame[2] - frame[0])
    canvas.save(path, frame, 1400, round((frame[3] - frame[1]) * scale))


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]
