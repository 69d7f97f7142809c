#!/usr/bin/env python3
# GDS without dates

import sys

import klayout.db as db


def say(message):
    print(f"gds_undated: {message}", flush=True)


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_undated: FAIL ({path} has {len(tops)} top cells)")
    return layout


def contents(layout):
    """Library name, units, top cell, and the instance and shape counts of every cell by layer."""
    cells = {}
    for cell in layout.each_cell():
        shapes = {}
        for index in layout.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                info = layout.get_info(index)
                shapes[(info.layer, info.datatype)] = count
        cells[cell.name] = (cell.child_instances(), shapes)
    return layout.meta_info_value("libname"), layout.dbu, layout.top_cell().name, cells


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_undated.py IN.gds OUT.gds")
    source, target = sys.argv[1:]

    # Read the merged layout
    say(f"reading {source}")
    layout = read(source)
    before = contents(layout)
    libname, dbu, top, cells = before

    # Write it with zero dates
    # KLayout stamps the library and every cell with the time of writing, so two builds of one database
    # would differ in those fields alone. The library name and units are carried over.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    if libname:
        options.gds2_libname = libname
    layout.write(target, options)
    say(f"wrote {target}")

    # Check the copy against the source
    if contents(read(target)) != before:
        raise SystemExit(f"gds_undated: FAIL ({target} does not hold the cells, shapes, units or library name "
                         f"of {source})")
    say(f"PASS ({top}, library {libname}, {len(cells)} cells, {dbu} um units, no dates)")


if __name__ == "__main__":
    main()
