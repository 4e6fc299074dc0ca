import collections
import os

import pya

objects = os.environ["OBJECTS_DIR"]
reports = os.environ["REPORTS_DIR"]
stage = globals().get("stage", "place")
width, height = 1600, 1150
margin = 12

unit_colours = {
    "engine": 0x4e79a7,
    "bank": 0xa0cbe8,
    "mapper": 0x000000,
    "bus": 0xd62ad6,
    "control": 0x1a5e1a,
    "bist": 0x6b6b00,
    "clock": 0x7f0000,
    "sram": 0x4b0082,
    "other": 0xc8c8c8,
}
channel_colours = [
    0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f,
    0x17becf, 0xbcbd22, 0x393b79, 0xad494a,
]
sram_fill = 0xf0f0f0
pin_colour = 0x606060

# cells, SRAMs and units as written by images.tcl
boxes = collections.defaultdict(list)
srams = []
units = []
with open(os.path.join(objects, "images_units.txt")) as data:
    for line in data:
        kind, *fields = line.split()
        if kind == "cell":
            boxes[fields[0]].append(pya.Box(*(int(value) for value in fields[1:5])))
        elif kind == "sram":
            numbers = [int(value) for value in fields[1:]]
            srams.append((fields[0], pya.Box(*numbers[:4]), pya.Box(*numbers[4:])))
        elif kind == "die":
            die = pya.Box(*(int(value) for value in fields))
        elif kind == "unit":
            units.append((fields[0], " ".join(fields[2:])))
colours = dict(unit_colours)
for key, _ in units:
    if key.startswith("channel"):
        colours[key] = channel_colours[int(key[7:]) % len(channel_colours)]
legend = [(colours[key], label) for key, label in units] + [(pin_colour, "SRAM pin edge")]

# legend size, in pixels
legend_font = pya.QFont("DejaVu Sans")
legend_font.setPixelSize(19)
metrics = pya.QFontMetrics(legend_font)
swatch = 20
row_pitch = 30


def column_widths(rows):
    labels = [label for _, label in legend]
    return [max(metrics.horizontalAdvance(label) for label in labels[start:start + rows]) + swatch + 36
            for start in range(0, len(labels), rows)]


# scale in dbu per pixel, with the die at the top and the legend below it
rows = 1
while sum(column_widths(rows)) > width - 2 * margin:
    rows += 1
legend_height = rows * row_pitch + 8
scale = max(die.width() / (width - 2 * margin), die.height() / (height - 2 * margin - legend_height))
die_left = (width - die.width() / scale) / 2
die_bottom = margin + die.height() / scale
picture = pya.DBox(die.left - die_left * scale, die.top - (height - margin) * scale,
                   die.left + (width - die_left) * scale, die.top + margin * scale)


def pixel(x, y):
    return pya.QPoint(round(die_left + (x - die.left) / scale), round(margin + (die.top - y) / scale))


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = []


def layer(colour, fill=True, line=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{len(layers) + 1}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = line
    layers.append(properties)
    return layout.layer(len(layers), 0)


# SRAMs under the cells, then their outlines and pin edges on top
sram_layer = layer(sram_fill)
unit_layers = {key: layer(colours[key]) for key, _ in units}
outline = layer(0x000000, fill=False, line=2)
pin_edge = layer(pin_colour)
for key, _ in units:
    for box in boxes[key]:
        top.shapes(unit_layers[key]).insert(box)
bar = int(7 * scale)
for name, box, pins in srams:
    top.shapes(sram_layer).insert(box)
    top.shapes(outline).insert(box)
    if pins.bottom == box.bottom:
        edge = pya.Box(pins.left, box.bottom, pins.right, box.bottom + bar)
    elif pins.top == box.top:
        edge = pya.Box(pins.left, box.top - bar, pins.right, box.top)
    elif pins.left == box.left:
        edge = pya.Box(box.left, pins.bottom, box.left + bar, pins.top)
    else:
        edge = pya.Box(box.right - bar, pins.bottom, box.right, pins.top)
    top.shapes(pin_edge).insert(edge)
top.shapes(outline).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.clear_layers()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
image = view.get_image_with_options(width, height, 0, 1, 0, picture.transformed(pya.DCplxTrans(layout.dbu)), False)

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
painter.setPen(pya.QColor(0, 0, 0))

# SRAM names
name_font = pya.QFont("DejaVu Sans")
name_font.setPixelSize(24)
name_font.setBold(True)
painter.setFont(name_font)
for name, box, _ in srams:
    corner = pixel(box.left, box.top)
    other = pixel(box.right, box.bottom)
    painter.drawText(pya.QRectF(pya.QRect(corner, other)), name, pya.QTextOption(pya.Qt.AlignCenter))

# legend
painter.setFont(legend_font)
starts = [0]
for column_width in column_widths(rows):
    starts.append(starts[-1] + column_width)
legend_left = round((width - starts[-1] + 36) / 2)
for index, (colour, label) in enumerate(legend):
    x = legend_left + starts[index // rows]
    y = round(die_bottom) + 8 + (index % rows) * row_pitch
    painter.fillRect(x, y + 4, swatch, swatch, pya.QColor(colour))
    painter.drawText(x + swatch + 8, y + 4 + swatch - 4, label)
painter.end()
if not image.save(os.path.join(reports, f"{stage}_units.png")):
    raise RuntimeError(f"{stage}_units.png could not be written")
