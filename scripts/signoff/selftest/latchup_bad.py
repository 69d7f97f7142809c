"""Write a small GDS that breaks the kit's latch-up rule LU.c, for the kit_rules self-test.

One PMOS in an NWell: an Activ strip 28 um long with a gate across it near one end. Its source is P+
(under pSD) and holds the only contact. The strip goes on past the pSD edge as an abutted N+ tie that
reaches 24 um beyond the contact, against LU.c's 6 um.

    latchup_bad.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("latchup_bad")
um = lambda *box: db.Box(*(round(v * 1000) for v in box))
layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "pSD": (14, 0), "NWell": (31, 0)}
shapes = {name: top.shapes(layout.layer(*number)) for name, number in layers.items()}
shapes["NWell"].insert(um(-5, -5, 35, 8))
shapes["Activ"].insert(um(0, 0, 28, 1.5))
shapes["GatPoly"].insert(um(1.0, -0.5, 1.13, 2.0))
shapes["pSD"].insert(um(-1, -1, 4, 2.5))
shapes["Cont"].insert(um(2.5, 0.67, 2.66, 0.83))
layout.write(sys.argv[1])
print(f"latchup_bad: wrote {sys.argv[1]}")
