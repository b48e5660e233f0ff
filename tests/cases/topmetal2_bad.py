import sys

import klayout.db as db

# A level that draws on TopMetal2: two wide lines 3 um apart over 80 um, placed
# twice through a cell, and three pairs that keep the wide-line spacing rule
# (6 um apart, narrow lines, a 40 um run), with a pin and its label.
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
TOPMETAL2_PIN = (134, 2)
TOPMETAL2_TEXT = (134, 25)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_bad")
pair = layout.create_cell("wide_pair")


def line(cell, layer, left, bottom, width, height):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, left + width, bottom + height))


# TOO CLOSE
line(pair, TOPMETAL2, 0, 0, 10, 80)
line(pair, TOPMETAL2, 13, 0, 10, 80)
top.insert(db.DCellInstArray(pair.cell_index(), db.DTrans(db.DVector(0, 0))))
top.insert(db.DCellInstArray(pair.cell_index(), db.DTrans(db.DVector(100, 0))))

# WIDE LINES 6 UM APART
line(top, TOPMETAL2, 200, 0, 10, 80)
line(top, TOPMETAL2, 216, 0, 10, 80)

# NARROW LINES 3 UM APART
line(top, TOPMETAL2, 300, 0, 4, 80)
line(top, TOPMETAL2, 307, 0, 4, 80)

# WIDE LINES 3 UM APART OVER 40 UM
line(top, TOPMETAL2, 400, 0, 10, 40)
line(top, TOPMETAL2, 413, 0, 10, 40)

# PIN AND LABEL
line(top, TOPMETAL2_PIN, 200, 0, 10, 10)
top.shapes(layout.layer(*TOPMETAL2_TEXT)).insert(db.DText("VDD", db.DTrans(db.DVector(205, 5))))

# the wider grid below, which every level has
line(top, TOPMETAL1, 0, 100, 500, 10)

layout.write(sys.argv[1])
