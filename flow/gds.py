# Routed DEF to GDS with KLayout: the DEF is read with the LEFs and the kit's layer map, and the
# abstracts of the cells and SRAMs are then replaced by their own layouts.
#
# Variables from the command line (-rd): def_file, gds_file, layer_map, lef_files, cell_layouts.

import re
import sys

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Abstracts out
masters = set()
for lef in lefdef.lef_files:
    with open(lef) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
used = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name in masters:
        used.add(name)
        instance.cell.clear()

# Layouts in
for path in cell_layouts.split():
    layout.read(path)

missing = sorted(name for name in used if layout.cell(name).is_empty())
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# The library layouts bring cells that the design does not use, which would stand beside it as
# further top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print(f"gds: top cells {' '.join(tops)}, expected {top.name} alone")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(used)} cell masters from their layouts")
