import os
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

# UNITS
# Each engine has a light colour for its column and a dark one of the same hue for its output stage.
UNITS = [
    ("input", "input stage", "#2166ac"),
    ("lane0", "binning lane 0", "#6baed6"),
    ("lane1", "binning lane 1", "#b9d6ee"),
    ("port", "bridge and registers", "#6a3d9a"),
    ("throttle", "skew throttle", "#252525"),
    ("clock", "clock tree", "#9a9a9a"),
    ("l2_stage_a", "L2 stage A", "#e31a1c"),
    ("l2_stage_b", "L2 stage B", "#a50f15"),
    ("engine0", "engine 0 column", "#a1d99b"),
    ("output0", "engine 0 output stage", "#238b45"),
    ("engine1", "engine 1 column", "#fee391"),
    ("output1", "engine 1 output stage", "#cc9a06"),
    ("engine2", "engine 2 column", "#99d8c9"),
    ("output2", "engine 2 output stage", "#1c9099"),
    ("engine3", "engine 3 column", "#dfc27d"),
    ("output3", "engine 3 output stage", "#8c510a"),
    ("engine4", "engine 4 column", "#fdd0a2"),
    ("output4", "engine 4 output stage", "#d94801"),
    ("engine5", "engine 5 column", "#fbb4c9"),
    ("output5", "engine 5 output stage", "#c51b7d"),
    ("unlabelled", "unlabelled logic", "#000000"),
]
PHYSICAL = ("physical", "fill, taps and decaps", "#ececec")
MACRO = ("macro", "SRAM macro", "#d4d4d4")
UNIT_COLOUR = {unit: hex_colour for unit, _, hex_colour in UNITS}
OUTLINE_COLOUR = "#303030"
UNLABELLED_LIMIT = 50

# PIN GROUPS
PIN_GROUPS = {
    "scan": ("scan", "#555555"),
    "slot0": ("slot 0", UNIT_COLOUR["input"]),
    "handshake": ("clk", UNIT_COLOUR["clock"]),
    "slot1": ("slot 1", UNIT_COLOUR["input"]),
    "register": ("reg port", UNIT_COLOUR["port"]),
    "l2_in": ("L2 in", UNIT_COLOUR["l2_stage_a"]),
    "l2_out": ("L2 out", UNIT_COLOUR["l2_stage_b"]),
}
for engine in range(6):
    PIN_GROUPS[f"engine{engine}"] = (f"engine {engine}", UNIT_COLOUR[f"output{engine}"])

# PICTURE SIZES
# In pixels. A cell row is about one pixel high, so each pixel shows the unit that covers most of
# the WINDOW x WINDOW pixels around it, counted at SUBPIXELS per pixel side, or the fill colour
# where logic covers less than LOGIC_SHARE of them.
WIDTH = 900
SIDE = 48
TOP = 24
BOTTOM = 24
LEGEND_ROW = 15
LEGEND_ROWS = 6
SUBPIXELS = 4
WINDOW = 3
LOGIC_SHARE = 0.1


def colour(text):
    return int(text[1:], 16)


def fail(message):
    print(f"FAIL unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


def pin_group(name):
    base = name.split("[")[0]
    bit = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
    if base.startswith("scan_"):
        return "scan"
    if base == "prim_in_data":
        return "slot0" if bit < 256 else "slot1"
    if base in ("prim_in_valid", "prim_in_ready", "clk_core", "rst_core_n"):
        return "handshake"
    if base.startswith("reg_") or base in ("clk_reg", "rst_reg_n"):
        return "register"
    if base.startswith("eng"):
        return f"engine{base[3]}"
    if base.startswith("l2_in_"):
        return "l2_in"
    if base.startswith("l2_out_"):
        return "l2_out"
    return None


# MAP FILE
map_file = os.environ["HONDO_MAP"]
picture = os.environ["HONDO_PICTURE"]
legend_file = os.environ["HONDO_LEGEND"]

die = None
end = None
cells = []
macros = []
pins = []
with open(map_file) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "cell":
            cells.append((fields[1], *[float(value) for value in fields[2:6]]))
        elif fields[0] == "macro":
            macros.append((fields[1], *[float(value) for value in fields[2:6]]))
        elif fields[0] == "pin":
            pins.append((fields[1], *[float(value) for value in fields[2:6]]))
        elif fields[0] == "end":
            end = dict(zip(fields[1::2], [int(value) for value in fields[2::2]]))

# COMPLETENESS
if die is None or end is None:
    fail(f"{map_file} has no die or no end line")
for key, count in {"cells": len(cells), "macros": len(macros), "pins": len(pins)}.items():
    if end.get(key) != count:
        fail(f"{map_file} holds {count} {key}, its end line says {end.get(key)}")
if end.get("unplaced"):
    fail(f"{end['unplaced']} instances are not placed")
if len(macros) != 12:
    fail(f"{len(macros)} macros, 12 expected")

names = [unit for unit, _, _ in UNITS] + [PHYSICAL[0]]
counts = {name: 0 for name in names}
for cell in cells:
    if cell[0] not in counts:
        fail(f"unit {cell[0]} has no colour")
    counts[cell[0]] += 1
print(f"unlabelled logic cells: {counts['unlabelled']}")
if counts["unlabelled"] > UNLABELLED_LIMIT:
    fail(f"{counts['unlabelled']} logic cells have no unit, more than {UNLABELLED_LIMIT}")

# LEGEND TEXT
with open(legend_file, "w") as out:
    for unit, label, hex_colour in UNITS + [PHYSICAL]:
        if counts[unit]:
            row = f"{label:24s} {hex_colour}  {counts[unit]:6d}"
            print(row)
            out.write(row + "\n")

# SCALE
die_left, die_bottom, die_right, die_top = die
die_width = WIDTH - 2 * SIDE
pixel = (die_right - die_left) / die_width
die_height = round((die_top - die_bottom) / pixel)
legend_height = LEGEND_ROWS * LEGEND_ROW + 8
height = TOP + die_height + BOTTOM + legend_height

# CELL RASTER
fine = SUBPIXELS / pixel
grid = numpy.zeros((die_height * SUBPIXELS, die_width * SUBPIXELS), dtype=numpy.uint8)
index = {name: number + 1 for number, name in enumerate(names)}
for unit, left, bottom, right, top in cells:
    x1 = round((left - die_left) * fine)
    x2 = round((right - die_left) * fine)
    y1 = round((bottom - die_bottom) * fine)
    y2 = round((top - die_bottom) * fine)
    grid[y1:y2, x1:x2] = index[unit]

blocks = grid.reshape(die_height, SUBPIXELS, die_width, SUBPIXELS).transpose(0, 2, 1, 3)
blocks = blocks.reshape(die_height, die_width, SUBPIXELS * SUBPIXELS)
cover = numpy.stack([(blocks == number).sum(axis=2) for number in range(len(names) + 1)])
padded = numpy.pad(cover, ((0, 0), (WINDOW // 2, WINDOW // 2), (WINDOW // 2, WINDOW // 2)))
cover = sum(padded[:, row:row + die_height, column:column + die_width]
            for row in range(WINDOW) for column in range(WINDOW)) / float(WINDOW * WINDOW * SUBPIXELS * SUBPIXELS)

logic = cover[1:len(UNITS) + 1]
shown = logic.argmax(axis=0) + 1
shown[logic.sum(axis=0) < LOGIC_SHARE] = index[PHYSICAL[0]]
shown[cover[0] == 1.0] = 0

palette = numpy.ones((len(names) + 1, 3))
for unit, _, hex_colour in UNITS + [PHYSICAL]:
    value = colour(hex_colour)
    palette[index[unit]] = [(value >> 16) / 255.0, ((value >> 8) & 255) / 255.0, (value & 255) / 255.0]
rgb = palette[shown]

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("hondo_pd_units")
styles = {}


def style(name, fill, frame=OUTLINE_COLOUR, solid=True):
    if name not in styles:
        styles[name] = (layout.layer(len(styles) + 1, 0), fill, frame, solid)
    return styles[name][0]


def box(layer, left, bottom, right, top):
    top_cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def text(layer, string, x, y, halign=db.HAlign.HAlignCenter):
    label = db.DText(string, db.DTrans(x, y))
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    top_cell.shapes(layer).insert(label)


# MACROS AND DIE
macro_layer = style("macro", MACRO[2])
macro_text = style("macro_text", OUTLINE_COLOUR)
for name, left, bottom, right, top in macros:
    box(macro_layer, left, bottom, right, top)
    engine = name.split("[")[1].split("]")[0]
    half = "low" if name.endswith("low_half") else "high"
    text(macro_text, f"E{engine}", (left + right) / 2, (bottom + top) / 2 + 5 * pixel)
    text(macro_text, half, (left + right) / 2, (bottom + top) / 2 - 6 * pixel)

die_layer = style("die", "#ffffff", "#000000", solid=False)
box(die_layer, die_left, die_bottom, die_right, die_top)

# PIN BANDS
spans = {}
for name, left, bottom, right, top in pins:
    group = pin_group(name)
    if group is None:
        fail(f"pin {name} belongs to no group")
    x = (left + right) / 2
    y = (bottom + top) / 2
    distance = {"north": die_top - y, "south": y - die_bottom, "west": x - die_left, "east": die_right - x}
    edge = min(distance, key=distance.get)
    position = x if edge in ("north", "south") else y
    low, high = spans.get((edge, group), (position, position))
    spans[(edge, group)] = (min(low, position), max(high, position))

gap = 2 * pixel
bar = 6 * pixel
pin_text = style("pin_text", "#000000", "#000000")
for (edge, group), (low, high) in sorted(spans.items()):
    label, hex_colour = PIN_GROUPS[group]
    bar_layer = style(group, hex_colour)
    low -= pixel / 2
    high += pixel / 2
    if edge == "north":
        box(bar_layer, low, die_top + gap, high, die_top + gap + bar)
        text(pin_text, label, (low + high) / 2, die_top + gap + bar + 7 * pixel)
    elif edge == "south":
        box(bar_layer, low, die_bottom - gap - bar, high, die_bottom - gap)
        text(pin_text, label, (low + high) / 2, die_bottom - gap - bar - 7 * pixel)
    elif edge == "west":
        box(bar_layer, die_left - gap - bar, low, die_left - gap, high)
        text(pin_text, label, die_left - SIDE * pixel / 2, high + 8 * pixel)
    else:
        box(bar_layer, die_right + gap, low, die_right + gap + bar, high)
        text(pin_text, label, die_right + SIDE * pixel / 2, high + 8 * pixel)
    print(f"pins {edge:5s} {label:8s} {low:7.2f} to {high:7.2f} um")

# LEGEND
entries = [entry for entry in UNITS if counts[entry[0]] and not entry[0].startswith(("engine", "output"))]
entries += [PHYSICAL, MACRO] + [entry for entry in UNITS if entry[0].startswith(("engine", "output"))]
legend_text = style("legend_text", "#000000", "#000000")
column_width = (WIDTH - 24) / 4 * pixel
legend_top = die_bottom - (BOTTOM + 8) * pixel
for number, (unit, label, hex_colour) in enumerate(entries):
    column, row = divmod(number, LEGEND_ROWS)
    swatch = macro_layer if unit == "macro" else style(f"swatch_{unit}", hex_colour)
    x = die_left - (SIDE - 12) * pixel + column * column_width
    y = legend_top - row * LEGEND_ROW * pixel
    box(swatch, x, y - 10 * pixel, x + 14 * pixel, y)
    text(legend_text, label, x + 20 * pixel, y - 5 * pixel, db.HAlign.HAlignLeft)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
layout_index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# A text layer of frame width 0 leaves out the dot at each text's origin.
for name, (layer, fill, frame, solid) in styles.items():
    properties = lay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@{layout_index + 1}"
    properties.fill_color = colour(fill)
    properties.frame_color = colour(frame)
    properties.dither_pattern = 0 if solid else 1
    properties.width = 0 if name.endswith("text") else 1
    view.insert_layer(view.end_layers(), properties)

image = lay.Image(die_width, die_height, db.DCplxTrans(pixel, 0, False, die_left, die_bottom),
                  rgb[:, :, 0].ravel().tolist(), rgb[:, :, 1].ravel().tolist(), rgb[:, :, 2].ravel().tolist())
view.insert_image(image)

picture_left = die_left - SIDE * pixel
picture_bottom = die_bottom - (BOTTOM + legend_height) * pixel
view.zoom_box(db.DBox(picture_left, picture_bottom, picture_left + WIDTH * pixel, picture_bottom + height * pixel))
view.save_image(picture, WIDTH, height)
print(f"{picture}: {WIDTH} x {height} pixels, {os.path.getsize(picture)} bytes")
