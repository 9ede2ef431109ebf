# Fill for the kit's density rules, added to the top cell of the merged GDS
#
# Variables from the command line (-rd): gds_file, filled_file.

import re
import time

import pya

FILLER = 22
NOFILL = 23
TRANS = (26, 0)
SOLID = (0, 2, 4, 20, FILLER)
FRONT_END = (1, 5, 6, 7, 14, 31, 46, 26)

MACRO_NAME = re.compile(r"^RM_IHPSG13_")
MACRO_KEEPOUT = 2.0
DIE_KEEPOUT = 1.0
TILE = 200.0

# Each layer's GDS number, its passes of squares (size and step in um, smaller squares going into what the first
# pass leaves), and the least space to the layer's own shapes and to TRANS.
# The kit's fill rules: Activ 1 to 5 um wide, 0.42 apart; Metal1 to Metal5 1 to 5 um wide, 0.42 apart and from
# metal, 1.0 from TRANS; TopMetal1 5 to 10 um wide, 3.0 apart and from TopMetal1, 4.9 from TRANS.
LAYERS = [
    ("Activ", 1, [(3.4, 4.6)], 1.1, 1.0),
    ("Metal1", 8, [(2.4, 2.82), (1.2, 1.62)], 0.42, 1.0),
    ("Metal2", 10, [(2.4, 2.82), (1.2, 1.62)], 0.42, 1.0),
    ("Metal3", 30, [(2.4, 2.82), (1.2, 1.62)], 0.42, 1.0),
    ("Metal4", 50, [(2.4, 2.82), (1.2, 1.62)], 0.42, 1.0),
    ("Metal5", 67, [(2.4, 3.0)], 0.42, 1.0),
    ("TopMetal1", 126, [(7.0, 10.0)], 3.0, 4.9),
]

# Least space between two fill shapes of a layer
FILL_SPACE = {"Activ": 0.42, "TopMetal1": 3.0}
FILL_SPACE_METAL = 0.42


def um(value):
    return int(round(value / layout.dbu))


def shapes_of(number, datatypes, skip=()):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        found = top.begin_shapes_rec(index)
        if skip:
            found.unselect_cells(skip)
        region.insert(found)
    return region


def draws(cell_index, number):
    for datatype in SOLID:
        index = layout.find_layer(number, datatype)
        if index is not None and not layout.cell(cell_index).bbox(index).empty():
            return True
    return False


layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Die
die_index = layout.find_layer(189, 4)
die = pya.Region(top.shapes(die_index)) if die_index is not None else pya.Region()
if die.is_empty():
    die = pya.Region(top.bbox())
die_box = die.bbox()

# Cells and macros
cells = pya.Region()
macros = {}
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if MACRO_NAME.match(instance.cell.name):
        macros.setdefault(instance.cell_index, pya.Region()).insert(instance.bbox())
if not macros:
    print(f"fill: no macro matches {MACRO_NAME.pattern}")
cells.merge()

front_end = pya.Region()
for number in FRONT_END:
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            front_end.insert(top.shapes(index))
trans = shapes_of(TRANS[0], (TRANS[1],))

scratch = pya.Layout()
scratch.dbu = layout.dbu
holder = scratch.create_cell("holder")
pattern = scratch.create_cell("pattern")

print(f"fill: {top.name}, die {die_box.width() * layout.dbu:.2f} x {die_box.height() * layout.dbu:.2f} um, "
      f"{len(macros)} macro masters")
for name, number, passes, space, trans_space in LAYERS:
    start = time.time()
    target = layout.layer(number, FILLER)

    # Keep-outs
    blocked_macros = [index for index in macros if draws(index, number)]
    blocked = pya.Region()
    for index in blocked_macros:
        blocked += macros[index].sized(um(MACRO_KEEPOUT))
    if number == 1:
        # Activ fill keeps out of every cell, since no device layer may lie over one.
        blocked += cells.sized(um(space))
        blocked += front_end.sized(um(1.5))
    existing = shapes_of(number, SOLID, blocked_macros)
    blocked += existing.sized(um(space))
    blocked += shapes_of(number, (NOFILL,))
    blocked += trans.sized(um(trans_space))
    allowed = die.sized(-um(DIE_KEEPOUT)) - blocked

    # Fill in tiles
    # Each tile gives up half a gap at its edges, so that boxes of neighbouring tiles keep their space.
    placed = 0
    fill = pya.Region()
    half_gap = um(passes[0][1] - passes[0][0]) // 2
    for x in range(die_box.left, die_box.right, um(TILE)):
        for y in range(die_box.bottom, die_box.top, um(TILE)):
            tile = pya.Box(x, y, x + um(TILE), y + um(TILE)).enlarged(-half_gap, -half_gap)
            left = allowed & pya.Region(tile)
            for size, step in passes:
                if left.is_empty():
                    break
                holder.clear_insts()
                box = pya.Box(0, 0, um(size), um(size))
                holder.fill_region(left, pattern.cell_index(), box, pya.Vector(um(step), 0), pya.Vector(0, um(step)),
                                   None, left, pya.Vector(um(step - size), um(step - size)), None)
                for instance in holder.each_inst():
                    for transform in instance.cell_inst.each_trans():
                        fill.insert(box.transformed(transform))
                        placed += 1

    # Squares placed in neighbouring free polygons can meet corner to corner closer than the rule allows, since
    # each polygon takes its own pattern origin. Every square in such a pair is dropped.
    close = fill.space_check(um(FILL_SPACE.get(name, FILL_SPACE_METAL)), False, pya.Region.Euclidian)
    dropped = 0
    if not close.is_empty():
        kept = fill.not_interacting(close.polygons(1))
        dropped = fill.count() - kept.count()
        fill = kept
        placed -= dropped
    top.shapes(target).insert(fill)

    print(f"fill: {name:10s} {placed:8d} shapes, {fill.area() * layout.dbu ** 2:12.1f} um2, "
          f"{dropped} dropped for space, {time.time() - start:5.1f} s")

layout.write(filled_file)
print(f"fill: wrote {filled_file}")
