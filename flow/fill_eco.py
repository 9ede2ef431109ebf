# Released fill on a metal-only change: the released squares are kept, except those that the new wiring comes too near
#
# Variables from the command line (-rd): released_file, gds_file, filled_file.

import sys
import time

import pya

FILLER = 22
SOLID = (0, 2, 4, 20)

# Least space from each metal's fill to the layer's own shapes, as flow/fill.py keeps it
SPACE = {8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0}
NAMES = {1: "Activ", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}

released = pya.Layout()
released.read(released_file)
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if released.top_cell().name != top.name or released.dbu != layout.dbu:
    print(f"fill_eco: {gds_file} ({top.name}) does not match {released_file} ({released.top_cell().name})")
    sys.exit(1)

for index in layout.layer_indexes():
    if layout.get_info(index).datatype == FILLER and not top.begin_shapes_rec(index).at_end():
        print(f"fill_eco: {gds_file} already holds fill on {layout.get_info(index)}")
        sys.exit(1)

sources = [index for index in released.layer_indexes() if released.get_info(index).datatype == FILLER]
if not sources:
    print(f"fill_eco: {released_file} holds no fill")
    sys.exit(1)

print(f"fill_eco: released fill of {released_file} on {gds_file}")
for source in sorted(sources, key=lambda index: released.get_info(index).layer):
    start = time.time()
    number = released.get_info(source).layer
    name = NAMES.get(number, f"layer {number}")
    fill = pya.Region(released.top_cell().shapes(source))
    fill.merged_semantics = False
    kept = fill

    # Drawn shapes near the fill
    # Only the shapes within reach of a square are read, so the SRAMs' own layouts, which the fill keeps away
    # from, are not flattened.
    if number in SPACE:
        space = int(round(SPACE[number] / layout.dbu))
        reach = fill.sized(space)
        found = [layout.find_layer(number, datatype) for datatype in SOLID]
        found = [index for index in found if index is not None]
        drawn = pya.Region(pya.RecursiveShapeIterator(layout, top, found, reach, True))
        kept = fill.not_overlapping(drawn.sized(space))

    top.shapes(layout.layer(number, FILLER)).insert(kept)
    print(f"fill_eco: {name:10s} {fill.count():8d} released, {fill.count() - kept.count():6d} dropped, "
          f"{kept.count():8d} kept, {time.time() - start:5.1f} s")

layout.write(filled_file)
print(f"fill_eco: wrote {filled_file}")
