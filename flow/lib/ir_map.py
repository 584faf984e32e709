"""Static IR map of the top from OpenROAD's voltage file: each partition drawn in the colour of the
drop at its supply node, each top cell as a dot in the colour of its own, with a scale."""

import csv
import sys

import klayout.db as db
import klayout.lay as lay

voltage_file, boxes_file, supply, image, title = sys.argv[1:6]
supply = float(supply)

# GEOMETRY AND DROPS
die = None
strips = {}
with open(boxes_file) as stream:
    for line in stream:
        name, *box = line.split()
        if name == "die":
            die = [float(value) for value in box]
        else:
            strips[name] = [float(value) for value in box]
drops = {}
cells = []
with open(voltage_file) as stream:
    for row in csv.DictReader(stream):
        drop = abs(float(row["Voltage"]) - supply) * 1e3
        name = row["Instance"].replace("\\", "")
        if name in strips:
            drops[name] = drop
        else:
            cells.append((float(row["X location"]), float(row["Y location"]), drop))
worst = max([drop for _, _, drop in cells] + list(drops.values()))

# COLOUR SCALE
# Ten steps from blue (no drop) to red (the worst drop).
steps = 10
colours = [0x2030c0, 0x2070e0, 0x20b0e0, 0x20d0a0, 0x40e040, 0xa0e020, 0xe0e020, 0xf0b020, 0xf07020, 0xe02020]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
layers = [layout.layer(100 + step, 0) for step in range(steps)]
outline = layout.layer(1, 0)
labels = layout.layer(2, 0)


def step_of(drop):
    return min(steps - 1, int(steps * drop / worst)) if worst > 0 else 0


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


top.shapes(outline).insert(box(*die))
for name, (x0, y0, x1, y1) in strips.items():
    top.shapes(layers[step_of(drops[name])]).insert(box(x0, y0, x1, y1))
    top.shapes(labels).insert(db.DText(f"{name} {drops[name]:.1f} mV", db.DTrans((x0 + x1) / 2 - 40, (y0 + y1) / 2)))
for x, y, drop in cells:
    top.shapes(layers[step_of(drop)]).insert(box(x - 0.9, y - 0.9, x + 0.9, y + 0.9))

# scale beside the die, as tall as the die
die_width = die[2] - die[0]
die_height = die[3] - die[1]
pitch = die_height / (steps + 1)
key_width = max(6.0, 0.06 * die_width)
x = die[2] + 8
for step in range(steps):
    y = die[1] + step * pitch
    top.shapes(layers[step]).insert(box(x, y, x + key_width, y + 0.93 * pitch))
    top.shapes(labels).insert(db.DText(f"{worst * step / steps:.1f}", db.DTrans(x + key_width + 4, y + 0.3 * pitch)))
top.shapes(labels).insert(db.DText(f"{worst:.1f} mV", db.DTrans(x + key_width + 4, die[1] + steps * pitch)))
top.shapes(labels).insert(db.DText(title, db.DTrans(die[0], die[3] + 0.02 * die_height + 2)))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "6")
view.set_config("text-font", "1")
index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
if index is None:
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "ir_map"
for step, layer in enumerate(layers):
    properties = lay.LayerProperties()
    properties.source = f"{100 + step}/0@1"
    properties.fill_color = colours[step]
    properties.frame_color = colours[step]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, colour in ((1, 0x000000), (2, 0x000000)):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
right = x + key_width + 40
upper = die[3] + 0.06 * die_height + 6
view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, right, upper))
width = 640
height = max(240, min(1600, int(width * (upper - die[1] + 5) / (right - die[0] + 5))))
view.save_image(image, width, height)
