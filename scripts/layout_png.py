# Layout picture
# klayout -b -r scripts/layout_png.py -rd shapes=SHAPES.txt -rd out=X.png [-rd size=700] [-rd title=TEXT]

from collections import Counter, defaultdict

import pya

pixels = int(size) if "size" in globals() else 700
caption = title if "title" in globals() else ""

# Base colours, given to the units in order of size
hues = [0x1f5fbf, 0x2e8b3a, 0xe07000, 0x8e44ad, 0xc62828, 0x00897b, 0x8d5b3a, 0xc2185b,
        0x9e9d24, 0x00acc1, 0xe6b800, 0x455a64, 0x7cb342, 0xf06292, 0x5c6bc0, 0x6d4c41]
grey = 0x9a9a9a


def lighter(colour, amount):
    red, green, blue = ((colour >> shift) & 0xff for shift in (16, 8, 0))
    red, green, blue = (int(value + (255 - value) * amount) for value in (red, green, blue))
    return (red << 16) | (green << 8) | blue


# Read the shapes
cells = []
macros = []
pads = []
bondpads = []
straps = defaultdict(list)
with open(shapes) as source:
    for line in source:
        fields = line.split()
        kind = fields[0]
        if kind in ("die", "core"):
            box = tuple(map(float, fields[1:5]))
            if kind == "die":
                die = box
            else:
                core = box
        elif kind in ("cell", "macro"):
            entry = (fields[1], tuple(map(float, fields[2:6])))
            (cells if kind == "cell" else macros).append(entry)
        elif kind == "pad":
            pads.append(tuple(map(float, fields[1:5])))
        elif kind == "bondpad":
            bondpads.append(tuple(map(float, fields[1:5])))
        elif kind == "strap":
            straps[fields[1]].append(tuple(map(float, fields[2:6])))
        else:
            raise SystemExit(f"layout_png: unknown line in {shapes}: {line.strip()}")

# Colour the units
# Units that differ only in the _a and _b ending share a hue, the _b one lighter.
size_by_unit = Counter(unit for unit, _ in cells if unit != "-")
size_by_base = Counter()
for unit, count in size_by_unit.items():
    size_by_base[unit.removesuffix("_a").removesuffix("_b")] += count
for unit, _ in macros:
    size_by_base.setdefault(unit.removesuffix("_a").removesuffix("_b"), 0)
base_colour = {base: hues[index % len(hues)] for index, (base, _) in enumerate(size_by_base.most_common())}
units = sorted(set(size_by_unit) | {unit for unit, _ in macros})
colour = {}
for unit in units:
    base = unit.removesuffix("_a").removesuffix("_b")
    colour[unit] = lighter(base_colour[base], 0.45 if unit.endswith("_b") else 0.0)
colour["-"] = grey

# Paint the cells into tiles of two pixels
# Each tile takes the unit that covers most of it, and stays empty below a
# tenth cover. Drawn one by one, the small cells would take the colour of
# whichever layer is painted last.
tile = 2 * (die[2] - die[0]) / (pixels - 20)
cover = defaultdict(Counter)
for unit, (x0, y0, x1, y1) in cells:
    for column in range(int(x0 / tile), int(x1 / tile) + 1):
        width = min(x1, (column + 1) * tile) - max(x0, column * tile)
        if width <= 0:
            continue
        for row in range(int(y0 / tile), int(y1 / tile) + 1):
            height = min(y1, (row + 1) * tile) - max(y0, row * tile)
            if height > 0:
                cover[(column, row)][unit] += width * height

# Build the layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
    return layers[name][1]


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(layer("core")).insert(box(*core))
tiles = defaultdict(pya.Region)
for (column, row), areas in cover.items():
    unit = areas.most_common(1)[0][0]
    if sum(areas.values()) >= 0.1 * tile * tile:
        tiles[unit].insert(pya.Box(int(column * tile * 1000), int(row * tile * 1000),
                                   int((column + 1) * tile * 1000), int((row + 1) * tile * 1000)))
for unit, region in tiles.items():
    top.shapes(layer("cells " + unit)).insert(region.merged())
for unit, shape in macros:
    top.shapes(layer("macro " + unit)).insert(box(*shape))
    label = pya.DText(unit.removeprefix("u_"), pya.DTrans((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2))
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layer("text")).insert(label)
for shape in pads:
    top.shapes(layer("pad")).insert(box(*shape))
for shape in bondpads:
    top.shapes(layer("bondpad")).insert(box(*shape))
for name in ("TopMetal1", "TopMetal2"):
    for shape in straps[name]:
        top.shapes(layer(name)).insert(box(*shape))

# Add the legend beside the die
entries = [(colour[unit], unit.removeprefix("u_"), "unit") for unit in units]
entries += [(grey, "logic of no unit", "unit"), (grey, "SRAM macro", "macro"),
            (0x505050, "pad cell", "pad"), (0xd4b04a, "bond pad", "bondpad"),
            (0xb00000, "TopMetal1 strap", "TopMetal1"), (0x102080, "TopMetal2 strap", "TopMetal2")]
left = die[2] + 60
pitch = (die[3] - die[1]) / max(len(entries) + 2, 28)
swatch = pitch * 0.7
for index, (fill, label, style) in enumerate(entries):
    y = die[3] - (index + 1) * pitch
    top.shapes(layer("legend " + str(index))).insert(box(left, y, left + swatch * 1.6, y + swatch))
    top.shapes(layer("text")).insert(pya.DText(label, pya.DTrans(left + swatch * 2.0, y + swatch * 0.15)))
lines = [caption] if caption else []
lines.append(f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um")
for index, line in enumerate(reversed(lines)):
    top.shapes(layer("text")).insert(pya.DText(line, pya.DTrans(left, die[1] + (index + 0.5) * pitch)))

# Set the look of each layer
view = pya.LayoutView()
view.active_cellview_index = view.create_layout(True)
cellview = view.active_cellview()
cellview.layout().assign(layout)
cellview.cell = cellview.layout().cell("picture")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "1")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.set_config("text-lazy-rendering", "false")


def show(name, fill, frame=None, pattern=0, width=0):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[name][0]}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)


# Layers listed last are painted on top
show("core", 0xececec)
for unit in tiles:
    show("cells " + unit, colour[unit])
for unit in sorted({unit for unit, _ in macros}):
    show("macro " + unit, lighter(colour[unit], 0.35), 0x000000, 0, 1)
show("pad", 0x505050)
show("bondpad", 0xd4b04a, 0x7a6020, 0, 1)
for index, (fill, label, style) in enumerate(entries):
    if style == "macro":
        show("legend " + str(index), lighter(fill, 0.35), 0x000000, 0, 1)
    elif style.startswith("TopMetal"):
        show("legend " + str(index), fill, pattern=2)
    else:
        show("legend " + str(index), fill)
for name, fill in (("TopMetal1", 0xb00000), ("TopMetal2", 0x102080)):
    show(name, fill, pattern=2)
show("text", 0x000000)

# Write the picture
view.max_hier()
height = pixels
width = int(round(pixels * (left + 720 - die[0] + 20) / (die[3] - die[1] + 40)))
view.zoom_box(pya.DBox(die[0] - 20, die[1] - 20, left + 720, die[3] + 20))
view.save_image(out, width, height)
print(f"layout_png: wrote {out}, {width} x {height} pixels, {len(units)} units")
