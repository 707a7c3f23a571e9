# Antenna check samples

import os
import sys

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def draw(path, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_sample")

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, top_edge))

    # Draw one NMOS gate of 0.08 um2 with its poly led out to a contact pad
    box(ACTIV, 0.0, 0.0, 1.0, 0.4)
    box(GATPOLY, 0.4, -0.3, 0.6, 1.1)
    box(GATPOLY, 0.3, 0.9, 0.7, 1.3)
    box(CONT, 0.42, 1.02, 0.58, 1.18)

    # Draw the plate of 24 um2 on Metal1 and on Metal2, joined by one Via1
    box(METAL1, 0.0, 0.8, 6.0, 4.8)
    box(VIA1, 2.905, 2.705, 3.095, 2.895)
    box(METAL2, 0.0, 0.8, 6.0, 4.8)

    # Join the plate at Metal1 to an N+ diffusion of 1 um2
    if diode:
        box(ACTIV, 4.5, 3.0, 5.5, 4.0)
        box(CONT, 4.92, 3.42, 5.08, 3.58)

    layout.write(path)
    gate = kdb.Region(top.begin_shapes_rec(layout.layer(*GATPOLY))) & kdb.Region(top.begin_shapes_rec(layout.layer(*ACTIV)))
    metal = sum(kdb.Region(top.begin_shapes_rec(layout.layer(*layer))).area() for layer in (METAL1, METAL2))
    print("antenna_sample: wrote %s, gate %.3f um2, metal %.1f um2 (ratio %.0f), %s"
          % (path, gate.area() * layout.dbu ** 2, metal * layout.dbu ** 2, metal / gate.area(),
             "diode joined at Metal1" if diode else "no diffusion joined"), flush=True)


if len(sys.argv) != 2:
    sys.exit("usage: antenna_sample.py OUT_DIR")
os.makedirs(sys.argv[1], exist_ok=True)
draw(os.path.join(sys.argv[1], "bad.gds"), diode=False)
draw(os.path.join(sys.argv[1], "good.gds"), diode=True)
