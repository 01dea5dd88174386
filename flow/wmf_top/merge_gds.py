import os
import sys

import pya

design = os.environ["DESIGN"]
build = os.environ.get("BUILD_DIR", f"build/{design}")
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
vt_tags = os.environ.get("VT_TAGS", "R L SL").split()
tile_gds = os.environ.get("TILE_GDS", "build/wmf_tile/final.gds")
tile_lef = os.environ.get("TILE_LEF", "build/wmf_tile/views/wmf_tile.lef")
sram = os.environ.get("SRAM_MASTER", "fakeram7_2048x39")

# LAYER MAP AND LEF
# The technology file's LEF paths count from the DEF's folder, so they are
# replaced by full paths. Without them the signal vias are lost, with only
# a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vt_tags]
    + [f"{platform}/lef/{sram}.lef", os.path.abspath(tile_lef)]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/final.def", options)
top = layout.top_cell()


def load(path):
    library = pya.Layout()
    library.read(path)
    return library


cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in vt_tags]
cells = {}
for path in cell_gds:
    library = load(path)
    for cell in library.each_cell():
        cells.setdefault(cell.name, (library, cell.cell_index()))


# TILE
# The tile's GDS is read into the emptied outline that the DEF placed. Its
# via cells are renamed first, since the top's vias of the same names may
# differ. The standard cells it brings are filled again below.
tile = load(tile_gds)
if tile.cell("wmf_tile") is None:
    sys.exit(f"{tile_gds}: no cell wmf_tile")
for cell in tile.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = f"wmf_tile_{cell.name}"
renamed = f"{build}/wmf_tile_renamed.gds"
tile.write(renamed)
layout.cell("wmf_tile").clear()
layout.read(renamed)
os.remove(renamed)



# STANDARD CELLS
# The DEF's cells hold only their LEF outlines, and the tile's GDS adds its
# own copies. Each is emptied and filled once from the cell GDS.

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or "VIA" in cell.name.upper():
        continue
    if cell.name in cells:
        library, index = cells[cell.name]
        cell.clear()
        cell.copy_shapes(library.cell(index))
    elif cell.name not in (design, "wmf_tile", sram):
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")



# The platform ships no layout of the line-buffer SRAM, so its cell is left
# empty, as a black box whose outline the LEF gives.
layout.cell(sram).clear()

# UNUSED CELLS
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# PINS
# The DEF reader draws pins on datatype 251 only. They are copied to the
# drawing datatype, so that the port shapes are metal in the GDS.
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
