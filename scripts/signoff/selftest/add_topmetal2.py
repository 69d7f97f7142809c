"""GDS with TopMetal2 lines added"""

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
layer = layout.layer(134, 0)
dbu = layout.dbu


def line(left, bottom, right, top_edge):
    top.shapes(layer).insert(db.Box(int(left / dbu), int(bottom / dbu), int(right / dbu), int(top_edge / dbu)))


# Add a 10 um strap with a 3 um line 3 um beside it over 150 um, which breaks TM2.bR
line(100.0, 100.0, 110.0, 300.0)
line(113.0, 120.0, 116.0, 270.0)

# Add a second strap with a line 6 um beside it, which keeps TM2.bR
line(300.0, 100.0, 310.0, 300.0)
line(316.0, 120.0, 319.0, 270.0)

layout.write(target)
print(f"selftest: added 4 TopMetal2 lines to {target}, one pair 3 um apart and one 6 um apart")
