import os
import sys

import pya

design = os.environ["DESIGN"]
build = os.environ.get("BUILD_DIR", f"build/{design}")
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
vt_tags = os.environ.get("VT_TAGS", "R L").split()

# LAYER MAP AND LEF
# The technology file's LEF paths count from the DEF's folder, so they are
# replaced by full paths. Without them the signal vias are lost, with only
# a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vt_tags
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/final.def", options)
top = layout.top_cell()

# CELL LAYOUTS
# The DEF's cells hold only their LEF outlines: they are emptied and filled
# from the cell GDS, which merges by name.
gds_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in vt_tags]
known = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    known.update(cell.name for cell in library.each_cell())

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.name in known:
        cell.clear()
    elif cell.name != top.name:
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

for path in gds_files:
    layout.read(path)

# UNUSED CELLS
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# PINS
# The DEF reader draws pins on datatype 251 only. They are copied to the
# drawing datatype, so that the top's wires meet metal at the tile's edge.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    target = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(target).insert(shape)
        copied += 1

# No date in the header, so the same layout always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(f"{build}/final.gds", save_options)
print(f"final.gds: top cell {top.name}, {copied} pin shapes copied to drawing layers")
