#!/usr/bin/env python3
"""Finish the layout tool's abstract: open TopMetal1 over the supply pins and move it into the die's frame.

The layout tool's abstract blocks each layer in use over the whole die, TopMetal1 too, which covers the supply
straps that the chip's TopMetal2 grid must reach by TopVia2. The TopMetal1 obstruction is replaced by the die
less those straps, so that the straps stay open from above and the rest of TopMetal1 stays closed.

The tool writes the shapes in the DEF's frame, where the die need not start at the origin, and takes the origin as
the outline's corner. Every shape is moved by the die's lower-left corner, read from the DEF's DIEAREA, and the
outline is set to the die, so that the macro's origin, its FOREIGN origin and the views GDS's origin all lie at
the die's lower-left corner. No reader then depends on ORIGIN or a FOREIGN offset.
"""

import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal1"


def die_area(def_path):
    """DIEAREA of a DEF in um, from its header."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match[1])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                return tuple(int(value) / units for value in match.groups())
            if line.startswith(("COMPONENTS", "PINS", "DIEAREA")):
                break
    sys.exit(f"abstract_lef: {def_path} has no rectangular DIEAREA after its UNITS")


def rects(block):
    return [tuple(float(value) for value in match)
            for match in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", block)]


def layer_block(text, layer):
    """The RECT lines that follow 'LAYER layer ;' up to the next LAYER or END."""
    match = re.search(rf"(\n\s*LAYER {layer} ;\n)((?:\s*RECT[^\n]*\n)+)", text)
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die's outline")
    args = parser.parse_args()

    die_left, die_bottom, die_right, die_top = die_area(args.def_file)
    text = Path(args.lef_in).read_text()
    if re.search(r"^\s*(POLYGON|PATH|VIA)\b", text, re.M):
        sys.exit("abstract_lef: the abstract holds shapes other than RECT, which this script does not move")
    straps = []
    for pin in ("VDD", "VSS"):
        body = re.search(rf"\n\s*PIN {pin}\n(.*?)\n\s*END {pin}\n", text, re.S)
        if not body:
            sys.exit(f"abstract_lef: the abstract has no pin {pin}")
        shapes = layer_block(body[1] + "\n", LAYER)
        if not shapes:
            sys.exit(f"abstract_lef: pin {pin} has no {LAYER} shapes")
        straps += rects(shapes[2])

    obstruction = re.search(r"\n(\s*)OBS\n(.*?)\n\s*END\n", text, re.S)
    if not obstruction:
        sys.exit("abstract_lef: the abstract has no obstructions")
    shapes = layer_block(obstruction[2] + "\n", LAYER)
    if not shapes:
        sys.exit(f"abstract_lef: the abstract has no {LAYER} obstruction")
    die = rects(shapes[2])
    if len(die) != 1:
        sys.exit(f"abstract_lef: the {LAYER} obstruction has {len(die)} shapes, not one over the die")
    left, bottom, right, top = die[0]
    if max(abs(a - b) for a, b in zip(die[0], (die_left, die_bottom, die_right, die_top))) > 0.0005:
        sys.exit(f"abstract_lef: the {LAYER} obstruction {die[0]} is not the DEF's die "
                 f"{(die_left, die_bottom, die_right, die_top)}, so the abstract is not in the DEF's frame")

    # Strips between the straps, and the die's height above and below each strap
    openings = sorted(straps)
    pieces = []
    x = left
    for strap_left, strap_bottom, strap_right, strap_top in openings:
        if strap_left < x - 1e-6:
            sys.exit(f"abstract_lef: straps overlap at x = {strap_left}")
        if strap_left > x:
            pieces.append((x, bottom, strap_left, top))
        if strap_bottom > bottom:
            pieces.append((strap_left, bottom, strap_right, strap_bottom))
        if strap_top < top:
            pieces.append((strap_left, strap_top, strap_right, top))
        x = strap_right
    if x < right:
        pieces.append((x, bottom, right, top))

    indent = re.match(r"\s*", shapes[2])[0]
    new_rects = "".join(f"{indent}RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in pieces)
    start = obstruction.start(2) + shapes.start(2)
    end = obstruction.start(2) + shapes.end(2)
    result = text[:start] + new_rects + text[end:]

    # Die's frame
    def moved(match):
        a, b, c, d = (float(value) for value in match.groups()[1:])
        return (f"{match[1]}{a - die_left:.3f} {b - die_bottom:.3f} {c - die_left:.3f} {d - die_bottom:.3f} ;")
    result = re.sub(r"(RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", moved, result)
    width, height = die_right - die_left, die_top - die_bottom
    header = re.search(r"\n(\s*)FOREIGN (\S+)[^;]*;\n", result)
    if not header:
        sys.exit("abstract_lef: the abstract has no FOREIGN statement")
    result = re.sub(r"\n\s*ORIGIN [^;]*;", "", result)
    result = (result[:header.start()] + f"\n{header[1]}FOREIGN {header[2]} 0 0 ;\n{header[1]}ORIGIN 0 0 ;\n"
              + result[header.end():])
    result, count = re.subn(r"SIZE [\d.]+ BY [\d.]+ ;", f"SIZE {width:.3f} BY {height:.3f} ;", result)
    if count != 1:
        sys.exit(f"abstract_lef: the abstract has {count} SIZE statements, not one")

    first, rest = result.split("\n", 1)
    result = (f"{first}\n# {LAYER} obstruction opened over the supply straps and shapes moved by "
              f"({0.0 - die_left:.3f}, {0.0 - die_bottom:.3f}) into the die's frame by scripts/abstract_lef.py"
              f"\n{rest}")

    # The chip's grid owns TopMetal2
    if re.search(r"LAYER TopMetal2\b", result):
        sys.exit("abstract_lef: the abstract has shapes on TopMetal2")
    pins = re.findall(r"\n\s*PIN (\S+)\n", result)
    if len(pins) != len(set(pins)):
        sys.exit("abstract_lef: a pin is listed twice")
    Path(args.lef_out).write_text(result)
    print(f"abstract_lef: {len(pins)} pins, {len(openings)} supply straps opened, "
          f"{len(pieces)} {LAYER} obstruction shapes, nothing on TopMetal2, outline {width:.3f} x {height:.3f} um "
          f"after a move of ({0.0 - die_left:.3f}, {0.0 - die_bottom:.3f}) um")


if __name__ == "__main__":
    main()
