import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
map_file = os.environ["LAYER_MAP"]

# The memories' layouts hold a few cells that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# LAYOUT FROM DEF
# Every LEF is named with its full path, so that vias and cell outlines do not
# depend on the folder of the DEF. Pins and their names follow the kit's map.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.dbu = 0.001
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"STREAM no cell {level} in {def_file}")

# CELL LAYOUTS
# The cells that the DEF made from LEF are emptied and filled from the drawn
# layouts; via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

# ONLY THE DESIGN
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(layout.cell(level))
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != level and not allowed_empty.fullmatch(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != level and cell.parent_cells() == 0]
for name in empty:
    print(f"STREAM empty cell {name}")
for name in orphans:
    print(f"STREAM orphan cell {name}")
result.write(out_file)
print(f"STREAM {out_file}: {sum(1 for _ in result.each_cell())} cells, {len(empty)} empty, {len(orphans)} orphans")
sys.exit(1 if empty or orphans else 0)
