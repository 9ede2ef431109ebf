#!/usr/bin/env python3
"""Write the broken copies of a GDS that the mask list must report: one with new wiring, one with a cell moved."""

import argparse
import re
import sys
from pathlib import Path

import pya

SITE = 0.48
LOGIC = re.compile(r"^sg13g2_(?!fill|decap|tiel|tieh)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the released GDS")
    parser.add_argument("folder", help="where wires.gds and moved.gds are written")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    layout = pya.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    centre = top.bbox().center()

    # New wiring: a Metal2 wire and a Via1 cut in the top cell, at the die's centre
    top.shapes(layout.layer(10, 0)).insert(pya.DBox(0, 0, 0.2, 5.0).moved(centre.to_dtype(layout.dbu)))
    top.shapes(layout.layer(19, 0)).insert(pya.DBox(0, 0, 0.19, 0.19).moved(centre.to_dtype(layout.dbu)))
    layout.write(str(folder / "wires.gds"))
    print(f"mask_list_fails: {folder / 'wires.gds'} has a 0.2 x 5 um Metal2 wire and a 0.19 um Via1 cut at "
          f"{centre.to_dtype(layout.dbu)}")

    # A logic cell moved by one site
    layout = pya.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    cells = sorted((str(instance.property(1)), instance) for instance in top.each_inst()
                   if instance.property(1) is not None and LOGIC.match(instance.cell.name))
    if not cells:
        sys.exit(f"mask_list_fails: {args.gds} has no named standard-cell instance")
    name, instance = cells[len(cells) // 2]
    before = instance.dcplx_trans
    instance.transform(pya.DTrans(SITE, 0))
    layout.write(str(folder / "moved.gds"))
    print(f"mask_list_fails: {folder / 'moved.gds'} has {name} ({instance.cell.name}) moved by {SITE} um "
          f"from {before} to {instance.dcplx_trans}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
