"""TopMetal2 shapes and spacing in the GDS"""

import os
import sys

import klayout.db as db

TOPMETAL2 = 134
TOPMETAL2_DRAWING = 0
INDUCTOR = 27

# TM2.bR in the kit's rule deck: 5 um between TopMetal2 lines where one is wider than
# 5 um and they run side by side for more than 50 um, outside inductor areas
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def say(message):
    print(f"topmetal: {message}", flush=True)


def fail(message):
    say(f"FAIL ({message})")
    sys.exit(1)


def main():
    if len(sys.argv) < 2:
        fail("usage: topmetal.py GDS [TOP]")
    path = sys.argv[1]

    # Read the layout and pick its top cell
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if len(sys.argv) > 2:
        top = layout.cell(sys.argv[2])
        if top is None:
            fail(f"no cell {sys.argv[2]} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {path}; name one")
        top = tops[0]
    say(f"read {path}, top cell {top.name}, {layout.cells()} cells")

    # Count every TopMetal2 shape, whatever its datatype
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        count = db.Region(top.begin_shapes_rec(index)).count()
        say(f"TopMetal2 {info.layer}/{info.datatype}: {count} shapes")
        shapes += count
    if shapes == 0:
        say("no shape on TopMetal2")

    # Measure TM2.bR on the drawing layer, as the kit's deck does
    dbu = layout.dbu
    drawing = db.Region(top.begin_shapes_rec(layout.layer(TOPMETAL2, TOPMETAL2_DRAWING)))
    drawing.merge()
    inductor = db.Region(top.begin_shapes_rec(layout.layer(INDUCTOR, 0)))
    half_width = int(round(WIDE_UM / 2 / dbu))
    wide = (drawing - inductor).sized(-half_width).sized(half_width)
    violations = drawing.separation_check(
        wide, int(round(SPACE_UM / dbu)), min_projection=int(round(RUN_UM / dbu)) + 1)
    if drawing.is_empty():
        say("TM2.bR passes trivially: there is no TopMetal2 drawing")
    else:
        say(f"TM2.bR: {violations.count()} violations among {drawing.count()} TopMetal2 polygons "
            f"({wide.count()} wider than {WIDE_UM:g} um)")
        for pair in list(violations.each())[:10]:
            box = pair.bbox()
            say(f"TM2.bR at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                f"({box.right * dbu:.2f}, {box.top * dbu:.2f}), {pair.distance() * dbu:.2f} um apart")

    figure = f"{shapes} TopMetal2 shapes, {violations.count()} TM2.bR violations"
    if shapes or violations.count():
        fail(figure)
    say(f"PASS ({figure})")


if __name__ == "__main__":
    main()
