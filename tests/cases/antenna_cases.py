#!/usr/bin/env python3
"""Write two small layouts for the antenna check's selftest.

Each has one gate of 0.2 um2 (GatPoly over Activ) under 50 um2 of Metal2, a ratio of 250 against the
kit's 200, and a diode of 1 um2 of Activ on the same net. In the first layout the diode joins the net
through Metal2, so no layer counts from Metal2 up. In the second it joins only through Metal3, so the
Metal2 plate counts in full while the kit's own deck sees a diode on the net. The check must pass the
first and fail the second on Metal2.

Usage: antenna_cases.py LATE_GDS EARLY_GDS
"""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def write(path, join_layer):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # The gate, its poly contact and the Metal2 plate
    box(ACTIV, 0, 0, 2, 1)
    box(GATPOLY, 0.9, -0.4, 1.1, 2.6)
    box(GATPOLY, 0.7, 2.0, 1.3, 2.6)
    box(CONT, 0.92, 2.22, 1.08, 2.38)
    box(METAL1, 0.7, 2.0, 1.3, 3.5)
    box(VIA1, 0.9, 3.1, 1.09, 3.29)
    box(METAL2, 0.5, 3.0, 1.5, 53.0)
    # The diode, with Metal1 and Via1 of its own
    box(ACTIV, 10, 0, 11, 1)
    box(CONT, 10.42, 0.42, 10.58, 0.58)
    box(METAL1, 10.2, 0.2, 10.8, 3.5)
    box(VIA1, 10.4, 3.1, 10.59, 3.29)
    if join_layer == "Metal2":
        box(METAL2, 1.5, 3.0, 10.8, 3.5)
    else:
        box(METAL2, 10.2, 3.0, 10.8, 4.0)
        box(VIA2, 10.4, 3.6, 10.59, 3.79)
        box(VIA2, 1.0, 3.6, 1.19, 3.79)
        box(METAL3, 0.8, 3.4, 10.8, 4.0)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_cases.py LATE_GDS EARLY_GDS")
    write(sys.argv[1], "Metal3")
    write(sys.argv[2], "Metal2")
