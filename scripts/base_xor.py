#!/usr/bin/env python3
# Base-layer XOR of two GDS files

import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers below Metal1, by their names in the kit's layer table
BASE_LAYERS = [
    "Activ", "BiWind", "GatPoly", "Cont", "nSD", "BasPoly", "pSD", "NLDB", "DigiBnd", "SRAM", "TRANS",
    "RES", "SalBlock", "NWell", "nBuLay", "EmWind", "DeepCo", "Substrate", "ThickGateOx", "PLDB",
    "PWell", "HeatTrans", "HeatRes", "EmPoly", "DigiSub", "SMOS", "Recog", "EXTBlock", "NLDD", "PLDD",
    "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL", "PolyRes", "nBuLayCut", "EmWiHV", "LBE", "isoNWell",
]

# Layers that a metal-only change may alter, or that carry no mask
# Any other layer found in either file stops the comparison, so that nothing goes unchecked unnoticed.
UPPER_LAYERS = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
    "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv", "dfpad", "IND", "NoRCX",
    "NoMetFiller", "AntMetal1", "AntVia1", "AntMetal2", "TEXT", "prBoundary",
]


def say(message):
    print(f"base_xor: {message}", flush=True)


def kit_layers():
    """Layer numbers by name, with every datatype that the kit's layer table lists."""
    pattern = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "*.lyp")
    files = glob.glob(pattern)
    if not files:
        raise SystemExit(f"base_xor: FAIL (no layer table at {pattern})")
    numbers = {}
    datatypes = {}
    for entry in ElementTree.parse(files[0]).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = (entry.findtext("name") or "").split(".")[0]
        match = re.match(r"(\d+)/(\d+)", source)
        if not match or not name:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        numbers.setdefault(name, layer)
        datatypes.setdefault(layer, set()).add(datatype)
    return files[0], numbers, datatypes


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"base_xor: FAIL ({path} has {len(tops)} top cells)")
    return layout, tops[0]


def flat_counts(layout, top):
    """Flat shape count of every layer, from each cell's shapes times its placements in the top cell."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(layout.cell(index).shapes(layer).size() * count
                                                   for index, count in placements.items())
    return counts


def xor_region(layout_a, top_a, layout_b, top_b, layer, datatype, threads):
    """Flat XOR of one layer, tile by tile."""
    difference = db.Region()
    processor = db.TilingProcessor()
    for name, layout, top in (("a", layout_a, top_a), ("b", layout_b, top_b)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            index = layout.layer(layer, datatype)
        processor.input(name, layout, top.cell_index(), index)
    processor.output("o", difference)
    processor.dbu = layout_a.dbu
    processor.tile_size(200.0, 200.0)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute("base-layer XOR")
    return difference.merged()


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--every-layer"]
    every_layer = len(arguments) < len(sys.argv) - 1
    if len(arguments) != 3:
        raise SystemExit("usage: base_xor.py [--every-layer] REV_A.gds REV_B.gds SUMMARY.txt")
    path_a, path_b, summary_path = arguments
    threads = int(os.environ.get("BASE_XOR_THREADS", "4"))
    started = time.time()

    # Look up the kit's layer numbers
    table, numbers, datatypes = kit_layers()
    missing = [name for name in BASE_LAYERS + UPPER_LAYERS if name not in numbers]
    if missing:
        raise SystemExit(f"base_xor: FAIL (not in the layer table {table}: {', '.join(missing)})")
    names = {numbers[name]: name for name in BASE_LAYERS + UPPER_LAYERS}
    base_numbers = {numbers[name] for name in BASE_LAYERS}

    # Read both files flat
    say(f"reading {path_a} and {path_b}")
    layout_a, top_a = read(path_a)
    layout_b, top_b = read(path_b)
    if layout_a.dbu != layout_b.dbu:
        raise SystemExit(f"base_xor: FAIL (database units {layout_a.dbu} and {layout_b.dbu} differ)")
    dbu = layout_a.dbu

    # Compare every datatype of the base layers, those of the table and those in either file
    counts_a = flat_counts(layout_a, top_a)
    counts_b = flat_counts(layout_b, top_b)
    found = set(counts_a) | set(counts_b)
    unknown = sorted(key for key in found if key[0] not in names)
    pairs = sorted({(layer, datatype) for layer in base_numbers for datatype in datatypes.get(layer, ())}
                   | {key for key in found if key[0] in base_numbers})

    # Compare every layer of two builds of one revision
    # Two builds of one commit must agree on every layer, metal, labels and unknown layers included.
    if every_layer:
        pairs = sorted(found)
        names.update({layer: "layer" for layer, _ in unknown})
        unknown = []

    failures = []
    rows = []
    for layer, datatype in pairs:
        count_a = counts_a.get((layer, datatype), 0)
        count_b = counts_b.get((layer, datatype), 0)
        if count_a == 0 and count_b == 0:
            continue
        difference = xor_region(layout_a, top_a, layout_b, top_b, layer, datatype, threads)
        area = difference.area() * dbu * dbu
        pieces = difference.count()
        label = f"{names[layer]} {layer}/{datatype}"
        rows.append((label, count_a, count_b, pieces, area))
        if pieces:
            failures.append(label)
            say(f"{label} differs: {pieces} XOR polygons, {area:.4f} um2")
        else:
            say(f"{label} matches ({count_a} shapes)")
    for label in ("Activ", "GatPoly", "Cont"):
        if not any(row[0].startswith(label + " ") for row in rows):
            failures.append(f"{label} has no shapes in either file")
    for layer, datatype in unknown:
        failures.append(f"layer {layer}/{datatype} is not in the kit's table")
    skipped = sorted({f"{names[layer]} {layer}/{datatype}" for layer, datatype in found
                      if layer in names and (layer, datatype) not in pairs})

    # Write the summary
    with open(summary_path, "w") as summary:
        summary.write(f"rev A  {path_a}\nrev B  {path_b}\nlayer table  {table}\n\n")
        summary.write(f"{'layer':<24} {'shapes A':>10} {'shapes B':>10} {'XOR polygons':>13} {'XOR area um2':>13}\n")
        for label, count_a, count_b, pieces, area in rows:
            summary.write(f"{label:<24} {count_a:>10} {count_b:>10} {pieces:>13} {area:>13.4f}\n")
        summary.write(f"\nnot compared: {', '.join(skipped) or 'none'}\n")
        summary.write(f"result: {'FAIL' if failures else 'PASS'}\n")
        for failure in failures:
            summary.write(f"  {failure}\n")
    say(f"summary in {summary_path} ({time.time() - started:.0f} s)")

    if failures:
        say(f"FAIL ({'; '.join(failures)})")
        return 1
    say(f"PASS ({len(rows)} {'layers' if every_layer else 'base layers'} match)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
