#!/usr/bin/env python3
"""List the masks that a changed GDS needs against its released GDS, and fail where a metal-only change may not differ.

A mask is a drawn layer, with its drawing, pin, mask and filler datatypes taken together. Text and label datatypes
make no mask and are only noted. Any other datatype is a marker and is held with the base layers.
"""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

MASK_DATATYPES = (0, 2, 20, 22)
TEXT_PURPOSES = ("label", "text")
TEXT_LAYERS = ("TEXT",)
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
LISTED = 20
UNCHANGED = ("same", "in neither")


def kit_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "." in name:
            number, datatype = source.split("@")[0].strip().split("/")
            names[int(number), int(datatype)] = tuple(name.split(".", 1))
    return names


def rows_of(layouts, names):
    """Masks and markers by name, each with its (layer, datatype) pairs, and the text layers apart."""
    numbers = {layer: number for (number, datatype), (layer, purpose) in names.items() if purpose == "drawing"}
    rows, texts = {}, {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layer, purpose = names.get((info.layer, info.datatype), (f"L{info.layer}", f"D{info.datatype}"))
            if layer in TEXT_LAYERS or purpose in TEXT_PURPOSES:
                texts.setdefault(f"{layer}.{purpose}", set()).add((info.layer, info.datatype))
            elif numbers.get(layer, info.layer) == info.layer and info.datatype in MASK_DATATYPES:
                rows.setdefault(layer, set()).add((info.layer, info.datatype))
            else:
                rows.setdefault(f"{layer}.{purpose}", set()).add((info.layer, info.datatype))
    return rows, texts


def group_of(row):
    return row if row in WIRING else "base"


def indexes(layout, sources):
    return [index for index in (layout.find_layer(*source) for source in sorted(sources)) if index is not None]


def local_shapes(cell, found):
    region = pya.Region()
    region.merged_semantics = False
    if cell is not None:
        for index in found:
            region.insert(cell.shapes(index))
    return region


def place_of(instance):
    place = str(instance.dcplx_trans)
    if instance.is_regular_array():
        place += f" array {instance.da} {instance.db} {instance.na} {instance.nb}"
    return place


def placements(cell):
    """A cell's instances by name where they carry one (GDS property 1), else by master and placement."""
    named, unnamed = {}, Counter()
    for instance in cell.each_inst():
        place = place_of(instance)
        name = instance.property(1)
        if name is None:
            unnamed[instance.cell.name, place] += 1
        else:
            named[str(name)] = (instance.cell.name, place, instance)
    return named, unnamed


def instance_changes(old_cell, new_cell):
    """Added, removed and moved instances as (master, kind, text, instances of either side)."""
    old_named, old_unnamed = placements(old_cell)
    new_named, new_unnamed = placements(new_cell)
    changes = []
    for name in sorted(set(old_named) | set(new_named)):
        old, new = old_named.get(name), new_named.get(name)
        if old and new and old[:2] == new[:2]:
            continue
        if old is None:
            changes.append((new[0], "added", f"instance {name} ({new[0]}) added at {new[1]}", [new[2]]))
        elif new is None:
            changes.append((old[0], "removed", f"instance {name} ({old[0]}) removed from {old[1]}", [old[2]]))
        elif old[0] != new[0]:
            changes.append((new[0], "changed", f"instance {name} changed from {old[0]} to {new[0]}", [old[2], new[2]]))
        else:
            changes.append((new[0], "moved", f"instance {name} ({new[0]}) moved from {old[1]} to {new[1]}",
                            [old[2], new[2]]))

    # Unnamed instances (vias) are matched by master and placement alone.
    for cell, counts, kind, word in ((old_cell, old_unnamed - new_unnamed, "removed", "from"),
                                     (new_cell, new_unnamed - old_unnamed, "added", "at")):
        if not counts:
            continue
        found = [instance for instance in cell.each_inst()
                 if instance.property(1) is None and (instance.cell.name, place_of(instance)) in counts]
        for (master, place), count in sorted(counts.items()):
            changes.append((master, kind, f"{count} unnamed {master} {kind} {word} {place}",
                            [instance for instance in found
                             if (instance.cell.name, place_of(instance)) == (master, place)]))
    return changes, sum(1 for _ in old_cell.each_inst()), sum(1 for _ in new_cell.each_inst())


def flat(layout, found, area):
    return pya.Region(pya.RecursiveShapeIterator(layout, layout.top_cell(), found, area, True)) & area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="the released GDS")
    parser.add_argument("changed", help="the changed GDS")
    parser.add_argument("--held", default="", help="comma-separated wiring layers that must not differ")
    parser.add_argument("--threads", type=int, default=2, help="threads of the hierarchical XOR")
    parser.add_argument("--full", action="store_true",
                        help="XOR every layer over the whole hierarchy, not only where cells or instances differ")
    parser.add_argument("--tsv", help="also write the table here")
    parser.add_argument("--layers", default=KIT_LAYERS, help="the kit's KLayout layer properties, for the names")
    args = parser.parse_args()

    start = time.time()
    held = [name for name in args.held.split(",") if name]
    unknown = [name for name in held if name not in WIRING]
    if unknown:
        sys.exit(f"mask_list: --held names {', '.join(unknown)}, which are not wiring layers")
    names = kit_names(args.layers)
    released, changed = pya.Layout(), pya.Layout()
    released.read(args.released)
    changed.read(args.changed)
    if released.dbu != changed.dbu:
        sys.exit(f"mask_list: database units differ ({released.dbu} and {changed.dbu})")
    old_top, new_top = released.top_cell(), changed.top_cell()
    if old_top.name != new_top.name:
        sys.exit(f"mask_list: top cells differ ({old_top.name} and {new_top.name})")
    rows, texts = rows_of((released, changed), names)

    # Instances of every cell
    # Only the top cell's changes are located; a change inside any other cell makes that cell's layers go
    # through the whole-hierarchy XOR.
    top_changes, old_count, new_count = instance_changes(old_top, new_top)
    inner = set()
    for cell in released.each_cell():
        other = changed.cell(cell.name)
        if cell.cell_index() != old_top.cell_index() and other is not None:
            if instance_changes(cell, other)[0]:
                inner.add(cell.name)

    # Layers
    dss = pya.DeepShapeStore()
    dss.threads = args.threads
    cells = sorted({cell.name for layout in (released, changed) for cell in layout.each_cell()})
    table = []
    for row, sources in rows.items():
        old_found, new_found = indexes(released, sources), indexes(changed, sources)

        # Shapes, cell by cell
        shapes, area, inner_change = 0, pya.Region(), False
        for name in cells:
            old = local_shapes(released.cell(name), old_found)
            new = local_shapes(changed.cell(name), new_found)
            lost, added = old.not_in(new), new.not_in(old)
            shapes += lost.count() + added.count()
            if name == old_top.name:
                area += lost + added
            elif lost.count() + added.count() and released.has_cell(name) and changed.has_cell(name):
                inner_change = True
        for name in inner:
            cell_pair = (released.cell(name), changed.cell(name))
            drawn = any(not cell.bbox(index).empty() for cell, found in zip(cell_pair, (old_found, new_found))
                        for index in found)
            inner_change = inner_change or drawn

        # XOR, where something differs
        for _, _, _, placed in top_changes:
            for instance in placed:
                layout = instance.cell.layout()
                for index in indexes(layout, sources):
                    box = instance.cell.bbox(index)
                    if not box.empty():
                        area.insert(box.transformed(instance.cplx_trans))
        if args.full or inner_change:
            old_region = pya.Region(pya.RecursiveShapeIterator(released, old_top, old_found), dss)
            new_region = pya.Region(pya.RecursiveShapeIterator(changed, new_top, new_found), dss)
            # A hierarchical XOR comes in pieces per cell, so it is flattened before it is counted.
            difference = old_region ^ new_region
            difference.flatten()
            xor = difference.merged().count()
        elif area.is_empty():
            xor = 0
        else:
            area = area.merged()
            xor = (flat(released, old_found, area) ^ flat(changed, new_found, area)).count()

        present = [bool(found) for found in (old_found, new_found)]
        status = "same"
        if not all(present):
            status = "only in changed" if present[1] else "only in released"
        elif xor or shapes:
            status = "changed"
        datatypes = " ".join(f"{number}/{datatype}" for number, datatype in sorted(sources))
        table.append((group_of(row), row, datatypes, status, xor, shapes))
    for name in WIRING:
        if name not in rows:
            table.append((name, name, "-", "in neither", 0, 0))
    order = {name: position for position, name in enumerate(["base"] + WIRING)}
    table.sort(key=lambda entry: (order[entry[0]], entry[1]))

    lines = [f"Mask list of {args.changed} against {args.released}",
             "XOR: polygons of the merged XOR of the two flattened layers. Shapes: shapes (as polygons) of a cell",
             "in one file and not in the same cell of the other, counted once per cell and summed over cells.",
             "",
             f"{'Group':9s} {'Layer':22s} {'GDS':22s} {'Status':17s} {'XOR':>8s} {'Shapes':>8s}"]
    lines += [f"{group:9s} {row:22s} {datatypes:22s} {status:17s} {xor:8d} {count:8d}"
              for group, row, datatypes, status, xor, count in table]

    # Text layers
    lines += ["", "Text layers (no mask), texts of the top cell and of every cell:"]
    for name, sources in sorted(texts.items()):
        counts = []
        for layout in (released, changed):
            found = set()
            for index in indexes(layout, sources):
                for cell in layout.each_cell():
                    found |= {(cell.name, shape.text_string, shape.text_dpos.x, shape.text_dpos.y)
                              for shape in cell.shapes(index).each(pya.Shapes.STexts)}
            counts.append(found)
        differ = len(counts[0] ^ counts[1])
        lines.append(f"  {name:22s} {len(counts[0]):6d} and {len(counts[1]):6d} texts, "
                     f"{f'{differ} differ' if differ else 'same'}")

    # Top-cell instances
    base_cells = set()
    for layout in (released, changed):
        found = [index for row, sources in rows.items() if group_of(row) == "base" for index in indexes(layout, sources)]
        base_cells |= {cell.name for cell in layout.each_cell() if any(not cell.bbox(index).empty() for index in found)}
    base = [line for master, _, line, _ in top_changes if master in base_cells]
    wiring = [line for master, _, line, _ in top_changes if master not in base_cells]
    kinds = Counter(kind for master, kind, _, _ in top_changes if master not in base_cells)
    lines += ["", f"Top-cell instances: {old_count} released, {new_count} changed, {len(base)} changes of cells "
              f"that draw base layers, {len(wiring)} of wiring cells "
              f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'})"]
    lines += [f"  {line}" for line in wiring[:LISTED]]
    if len(wiring) > LISTED:
        lines.append(f"  and {len(wiring) - LISTED} more wiring instance changes")
    if inner:
        lines.append(f"Cells whose own instances differ: {', '.join(sorted(inner))}")

    # Verdict
    failures = [f"FAIL base layer {row} {status}" for group, row, _, status, _, _ in table
                if group == "base" and status not in UNCHANGED]
    failures += [f"FAIL held layer {row} {status}" for group, row, _, status, _, _ in table
                 if row in held and status not in UNCHANGED]
    failures += [f"FAIL {line}" for line in base]
    failures += [f"FAIL cell {name} holds other instances" for name in sorted(inner)]
    masks = [row for _, row, _, status, _, _ in table if status not in UNCHANGED]
    lines += [""] + failures
    lines.append(f"mask list: {len(masks)} masks differ ({', '.join(masks) or 'none'}), held "
                 f"{', '.join(held) or 'none'}, {time.time() - start:.1f} s with {args.threads} threads")
    print("\n".join(lines))

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("group\tlayer\tgds\tstatus\txor_polygons\tshapes\n")
            for entry in table:
                handle.write("\t".join(str(value) for value in entry) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
