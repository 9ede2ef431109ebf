#!/usr/bin/env python3
"""Copy the metal fill of a GDS into a copy of its DEF, so that extraction can see it.

OpenRCX ignores a DEF's FILLS section. With --net the squares become special wiring of that supply net, which it
extracts as grounded metal: an upper bound on what the floating fill adds to each net's capacitance.
"""

import argparse
import re
import sys

import klayout.db as db

# GDS layer numbers of the routing layers, as in flow/fill.py
LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
}
FILLER = 22
BOUNDARY = (189, 4)


def read_fill(gds, layers, datatype):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()

    index = layout.find_layer(*BOUNDARY)
    die = top.bbox_per_layer(index) if index is not None else top.bbox()

    fill = {}
    for name in layers:
        boxes = []
        index = layout.find_layer(LAYERS[name], datatype)
        if index is not None:
            for shape in top.begin_shapes_rec(index).each():
                polygon = shape.shape().polygon.transformed(shape.trans())
                if not polygon.is_box():
                    sys.exit(f"fill_to_def: a {name} fill shape at {polygon.bbox()} is not a rectangle")
                boxes.append(polygon.bbox())
        fill[name] = boxes
    return layout.dbu, die, fill


def scaled(box, scale):
    return [int(round(value * scale)) for value in (box.left, box.bottom, box.right, box.top)]


def fills_section(fill, scale):
    entries = [name for name in fill if fill[name]]
    lines = [f"FILLS {len(entries)} ;"]
    for name in entries:
        lines.append(f"    - LAYER {name}")
        for box in fill[name]:
            x1, y1, x2, y2 = scaled(box, scale)
            lines.append(f"      RECT ( {x1} {y1} ) ( {x2} {y2} )")
        lines.append("    ;")
    lines.append("END FILLS")
    return lines


def special_wires(fill, scale):
    # A box becomes a path along its longer side, whose width is the shorter side. Special wires end flush at
    # their points, so the path covers exactly the box.
    lines = []
    for name, boxes in fill.items():
        for box in boxes:
            x1, y1, x2, y2 = scaled(box, scale)
            if x2 - x1 >= y2 - y1:
                width, middle = y2 - y1, (y1 + y2) // 2
                start, end = (x1, middle), (x2, middle)
            else:
                width, middle = x2 - x1, (x1 + x2) // 2
                start, end = (middle, y1), (middle, y2)
            if width % 2:
                sys.exit(f"fill_to_def: a {name} fill shape at {box} is an odd number of DEF units wide")
            lines.append(f"      NEW {name} {width} + SHAPE FILLWIRE ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="filled GDS of the layout")
    parser.add_argument("def_in", help="the layout's DEF, without fill")
    parser.add_argument("def_out", help="DEF to write")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS), choices=list(LAYERS))
    parser.add_argument("--datatype", type=int, default=FILLER, help="datatype of the fill shapes")
    parser.add_argument("--net", help="add the fill as special wiring of this supply net instead of a FILLS section")
    args = parser.parse_args()

    text = open(args.def_in).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die_area = [int(value) for value in corners.groups()]

    dbu, die, fill = read_fill(args.gds, args.layers, args.datatype)
    scale = dbu * units

    # The GDS must be in the DEF's frame, or every square lands beside its place.
    if scaled(die, scale) != die_area:
        sys.exit(f"fill_to_def: the GDS's die {scaled(die, scale)} is not the DEF's {die_area}")
    if not any(fill.values()):
        sys.exit(f"fill_to_def: the GDS has no shape on datatype {args.datatype} of {', '.join(args.layers)}")

    if args.net:
        # The net's entry in SPECIALNETS, not its pin in PINS
        section = re.compile(r"^SPECIALNETS \d+ ;$", re.M).search(text)
        pattern = re.compile(rf"^\s*- {re.escape(args.net)} .*?;\n", re.M | re.S)
        match = pattern.search(text, section.end()) if section else None
        if not match or match.start() > text.index("\nEND SPECIALNETS"):
            sys.exit(f"fill_to_def: no special net {args.net} in {args.def_in}")
        wiring = match[0].rstrip()[:-1].rstrip()
        if "+ ROUTED" not in wiring:
            sys.exit(f"fill_to_def: special net {args.net} has no routing to add to")
        wiring = "\n".join([wiring] + special_wires(fill, scale)) + " ;\n"
        text = text[:match.start()] + wiring + text[match.end():]
    else:
        if re.search(r"^FILLS \d+ ;", text, re.M):
            sys.exit(f"fill_to_def: {args.def_in} already has a FILLS section")
        start = text.index("\nSPECIALNETS ") + 1
        text = text[:start] + "\n".join(fills_section(fill, scale)) + "\n" + text[start:]

    with open(args.def_out, "w") as out:
        out.write(text)

    for name, boxes in fill.items():
        area = sum(box.area() for box in boxes) * dbu ** 2
        print(f"fill_to_def: {name:10s} {len(boxes):7d} shapes {area:12.1f} um2")
    print(f"fill_to_def: wrote {args.def_out} ({'special wiring of ' + args.net if args.net else 'FILLS'})")


if __name__ == "__main__":
    main()
