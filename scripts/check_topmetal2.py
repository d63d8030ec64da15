#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# TopMetal2 is GDS layer 134 in the kit's layer properties ($PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp),
# with these purposes by datatype. Every datatype on the layer counts, named or not.
TOP_METAL2 = 134
PURPOSES = {0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 20: "mask", 22: "filler", 23: "nofill",
            24: "slit", 25: "text", 28: "noqrc", 29: "res", 33: "iprobe", 34: "diffprb"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="cell that must be a top cell of the layout")
parser.add_argument("--report", help="file for the counts")
arguments = parser.parse_args()

if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
    sys.exit(f"TopMetal2 check: FAIL, {arguments.gds} is missing or empty.")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    sys.exit(f"TopMetal2 check: FAIL, {arguments.gds} cannot be read: {error}")

tops = list(layout.top_cells())
names = sorted(cell.name for cell in tops)
if not tops:
    sys.exit(f"TopMetal2 check: FAIL, {arguments.gds} has no cell.")
if arguments.top and arguments.top not in names:
    sys.exit(f"TopMetal2 check: FAIL, {arguments.top} is not a top cell of {arguments.gds} (top cells: {', '.join(names)}).")

# COUNT THROUGH THE HIERARCHY
# Every top cell counts, and each placement of a cell counts its shapes again, so a macro placed 16 times
# counts 16 times. The total over all layers only shows that the layout was read.
placements = {top.cell_index(): 1 for top in tops}
for cell_index in layout.each_cell_top_down():
    weight = placements.get(cell_index, 0)
    for instance in layout.cell(cell_index).each_inst():
        placements[instance.cell_index] = placements.get(instance.cell_index, 0) + weight * instance.cell_inst.size()
total_shapes = sum(layout.cell(cell_index).shapes(layer_index).size() * weight
                   for cell_index, weight in placements.items() for layer_index in layout.layer_indexes())
if total_shapes == 0:
    sys.exit(f"TopMetal2 check: FAIL, {arguments.gds} holds no shapes at all.")

found = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer != TOP_METAL2:
        continue
    for top in tops:
        shapes = top.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            found[info.datatype] = found.get(info.datatype, 0) + 1
            shapes.next()

lines = [f"{arguments.gds}: top {', '.join(names)}, {total_shapes} shapes on all layers."]
for datatype in sorted(found):
    purpose = PURPOSES.get(datatype, "unnamed")
    lines.append(f"TopMetal2 {TOP_METAL2}/{datatype} ({purpose}): {found[datatype]} shapes")
on_top_metal2 = sum(found.values())
lines.append(f"TopMetal2 {TOP_METAL2}/*: {on_top_metal2} shapes in all")
print("\n".join(lines))
if arguments.report:
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

if on_top_metal2:
    sys.exit("TopMetal2 check: FAIL, the layout has shapes on TopMetal2.")
print("TopMetal2 check: PASS.")
