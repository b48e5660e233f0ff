#!/usr/bin/env python3
"""Writes the antenna check's test layouts (generated, not committed as GDS).

Each layout is one transistor gate of 0.4 um2 whose poly rises through a stack
of contacts and vias to a Metal4 plate of 100 um2, a ratio of about 250 on
Metal4 against the technology's 200:
  antenna_bare  no diode: fails.
  antenna_high  a diode joined to the plate only by Metal5, above Metal4: a
                diode protects only from the metal that joins it, so it fails.
  antenna_low   a diode joined by Metal1, beside the gate: passes.

usage: antenna_cases.py OUT_DIR
"""
import pathlib
import sys

import klayout.db as db

# The kit's layer numbers (layer table of the kit's KLayout technology).
ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)
STACK = [((19, 0), (10, 0)), ((29, 0), (30, 0)), ((49, 0), (50, 0)), ((66, 0), (67, 0))]
VIA, PAD = 0.19, 0.6


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Contact to poly or active at (x, y), then a via and pad per layer up to top."""
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, METAL1, x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
    for via, metal in STACK[:top]:
        box(cell, layout, via, x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)
        box(cell, layout, metal, x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)


def write(name, diode, out):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    # Gate: poly 0.4 um wide across 1 um of active.
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.8, -0.3, 1.2, 2.2)
    box(cell, layout, GATPOLY, 0.7, 1.7, 1.3, 2.3)
    # The gate's stack to Metal4 and the plate.
    stack(cell, layout, 1.0, 2.0, 3)
    box(cell, layout, (50, 0), 1.0 - PAD / 2, 2.0 - PAD / 2, 11.0, 12.0)
    if diode == "high":
        # Plate to Metal5 at its far corner, across to a diode 20 um away.
        box(cell, layout, (66, 0), 10.5, 11.5, 10.69, 11.69)
        box(cell, layout, (67, 0), 10.3, 11.3, 30.9, 11.9)
        box(cell, layout, ACTIV, 30.0, 11.0, 31.2, 12.2)
        stack(cell, layout, 30.6, 11.6, 4)
    elif diode == "low":
        # A diode beside the gate, joined by Metal1 to the gate's contact.
        box(cell, layout, ACTIV, 3.0, 1.4, 4.2, 2.6)
        box(cell, layout, CONT, 3.52, 1.92, 3.68, 2.08)
        box(cell, layout, METAL1, 1.0 - PAD / 2, 2.0 - PAD / 2, 3.9, 2.0 + PAD / 2)
    layout.write(str(out / f"{name}.gds"))


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write("antenna_bare", None, out)
    write("antenna_high", "high", out)
    write("antenna_low", "low", out)


if __name__ == "__main__":
    main()
