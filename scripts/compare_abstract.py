#!/usr/bin/env python3
"""Compare the LEF abstract, and the views GDS's pins, with the routed DEF's die and pins.

The abstract and the views GDS are in the die's frame, with the origin at the die's lower-left corner, so the DEF's
shapes are moved by that corner before they are compared. Every shape must agree to the database unit.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not area:
        sys.exit(f"compare_abstract: {path} has no rectangular DIEAREA")
    die = [int(value) * 1000 // units for value in area.groups()]

    start = re.search(r"^PINS (\d+) ;$", text, re.M)
    if not start:
        sys.exit(f"compare_abstract: {path} has no PINS section")
    body = text[start.end():text.index("\nEND PINS", start.end())]
    entries = re.split(r"\n\s*- ", "\n" + body)[1:]
    if len(entries) != int(start[1]):
        sys.exit(f"compare_abstract: the PINS section announces {start[1]} pins and holds {len(entries)}")

    # Pin shapes by pin name, in nm of the die's frame
    pins = {}
    for entry in entries:
        name = entry.split()[0]
        if "POLYGON" in entry:
            sys.exit(f"compare_abstract: pin {name} has a polygon, which this script does not read")
        ports = entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]
        for port in ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)[^()]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not shapes:
                sys.exit(f"compare_abstract: pin {name} has a port without a place or a shape")
            if place[3] != "N":
                sys.exit(f"compare_abstract: pin {name} is turned ({place[3]}), which this script does not read")
            x, y = int(place[1]), int(place[2])
            for layer, *box in shapes:
                left, bottom, right, top = (int(value) * 1000 // units for value in box)
                x0, y0 = x * 1000 // units - die[0], y * 1000 // units - die[1]
                pins.setdefault(name, Counter())[(layer, x0 + left, y0 + bottom, x0 + right, y0 + top)] += 1
    return die, pins


def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    lines = Path(path).read_text().splitlines()
    macros = [line.split()[1] for line in lines if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        sys.exit(f"compare_abstract: {path} holds {len(macros)} macros, not one")
    macro = {"name": macros[0], "foreign": None, "origin": (0, 0), "size": None, "pins": {}, "obstructions": []}
    pin = None
    obstruction = False
    layer = None
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "FOREIGN":
            macro["foreign"] = (words[1], nm(words[2]), nm(words[3])) if len(words) >= 4 else (words[1], 0, 0)
        elif words[0] == "ORIGIN":
            macro["origin"] = (nm(words[1]), nm(words[2]))
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"].setdefault(pin, Counter())
        elif words[0] == "OBS":
            obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and obstruction:
            obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            sys.exit(f"compare_abstract: {path} line {number} has a {words[0]}, which this script does not read")
        elif words[0] == "RECT":
            box = (layer, *(nm(value) for value in words[1:5]))
            if pin is not None:
                macro["pins"][pin][box] += 1
            elif obstruction:
                macro["obstructions"].append(box)
            else:
                sys.exit(f"compare_abstract: {path} line {number} has a RECT outside a pin or an obstruction")
    if macro["size"] is None or macro["foreign"] is None:
        sys.exit(f"compare_abstract: {path} has no SIZE or no FOREIGN")
    return macro


def read_gds_pins(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "layer", "name", "left", "bottom", "right", "top"]:
        sys.exit(f"compare_abstract: {path} does not start with the table's header")
    boundary, shapes, labels = [], Counter(), []
    for line in lines[1:]:
        kind, layer, name, *box = line.split("\t")
        box = tuple(nm(value) for value in box)
        if kind == "boundary":
            boundary.append(box)
        elif kind == "pin":
            shapes[(layer, *box)] += 1
        elif kind == "label":
            labels.append((layer, name, box[0], box[1]))
    return boundary, shapes, labels


def um(box):
    return " ".join(f"{value / 1000:.3f}" for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--gds-pins", help="pin table of the views GDS (flow/views_gds.py)")
    args = parser.parse_args()

    die, def_pins = read_def(args.def_file)
    macro = read_lef(args.lef)
    width, height = die[2] - die[0], die[3] - die[1]
    failures = []

    # Outline and origin
    if macro["size"] != (width, height):
        failures.append(f"outline: the abstract's SIZE is {um(macro['size'][:1])} x {um(macro['size'][1:])} um, "
                        f"the die {um((width,))} x {um((height,))} um")
    if macro["origin"] != (0, 0) or macro["foreign"][1:] != (0, 0):
        failures.append(f"origin: ORIGIN {um(macro['origin'])} and FOREIGN {macro['foreign'][0]} "
                        f"{um(macro['foreign'][1:])}, expected 0 0 for both")
    shapes = [box for pin in macro["pins"].values() for box in pin] + macro["obstructions"]
    outside = [box for box in shapes if box[1] < 0 or box[2] < 0 or box[3] > width or box[4] > height]
    if outside:
        failures.append(f"outside: {len(outside)} shapes leave the outline, "
                        f"first {outside[0][0]} {um(outside[0][1:])}")

    # Pins
    names = set(macro["pins"]) | set(def_pins)
    for name in sorted(names):
        if name not in def_pins or name not in macro["pins"]:
            failures.append(f"pin {name}: only in the {'abstract' if name in macro['pins'] else 'DEF'}")
            continue
        extra = macro["pins"][name] - def_pins[name]
        missing = def_pins[name] - macro["pins"][name]
        if extra or missing:
            shown = f"{next(iter(extra))[0]} {um(next(iter(extra))[1:])} in the abstract" if extra else ""
            shown += (" against " if extra and missing else "")
            shown += f"{next(iter(missing))[0]} {um(next(iter(missing))[1:])} in the DEF" if missing else ""
            failures.append(f"pin {name}: {sum(extra.values())} shapes only in the abstract and "
                            f"{sum(missing.values())} only in the DEF, {shown}")
    shape_count = sum(sum(pin.values()) for pin in def_pins.values())

    # Views GDS
    summary = ""
    if args.gds_pins:
        boundary, gds_shapes, labels = read_gds_pins(args.gds_pins)
        if boundary != [(0, 0, width, height)]:
            failures.append(f"gds boundary: {[um(box) for box in boundary]}, expected {um((0, 0, width, height))}")
        expected = sum(def_pins.values(), Counter())
        extra, missing = gds_shapes - expected, expected - gds_shapes
        if extra or missing:
            failures.append(f"gds pins: {sum(extra.values())} shapes only in the GDS and {sum(missing.values())} "
                            f"only in the DEF")
        for name, pin in sorted(def_pins.items()):
            if not any(label[1] == name and box[0] == label[0] and box[1] <= label[2] <= box[3]
                       and box[2] <= label[3] <= box[4] for box in pin for label in labels):
                failures.append(f"gds label {name}: no label of the pin on any of its shapes")
        summary = f", GDS {sum(gds_shapes.values())} pin shapes and {len(labels)} labels"

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = f"{len(failures)} differences" if failures else "no difference"
    print(f"compare_abstract: outline {um((width,))} x {um((height,))} um, "
          f"{len(def_pins)} pins with {shape_count} shapes{summary}, {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
