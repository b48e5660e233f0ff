import os
import sys

import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
partition = os.environ["PARTITION"]
macros = set(os.environ["MACROS"].split())
gds_file = os.environ["GDS"]
out_file = os.environ["IMAGE"]
width = int(os.environ["IMAGE_WIDTH"])

view = lay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("text-visible", "false"), ("inst-visible", "false"),
                   ("drawing-workers", "1")]:
    view.set_config(key, value)
index = view.load_layout(gds_file, False)
layout = view.cellview(index).layout()
top = layout.cell(level)
if top is None:
    sys.exit(f"PICTURE no cell {level} in {gds_file}")

# OUTLINES
# The level, its rows, macros and slices become shapes on layers that exist
# only in this view. What is neither row nor macro (channels and halos) keeps
# the level's colour. Fill cells are hidden, so that active area and poly mark
# the logic alone.
level_layer = layout.layer(1000, 0)
rows_layer = layout.layer(1001, 0)
macro_layer = layout.layer(1002, 0)
outline_layer = layout.layer(1003, 0)
top.shapes(level_layer).insert(top.bbox())
levels = [(top, db.Trans())]
if level != partition:
    levels += [(layout.cell(instance.cell_index), instance.trans)
               for instance in top.each_inst() if instance.cell.name == partition]
rows = db.Region()
for cell, trans in levels:
    top.shapes(outline_layer).insert(cell.bbox().transformed(trans))
    for instance in cell.each_inst():
        name = instance.cell.name
        if name in macros:
            top.shapes(macro_layer).insert(instance.bbox().transformed(trans))
            view.hide_cell(instance.cell_index, index)
        elif name.startswith("sg13g2_"):
            rows.insert(instance.bbox().transformed(trans))
            if name.startswith("sg13g2_fill_"):
                view.hide_cell(instance.cell_index, index)
top.shapes(rows_layer).insert(rows.merged())
if top.shapes(macro_layer).is_empty() or rows.is_empty():
    sys.exit(f"PICTURE no macros or no cells in {level}")

# LAYERS
# The kit's colours for active area and poly. Metal1 rails, the wires, vias and
# the Metal5 and TopMetal1 straps stay hidden, because they cover every row and
# macro. The last layer is drawn on top.
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
kit = {}
node = view.begin_layers()
while not node.at_end():
    kit.setdefault(node.current().source.split("@")[0], node.current().dup())
    node.next()
view.clear_layers()


SOLID, HOLLOW = 0, 1


def own_layer(source, fill, frame, dither):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    return properties


for properties in [own_layer("1000/0", 0xf2d98c, 0xf2d98c, SOLID),
                   own_layer("1001/0", 0xe6e6e6, 0xe6e6e6, SOLID), kit["1/0"], kit["5/0"],
                   own_layer("1002/0", 0x5b7db8, 0x1f3559, SOLID),
                   own_layer("1003/0", 0xffffff, 0x404040, HOLLOW)]:
    properties.visible = True
    view.insert_layer(view.end_layers(), properties)

# IMAGE
# Two pixels of margin keep the outline inside the picture.
view.min_hier_levels = 0
view.max_hier_levels = 20
box = top.dbbox().enlarged(top.dbbox().width() / width * 2)
height = round(width * box.height() / box.width())
view.save_image_with_options(out_file, width, height, 0, 1, 0, box, False)
