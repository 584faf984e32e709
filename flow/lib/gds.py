"""Streams a routed DEF to GDS with the kit's cell layouts and, at the top, the partition's own GDS."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^(fakeram|fakeregfile)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF
# KLayout finds LEF files from the DEF's folder, so each is given by its absolute path. The technology
# file's own relative list would lose the vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# PINS
# The reader puts the block's pin shapes on the pin datatype alone, but they are metal in the database,
# and at the top a wire ends on the partition's pin beyond the end of the partition's own wire. They are
# copied to the drawing layers.
targets = {}
for line in options.lefdef_config.layer_map.to_string().splitlines():
    name, _, target = (part.strip() for part in line.partition(":"))
    targets[name] = db.LayerInfo.from_string(target)
copied = 0
for name, target in targets.items():
    if not name.endswith(".PIN") or name[:-4] not in targets:
        continue
    pins = layout.find_layer(target)
    if pins is None:
        continue
    shapes = top.shapes(layout.layer(targets[name[:-4]]))
    for shape in top.shapes(pins).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
        shapes.insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied to their drawing layers")

# WIRE ENDS
# The database extends every wire segment by half its width at each point that has no extension of its
# own. KLayout joins a DEF path whose first or last segment is short into one path and extends only its
# two ends, so where such an end has an extension of its own (often zero) next to a straight vertex, the
# end of the segment before is lost. Those ends are added back as boxes.
def lost_end(vertex, before, last, extension, half_width):
    along = vertex - before
    length = along.length()
    if length == 0:
        return None
    along = along * (1 / length)
    step = last - vertex
    if abs(step.x * along.y - step.y * along.x) > 1e-6:
        return None
    if step.x * along.x + step.y * along.y + extension >= half_width:
        return None
    across = db.DVector(-along.y, along.x) * half_width
    return db.DBox(vertex + across, vertex + along * half_width - across)


restored = 0
for layer_index in layout.layer_indexes():
    shapes = top.shapes(layer_index)
    boxes = []
    for shape in shapes.each(db.Shapes.SPaths):
        path = shape.dpath
        points = list(path.each_point())
        if len(points) < 3:
            continue
        half_width = path.width / 2
        boxes.append(lost_end(points[1], points[2], points[0], path.bgn_ext, half_width))
        boxes.append(lost_end(points[-2], points[-3], points[-1], path.end_ext, half_width))
    for box in boxes:
        if box is not None:
            shapes.insert(box)
            restored += 1
print(f"gds: {restored} wire ends restored")

# CELL LAYOUTS
# Every cell that the DEF placed came from its LEF abstract: it is emptied and filled from the first
# GDS file that has it, the kit's cells first and the partition's layout last.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.gds:
    source = db.Layout()
    source.read(path)
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if source.has_cell(cell.name):
            cell.copy_tree(source.cell(cell.name))
    print(f"gds: read {path}")

errors = 0
allowed = re.compile(args.allow_empty)
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout (allowed)")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1

# VIAS
# Every via that the DEF's wiring names must have come through as a cell with shapes; a missing LEF
# leaves it out with only a reader warning.
with open(args.def_file) as stream:
    text = stream.read()
keywords = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "NEW", "RECT", "MASK", "VIRTUAL"}
used = {name for name in re.findall(r"\)\s+([A-Za-z]\w*)", text) if name not in keywords}
cells = {cell.name: cell for cell in layout.each_cell()}
missing = sorted(name for name in used if f"VIA_{name}" not in cells or cells[f"VIA_{name}"].is_empty())
for name in missing:
    print(f"gds: ERROR via {name} of the DEF has no layout")
errors += len(missing)
print(f"gds: {len(used)} via types in the wiring, {len(missing)} missing")

layout.write(args.out)
print(f"gds: wrote {args.out} with {errors} errors")
sys.exit(1 if errors else 0)
