#!/usr/bin/env python3
"""Antenna ratios of a GDS with the metal and gates inside the macros, where a diode counts from its layer.

The kit's antenna deck counts a net as protected on every layer once a diode or driver is anywhere on
it, and then applies the ratio for protected gates (Ant.e, 20000). This check runs a copy of that deck
in which a driver or diode protects a gate only from the metal layer that joins it to the gate: the
ratio of each layer is taken as zero where the gate's net, connected up to that layer, holds more than
0.16 um2 of contacted diffusion, and the ratio for unprotected gates (Ant.b, 200) applies to all. The
copy is made from the kit's deck at run time, and the check fails if the deck no longer holds each
edited line exactly once.

It reads the report of the copy: every gate whose cumulative metal ratio is over MAX_RATIO, and every
item of any other rule, fails the check. A metal ratio from the deck's 200 up to MAX_RATIO is listed and
stands. A missing report, a value that it cannot read, or a run that does not reach the deck's last
rule fails the check.

Usage: antenna_strict.py GDS TOPCELL OUT_DIR THREADS
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_LIMIT = 200.0
MAX_RATIO = 220.0
TIMEOUT_S = 4 * 3600
LAST_RULE = "Executing rule Ant.i"

# Each edit: the text in the kit's deck, its replacement, and what it does
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0",
     "no net counts as protected as a whole"),
    (r"\{ var =>", '{ "d" => diode, var =>',
     "each layer's ratio sees the diffusion joined up to that layer"),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})",
     "a layer counts nothing once diffusion is joined"),
]

METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"antenna-strict: FAIL {message}")
    sys.exit(1)


def strict_deck(kit_deck, deck_dir):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement, purpose in EDITS:
        count = len(re.findall(pattern, text))
        if count != 1:
            fail(f"the kit's antenna deck holds '{pattern}' {count} times, not once ({purpose})")
        text = re.sub(pattern, lambda match: replacement, text)
    # The copy reads the rule values from the kit's folder
    pattern = r"(?m)^ *script_dir = .*$"
    count = len(re.findall(pattern, text))
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, not once")
    text = re.sub(pattern, lambda match: f"  script_dir = '{deck_dir}'", text)
    return text


def read_items(report):
    """Items of the report as (category, polygon, {value name: float})."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items_node = root.find("items")
    if items_node is None:
        fail(f"{report} has no items section")
    items = []
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                fail(f"cannot read the value '{text}' of a {category} item in {report}")
            values[match.group(1)] = float(match.group(2))
        if not category or polygon is None:
            fail(f"an item in {report} has no category or no polygon")
        items.append((category, polygon, values))
    return items


def polygon_centre(polygon):
    points = [tuple(float(c) for c in point.split(",")) for point in polygon.strip("()").split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def cell_at(layout, top, x, y):
    """The name and origin of the top cell's instance that holds a point, or the top cell."""
    import klayout.db as db
    point = db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001)
    for inst in top.each_overlapping_inst(point):
        origin = inst.dcplx_trans.disp
        return f"{layout.cell(inst.cell_index).name} at ({origin.x:.2f}, {origin.y:.2f})"
    return top.name


def main():
    if len(sys.argv) != 5:
        fail("usage: antenna_strict.py GDS TOPCELL OUT_DIR THREADS")
    gds, topcell, out_dir, threads = sys.argv[1:]
    # KLayout takes a relative path from the deck's folder
    gds = os.path.abspath(gds)
    out_dir = os.path.abspath(out_dir)
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck {kit_deck}")
    os.makedirs(out_dir, exist_ok=True)
    deck = os.path.join(out_dir, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(strict_deck(kit_deck, deck_dir))
    report = os.path.join(out_dir, "antenna.lyrdb")
    log = os.path.join(out_dir, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    print("antenna-strict: " + " ".join(command))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not finish in {TIMEOUT_S} s, see {log}")
    with open(log) as handle:
        log_text = handle.read()
    if result.returncode != 0:
        fail(f"KLayout ended with {result.returncode}, see {log}")
    if LAST_RULE not in log_text:
        fail(f"KLayout did not reach '{LAST_RULE}', see {log}")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report {report}")

    items = read_items(report)
    gates = {}
    others = []
    for category, polygon, values in items:
        match = re.fullmatch(r"Ant\.[be]_(\w+)", category)
        if not match:
            others.append((category, polygon))
            continue
        layer = match.group(1)
        if layer not in METAL_SUMS or METAL_SUMS[layer] not in values:
            fail(f"a {category} item has no cumulative ratio {METAL_SUMS.get(layer, '?')}")
        ratio = values[METAL_SUMS[layer]]
        worst = gates.get(polygon)
        if worst is None or ratio > worst[0]:
            gates[polygon] = (ratio, layer)

    needs_layout = gates or others
    if needs_layout:
        import klayout.db as db
        layout = db.Layout()
        layout.read(gds)
        top = layout.cell(topcell)
        if top is None:
            fail(f"{gds} has no cell {topcell}")
    over = 0
    for polygon, (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        x, y = polygon_centre(polygon)
        verdict = "over" if ratio > MAX_RATIO else "stands"
        if ratio > MAX_RATIO:
            over += 1
        print(f"antenna-strict: {verdict} gate at ({x:.2f}, {y:.2f}) in {cell_at(layout, top, x, y)}: "
              f"{ratio:.0f} up to {layer}, against {DECK_LIMIT:.0f}")
    for category, polygon in others:
        x, y = polygon_centre(polygon)
        print(f"antenna-strict: {category} at ({x:.2f}, {y:.2f}) in {cell_at(layout, top, x, y)}")
    summary = (f"{len(items)} report items, {len(gates)} gates at or over {DECK_LIMIT:.0f}, {over} over "
               f"{MAX_RATIO:.0f}, {len(others)} items of other rules")
    if over or others:
        fail(summary)
    print(f"antenna-strict: PASS {summary}")


if __name__ == "__main__":
    main()
