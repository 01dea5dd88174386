import os
import sys

import pya

level = os.environ["LEVEL"]
gds = os.environ["GDS"]
tile_gds = os.environ.get("TILE_GDS")


def counts(layout, cell):
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    return shapes, cell.child_instances(), cell.dbbox().width(), cell.dbbox().height()


faults = []
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    faults.append(f"top cells {' '.join(tops)}, not {level}")
top = layout.cell(level)
detail = ""
if top is not None:
    box = top.dbbox()
    detail = f"top cell {level}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells"

# TILE IN THE TOP
# The top's GDS must hold the tile's own layout, as merged for sign-off, not
# the empty outline that the DEF gives.
if tile_gds and top is not None:
    tile = layout.cell("wmf_tile")
    reference = pya.Layout()
    reference.read(tile_gds)
    if tile is None:
        faults.append("no cell wmf_tile")
    else:
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == "wmf_tile")
        found, expected = counts(layout, tile), counts(reference, reference.cell("wmf_tile"))
        if found != expected:
            faults.append(f"wmf_tile has {found[0]} shapes and {found[1]} instances, "
                          f"its own GDS {expected[0]} and {expected[1]}")
        detail += f", wmf_tile placed {placed} times with {found[0]} shapes as in {os.path.basename(tile_gds)}"

verdict = "FAIL" if faults else "PASS"
print(f"handoff-check {verdict} {level} gds {os.path.basename(gds)}: {detail}")
for fault in faults:
    print(f"  {fault}")
sys.exit(1 if faults else 0)
