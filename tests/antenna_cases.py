#!/usr/bin/env python3
"""Writes the antenna check's two small test layouts into a folder.

  usage: antenna_cases.py OUTDIR

bad.gds: a gate (GatPoly across Activ) whose poly joins, through Cont, Metal1,
Via1, Metal2, Via2 and Metal3, a Metal4 wire of 60 um2 that no diffusion joins
below Metal5, where a diffusion area joins it: cumulative ratio far above 200
on Metal4, which the kit's deck passes since a diffusion joins the net.
good.gds: the same, with the diffusion joined at Metal1.
Both have the top cell 'case'.
"""
import os
import sys

import klayout.db as kdb

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
          "Via4": (66, 0), "Metal5": (67, 0)}


def stack(cell, layout, x, y, top):
    """A via stack from Metal1 up to the layer 'top' at (x, y) in um."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
    for name in order[:order.index(top) + 1]:
        half = 0.095 if name.startswith("Via") else 0.2
        cell.shapes(layout.layer(*LAYERS[name])).insert(kdb.DBox(x - half, y - half, x + half, y + half))


def write(path, diode_at_metal1):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("case")
    box = lambda name, *c: cell.shapes(layout.layer(*LAYERS[name])).insert(kdb.DBox(*c))
    # the gate: 0.13 um of poly across 0.5 um of Activ
    box("Activ", 0.0, 0.0, 1.0, 0.5)
    box("GatPoly", 0.435, -0.3, 0.565, 1.2)
    box("GatPoly", 0.3, 1.0, 0.7, 1.4)
    box("Cont", 0.41, 1.11, 0.59, 1.29)
    stack(cell, layout, 0.5, 1.2, "Metal4")
    # 300 um of Metal4, 0.2 um wide
    box("Metal4", 0.4, 1.1, 300.5, 1.3)
    # the diffusion at the far end, 2 um2, away from any poly
    box("Activ", 300.0, 10.0, 302.0, 11.0)
    box("Cont", 300.91, 10.41, 301.09, 10.59)
    if diode_at_metal1:
        box("Metal1", 300.3, 1.0, 300.7, 10.7)
        box("Metal1", 300.3, 10.3, 301.2, 10.7)
        stack(cell, layout, 300.5, 1.2, "Metal4")
    else:
        stack(cell, layout, 301.0, 10.5, "Metal5")
        stack(cell, layout, 300.5, 1.2, "Metal5")
        box("Metal5", 300.3, 1.0, 301.2, 10.7)
    layout.write(path)


def main():
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    write(os.path.join(outdir, "bad.gds"), False)
    write(os.path.join(outdir, "good.gds"), True)


if __name__ == "__main__":
    main()
