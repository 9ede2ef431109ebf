# Views GDS: the routed GDS moved into the die's frame, and a list of its top cell's pins
#
# Variables from the command line (-rd): def_file, gds_in, gds_out, pins_file, layer_map, top.

import re
import sys

import pya


def fail(message):
    print(f"views_gds: {message}")
    sys.exit(1)


# Die from the DEF's header
units = None
die = None
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match[1])
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
        if line.startswith(("COMPONENTS", "PINS")):
            break
if not units or not die:
    fail(f"{def_file} has no UNITS or no rectangular DIEAREA in its header")

# Pin, label and boundary layers of the kit's layer map
pin_layers = {}
label_layers = {}
boundary = None
with open(layer_map) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, kinds, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
        if kinds == "PIN,LEFPIN":
            pin_layers[(layer, datatype)] = name
        elif name == "NAME" and kinds.endswith("/PIN"):
            label_layers[(layer, datatype)] = kinds.split("/")[0]
        elif name == "DIEAREA":
            boundary = (layer, datatype)
if not pin_layers or not label_layers or not boundary:
    fail(f"{layer_map} names no pin, label or boundary layer")

layout = pya.Layout()
layout.read(gds_in)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds_in} has the top cells {' '.join(tops)}, expected {top} alone")
cell = layout.top_cell()
scale = layout.dbu * units
if abs(scale - 1.0) > 1e-9:
    fail(f"the GDS's unit ({layout.dbu} um) differs from the DEF's (1/{units} um)")

# The routed GDS must be in the DEF's frame before it is moved
index = layout.find_layer(*boundary)
boxes = [] if index is None else [shape.box for shape in cell.shapes(index).each() if shape.is_box()]
expected = pya.Box(*die)
if boxes != [expected]:
    fail(f"the boundary layer {boundary[0]}/{boundary[1]} holds {[str(box) for box in boxes]}, "
         f"not the DEF's die {expected}")

cell.transform(pya.Trans(pya.Vector(-die[0], -die[1])))
layout.write(gds_out)

# Pins as written
written = pya.Layout()
written.read(gds_out)
cell = written.top_cell()
dbu = written.dbu
rows = []
for index in written.layer_indexes():
    info = written.get_info(index)
    key = (info.layer, info.datatype)
    for shape in cell.shapes(index).each():
        if key == boundary and shape.is_box():
            box = shape.box
            rows.append(("boundary", "", "", box.left, box.bottom, box.right, box.top))
        elif key in pin_layers and (shape.is_box() or shape.is_polygon()):
            polygon = shape.polygon
            if not polygon.is_box():
                fail(f"a pin shape on {pin_layers[key]} is not a rectangle: {polygon}")
            box = polygon.bbox()
            rows.append(("pin", pin_layers[key], "", box.left, box.bottom, box.right, box.top))
        elif key in label_layers and shape.is_text():
            text = shape.text
            rows.append(("label", label_layers[key], text.string, text.x, text.y, text.x, text.y))

with open(pins_file, "w") as handle:
    handle.write("kind\tlayer\tname\tleft\tbottom\tright\ttop\n")
    for kind, layer, name, *box in rows:
        handle.write("\t".join([kind, layer, name] + [f"{value * dbu:.3f}" for value in box]) + "\n")
counts = {kind: sum(row[0] == kind for row in rows) for kind in ("boundary", "pin", "label")}
print(f"views_gds: moved {top} by ({-die[0] / units:.3f}, {-die[1] / units:.3f}) um into the die's frame, "
      f"{counts['pin']} pin shapes, {counts['label']} labels, {counts['boundary']} boundary")
