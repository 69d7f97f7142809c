#!/usr/bin/env python3
"""Estimated against extracted parasitics: tables and fits."""

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

WORK = Path(sys.argv[1])
SLOW_SCALE = 1.12
STEPS = ["placement_stock", "global_stock", "global_scaled", "global_calibrated", "placement_calibrated",
         "extracted_ground", "extracted_nominal", "extracted"]
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]

# Keep the kit's model (setRC.tcl) in ohm/um and fF/um
STOCK_R = {"Metal1": 8.54576, "Metal2": 2.53519, "Metal3": 1.54329, "Metal4": 0.631424, "Metal5": 0.684051}
STOCK_C = {"Metal1": 1e-7, "Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431}
STOCK_VIA_R = 2.0
STOCK_SIGNAL = (2.07259, 0.173072)
STOCK_CLOCK = (2.48603, 0.144812)


def log(message):
    print(f"summary: {message}", flush=True)


# Match the lines of a path report
NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*)({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
FANOUT_LINE = re.compile(rf"^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def parse_report(lines):
    """One report_checks path: clocks, stages and slack."""
    path = {"stages": [], "latency": [], "slack": None, "setup": 0.0, "uncertainty": 0.0, "crpr": 0.0,
            "start": None, "end": None}
    required = False
    last_output = None
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif "clock network delay" in line:
            path["latency"].append(float(line.split()[0]))
        elif "data arrival time" in line:
            required = True
        elif "clock uncertainty" in line and required:
            path["uncertainty"] = float(line.split()[0])
        elif "clock reconvergence pessimism" in line and required:
            path["crpr"] = float(line.split()[0])
        elif "library setup time" in line and required:
            path["setup"] = float(line.split()[0])
        elif line.strip().endswith("(MET)") or line.strip().endswith("(VIOLATED)"):
            path["slack"] = float(line.split()[0])
        elif required:
            continue
        else:
            match = FANOUT_LINE.match(line)
            if match:
                fanout, cap, slew, delay, _, pin, cell = match.groups()
                last_output = {"pin": pin, "cell": cell, "kind": "cell", "delay": float(delay),
                               "slew": float(slew), "load_pf": float(cap), "fanout": int(fanout), "net": None}
                path["stages"].append(last_output)
                continue
            match = NET_LINE.match(line)
            if match and last_output is not None:
                last_output["net"] = match.group(1)
                continue
            match = PIN_LINE.match(line)
            if match and "(net)" not in line:
                numbers, delay, _, pin, cell = match.groups()
                values = numbers.split()
                slew = float(values[-1]) if values else 0.0
                path["stages"].append({"pin": pin, "cell": cell, "kind": "wire", "delay": float(delay),
                                       "slew": slew})
    # Mark the launch clock pin, whose delay the clock arrival already counts
    if path["stages"] and path["stages"][0]["kind"] == "wire":
        path["stages"][0]["kind"] = "clock_pin"
    return path


def parse_paths(step):
    """{('endpoint'|'same'|'named', key): path} of one step."""
    file = WORK / f"paths_{step}.txt"
    if not file.exists():
        return None
    found = {}
    key = None
    lines = []
    for line in file.read_text().splitlines() + ["rc-endpoint END"]:
        match = re.match(r"^rc-(endpoint|same|named) (.+)$", line)
        if match:
            if key is not None:
                found[key] = parse_report(lines)
            key = (match.group(1), match.group(2))
            lines = []
        else:
            lines.append(line)
    return found


def path_terms(path):
    """Slack terms of one path in ns: launch and capture clock, cell and wire delay, checks."""
    cells = sum(s["delay"] for s in path["stages"] if s["kind"] == "cell")
    wires = sum(s["delay"] for s in path["stages"] if s["kind"] == "wire")
    launch = path["latency"][0] if path["latency"] else 0.0
    capture = path["latency"][1] if len(path["latency"]) > 1 else 0.0
    return {"slack": path["slack"], "launch": launch, "capture": capture, "cells": cells, "wires": wires,
            "setup": path["setup"], "crpr": path["crpr"]}


# Classify a path by its start and end
def path_kind(start, end):
    if re.search(r"(increment|decrement)_\d", end):
        return "same-pixel loop"
    if "u_macro/A_CLK" in start or "u_macro/B_CLK" in start:
        return "SRAM read to capture"
    if "u_macro/" in end:
        return "to SRAM inputs"
    if "capture_depth" in start and re.search(r"u_(plane\d|face)\.", end):
        return "capture to plane evaluator"
    if re.search(r"u_(plane\d|face)\.gen_sample", end):
        return "plane evaluator"
    if end.endswith("/GATE"):
        return "clock gate enable"
    if "/" not in start:
        return "from input port"
    if end.startswith("u_tile_engine"):
        return "to tile engine"
    return "other"


# Sum each net's ground and coupling capacitance (pF) and resistance (ohm) in a SPEF
def read_spef(file):
    names = {}
    nets = {}
    section = None
    net = None
    with open(file) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                net = names.get(index, index)
                nets[net] = {"total": float(total), "ground": 0.0, "coupling": 0.0, "res": 0.0, "resistors": 0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    nets[net]["ground"] += float(fields[2])
                elif len(fields) == 4:
                    nets[net]["coupling"] += float(fields[3])
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net]["res"] += float(fields[3])
                    nets[net]["resistors"] += 1
    return nets


def read_nets(step):
    file = WORK / f"nets_{step}.csv"
    if not file.exists():
        return None
    with open(file) as stream:
        return {row["net"]: row for row in csv.DictReader(stream)}


def number(row, key):
    return float(row.get(key) or 0.0)


def fit(x, y, weights=None):
    """Least squares without intercept, with R squared."""
    x = np.asarray(x, float)
    y = np.asarray(y, float)
    if weights is not None:
        w = np.sqrt(np.asarray(weights, float))
        x, y = x * w[:, None], y * w
    coefficients, *_ = np.linalg.lstsq(x, y, rcond=None)
    residual = y - x @ coefficients
    total = ((y - y.mean()) ** 2).sum()
    return coefficients, 1 - (residual ** 2).sum() / total if total else 0.0


def main():
    # Read the path reports
    reports = {}
    for step in STEPS:
        parsed = parse_paths(step)
        if parsed is not None:
            reports[step] = parsed
            log(f"{step}: {sum(1 for k in parsed if k[0] == 'endpoint')} endpoints")
    if "extracted" not in reports:
        sys.exit("summary: no paths_extracted.txt")
    endpoints = [key[1] for key in reports["extracted"] if key[0] == "endpoint"]
    columns = [s for s in ["placement_stock", "placement_calibrated", "global_stock", "global_scaled",
                           "global_calibrated", "extracted_ground", "extracted_nominal", "extracted"] if s in reports]
    short = {"placement_stock": "pl.stock", "placement_calibrated": "pl.calib", "global_stock": "grt.stock",
             "global_scaled": "grt.x1.12", "global_calibrated": "grt.calib", "extracted_ground": "ext.gnd",
             "extracted_nominal": "ext.nom", "extracted": "extracted"}

    # Group the endpoints by kind
    # Report lines name a register by its instance, so the kinds take the pins of the endpoint list
    starts = dict(line.split() for line in (WORK / "endpoints.txt").read_text().splitlines() if line.strip())
    kinds = defaultdict(list)
    for endpoint in endpoints:
        kinds[path_kind(starts.get(endpoint, ""), endpoint)].append(endpoint)
    lines = ["", f"Worst and mean setup slack (ns, slow corner, func) of the worst {len(endpoints)} core_clk "
             "endpoints on the extraction, by kind", ""]
    header = f"{'kind':28s} {'n':>4s} " + " ".join(f"{short[s]:>15s}" for s in columns)
    lines += [header, "-" * len(header)]
    table_rows = list(kinds.items()) + [("all", endpoints)]
    for kind, members in sorted(table_rows, key=lambda item: (item[0] == "all", -len(item[1]))):
        cells = []
        for step in columns:
            slacks = [reports[step][("endpoint", e)]["slack"] for e in members
                      if ("endpoint", e) in reports[step] and reports[step][("endpoint", e)]["slack"] is not None]
            cells.append(f"{min(slacks):7.3f} {np.mean(slacks):7.3f}" if slacks else f"{'-':>15s}")
        lines.append(f"{kind:28s} {len(members):4d} " + " ".join(f"{c:>15s}" for c in cells))
    lines.append("(each cell: worst, mean)")

    # Compare each estimate with the extraction per endpoint
    lines += ["", "Estimate minus extraction, per endpoint (ns): mean, worst over-estimate, worst under", ""]
    reference = {e: reports["extracted"][("endpoint", e)]["slack"] for e in endpoints}
    for step in columns:
        if step == "extracted":
            continue
        errors = [reports[step][("endpoint", e)]["slack"] - reference[e] for e in endpoints
                  if ("endpoint", e) in reports[step]]
        worst_gap = min(reports[step][("endpoint", e)]["slack"] for e in endpoints
                        if ("endpoint", e) in reports[step]) - min(reference.values())
        lines.append(f"{short[step]:12s} mean {np.mean(errors):+7.3f}  max {max(errors):+7.3f}  "
                     f"min {min(errors):+7.3f}  wns gap {worst_gap:+7.3f}")

    # List the named paths
    named = [key[1] for key in reports["extracted"] if key[0] == "named"]
    if named:
        lines += ["", "Named paths: slack (ns)", ""]
        lines.append(f"{'path':18s} " + " ".join(f"{short[s]:>10s}" for s in columns))
        for name in named:
            cells = []
            for step in columns:
                path = reports[step].get(("named", name))
                cells.append(f"{path['slack']:10.3f}" if path and path["slack"] is not None else f"{'-':>10s}")
            lines.append(f"{name:18s} " + " ".join(cells))

    # Split slack into clock, cell and wire terms
    def terms_table(title, keys):
        out = ["", title, "", f"{'source':12s} {'slack':>8s} {'launch':>8s} {'capture':>8s} {'cells':>8s} "
               f"{'wires':>8s} {'setup':>8s}", "(setup is the negative of the library setup time)"]
        for step in columns:
            values = [path_terms(reports[step][k]) for k in keys if k in reports[step]]
            if not values:
                continue
            mean = {t: np.mean([v[t] for v in values]) for t in values[0]}
            out.append(f"{short[step]:12s} {mean['slack']:8.3f} {mean['launch']:8.3f} {mean['capture']:8.3f} "
                       f"{mean['cells']:8.3f} {mean['wires']:8.3f} {mean['setup']:8.3f}")
        return out

    # Step from the kit's GRT estimate to the extraction one cause at a time
    cascade = [("global_stock", "global_scaled", "kit RC times 1.12 (scale alone)"),
               ("global_stock", "extracted_ground", "routed wires, extraction rules, ground part"),
               ("extracted_ground", "extracted_nominal", "coupling to neighbours"),
               ("extracted_nominal", "extracted", "slow corner scale 1.12"),
               ("global_stock", "extracted", "total")]
    groups = [(f"named {n}", [("named", n)]) for n in named]
    groups.append(("mean of all endpoints", [("endpoint", e) for e in endpoints]))
    lines += ["", "Slack change by cause (ns, the later source minus the earlier one)", "",
              f"{'cause':46s} " + " ".join(f"{g[0][-22:]:>22s}" for g in groups)]
    for earlier, later, label in cascade:
        if earlier not in reports or later not in reports:
            continue
        cells = []
        for _, keys in groups:
            changes = [reports[later][k]["slack"] - reports[earlier][k]["slack"] for k in keys
                       if k in reports[later] and k in reports[earlier]]
            cells.append(f"{np.mean(changes):22.3f}" if changes else f"{'-':>22s}")
        lines.append(f"{label:46s} " + " ".join(cells))

    # Split the change of cell delay into load and input slew
    # A fit over every matched stage of the worst paths: change of delay = a * change of load + b * change
    # of input slew.
    if "global_stock" in reports:
        rows = []
        for endpoint in endpoints:
            key = ("same", endpoint)
            if key not in reports["global_stock"]:
                continue
            before = reports["global_stock"][key]["stages"]
            after = reports["extracted"][key]["stages"]
            slew_before = {s["pin"]: s["slew"] for s in before if s["kind"] != "cell"}
            slew_after = {s["pin"]: s["slew"] for s in after if s["kind"] != "cell"}
            stage_before = {s["pin"]: s for s in before if s["kind"] == "cell"}
            previous = None
            for stage in after:
                if stage["kind"] != "cell":
                    previous = stage["pin"]
                    continue
                other = stage_before.get(stage["pin"])
                if other is None or previous not in slew_before or previous not in slew_after:
                    continue
                rows.append((stage["delay"] - other["delay"], stage["load_pf"] - other["load_pf"],
                             slew_after[previous] - slew_before[previous]))
        if rows:
            change, load, slew = map(np.array, zip(*rows))
            (a, b), r2 = fit(np.column_stack([load, slew]), change)
            lines += ["", f"Cell delay change from GRT (kit) to extraction over {len(rows)} stages: "
                      f"{change.sum():.2f} ns in all; load {a * load.sum():.2f} ns ({a:.2f} ns/pF), "
                      f"input slew {b * slew.sum():.2f} ns ({b:.2f} ns/ns), R2 {r2:.3f}"]

    for name in named:
        lines += terms_table(f"Terms of named path {name} (ns)", [("named", name)])
    lines += terms_table(f"Terms of the extracted worst path to each of the {len(endpoints)} endpoints, mean (ns)",
                         [("same", e) for e in endpoints])
    for kind, members in sorted(kinds.items(), key=lambda item: -len(item[1]))[:4]:
        lines += terms_table(f"Terms, mean over {kind} ({len(members)})", [("same", e) for e in members])

    # Read the net tables
    spef = read_spef(WORK / "routed.spef")
    log(f"read {len(spef)} nets of routed.spef")
    nets = {step: read_nets(step) for step in ["extracted", "global_stock", "placement_stock",
                                               "global_calibrated", "placement_calibrated"]}
    routed = nets["extracted"]
    grt = nets["global_stock"]
    place = nets["placement_stock"]

    # The estimators keep no resistance network that can be summed, so the kit's estimate is recomputed
    def stock_on_routed(row):
        c = sum(STOCK_C[l] * number(row, l) for l in ROUTING)
        r = sum(STOCK_R[l] * number(row, l) for l in ROUTING) + STOCK_VIA_R * sum(number(row, v) for v in VIAS)
        return c, r

    def net_breakdown(name):
        """Wire capacitance in fF at the slow corner, step by step from the kit's GRT estimate."""
        extracted_net = spef.get(name)
        if extracted_net is None or name not in routed or grt is None or name not in grt:
            return None
        c_stock_routed, r_stock_routed = stock_on_routed(routed[name])
        ground = extracted_net["ground"] * 1000
        coupling = extracted_net["coupling"] * 1000
        row = {
            "grt_c": number(grt[name], "wire_cap_slow_ff"),
            "routed_stock_c": c_stock_routed,
            "ground_c": ground,
            "coupling_c": coupling,
            "extracted_c": SLOW_SCALE * (ground + coupling),
            "grt_r": stock_on_routed(grt[name])[1],
            "routed_stock_r": r_stock_routed,
            "extracted_r": extracted_net["res"],
            "grt_len": sum(number(grt[name], l) for l in ROUTING),
            "routed_len": sum(number(routed[name], l) for l in ROUTING),
            "hpwl": number(routed[name], "hpwl_um"),
            "layers": " ".join(f"{l[-1]}:{number(routed[name], l):.0f}" for l in ROUTING if number(routed[name], l) > 0),
            "grt_layers": " ".join(f"{l[-1]}:{number(grt[name], l):.0f}" for l in ROUTING if number(grt[name], l) > 0),
            "vias": sum(number(routed[name], v) for v in VIAS),
            "grt_vias": sum(number(grt[name], v) for v in VIAS),
        }
        if place is not None and name in place:
            steiner_c = STOCK_CLOCK[1] if routed[name]["type"] == "clock" else STOCK_SIGNAL[1]
            row["steiner"] = number(place[name], "wire_cap_slow_ff") / steiner_c
            row["place_c"] = number(place[name], "wire_cap_slow_ff")
        return row

    # List the nets of the named paths
    for name in named:
        path = reports["extracted"][("named", name)]
        lines += ["", f"Nets of {name} on the extraction: wire C (fF, slow) by step, R (ohm), lengths (um)", "",
                  f"{'net':40s} {'fo':>3s} {'grt':>6s} {'rtd.stk':>7s} {'ground':>6s} {'coupl':>6s} {'x1.12':>6s} "
                  f"{'R grt':>6s} {'R ext':>6s} {'hpwl':>6s} {'stnr':>6s} {'grt':>6s} {'routed':>6s}  layers routed / grt"]
        for stage in path["stages"]:
            if stage["kind"] != "cell" or not stage.get("net"):
                continue
            row = net_breakdown(stage["net"])
            if row is None:
                continue
            lines.append(f"{stage['net'][-40:]:40s} {stage['fanout']:3d} {row['grt_c']:6.1f} {row['routed_stock_c']:7.1f} "
                         f"{row['ground_c']:6.1f} {row['coupling_c']:6.1f} {row['extracted_c']:6.1f} "
                         f"{row['grt_r']:6.0f} {row['extracted_r']:6.0f} {row['hpwl']:6.0f} {row.get('steiner', 0):6.0f} "
                         f"{row['grt_len']:6.0f} {row['routed_len']:6.0f}  {row['layers']} / {row['grt_layers']}")

    # Share out the capacitance over the nets of the worst paths and over all nets
    def shares(names, title):
        rows = [r for r in (net_breakdown(n) for n in names) if r is not None]
        if not rows:
            return []
        total = lambda key: sum(r[key] for r in rows)
        grt_c, routed_c = total("grt_c"), total("routed_stock_c")
        ground, coupling, extracted = total("ground_c"), total("coupling_c"), total("extracted_c")
        out = ["", f"Wire capacitance from the kit's GRT estimate to the extraction, {title} ({len(rows)} nets, "
               "share of the GRT estimate)", ""]
        for label, value in [("GRT estimate, kit RC", grt_c),
                             ("routed lengths and layers, kit RC (detours)", routed_c - grt_c),
                             ("extraction rules, ground part", ground - routed_c),
                             ("coupling to neighbours", coupling),
                             ("slow corner scale 1.12", extracted - ground - coupling),
                             ("extraction at the slow corner", extracted)]:
            share = f"{100 * value / grt_c:+5.0f}%" if label[0] not in "GE" and grt_c else ""
            out.append(f"  {label:46s} {value:10.1f} fF {share}")
        out.append(f"  lengths: HPWL {total('hpwl'):.0f} um, Steiner {sum(r.get('steiner', 0) for r in rows):.0f} um, "
                   f"GRT {total('grt_len'):.0f} um, routed {total('routed_len'):.0f} um")
        out.append(f"  resistance: GRT {total('grt_r'):.0f} ohm, routed with kit RC {total('routed_stock_r'):.0f} ohm, "
                   f"extracted {total('extracted_r'):.0f} ohm; vias GRT {total('grt_vias'):.0f}, routed {total('vias'):.0f}")
        return out

    path_nets = set()
    for endpoint in endpoints:
        for stage in reports["extracted"][("same", endpoint)]["stages"]:
            if stage["kind"] == "cell" and stage.get("net"):
                path_nets.add(stage["net"])
    for name in named:
        names = [s["net"] for s in reports["extracted"][("named", name)]["stages"] if s["kind"] == "cell" and s.get("net")]
        lines += shares(names, f"named path {name}")
    lines += shares(sorted(path_nets), "nets of the worst paths")
    signal_nets = [n for n, r in routed.items() if r["type"] == "signal"]
    clock_nets = [n for n, r in routed.items() if r["type"] == "clock"]
    lines += shares(signal_nets, "all signal nets")
    lines += shares(clock_nets, "all clock nets")

    # Fit per-layer values on global-route lengths and on routed lengths
    lines += ["", "Fits (no intercept) of the nominal extraction, signal and clock nets with a route", ""]
    usable = [n for n in routed if n in spef and grt and n in grt and number(grt[n], "Metal2") + number(grt[n], "Metal3")
              + number(grt[n], "Metal4") + number(grt[n], "Metal5") > 0]
    fit_layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
    critical = [n for n in usable if n in path_nets]
    for source, table, members in [("grt", grt, usable), ("grt, worst-path nets", grt, critical),
                                   ("routed", routed, usable)]:
        x_c = [[number(table[n], l) for l in fit_layers] for n in members]
        y_c = [1000 * (spef[n]["ground"] + spef[n]["coupling"]) for n in members]
        c_values, c_r2 = fit(x_c, y_c)
        x_r = [[number(table[n], l) for l in fit_layers] + [sum(number(table[n], v) for v in VIAS)] for n in members]
        y_r = [spef[n]["res"] for n in members]
        r_values, r_r2 = fit(x_r, y_r)
        lines.append(f"{source} lengths ({len(members)} nets): C fF/um "
                     + " ".join(f"{l}={v:.4f}" for l, v in zip(fit_layers, c_values))
                     + f" (R2 {c_r2:.3f}); R ohm/um " + " ".join(f"{l}={v:.3f}" for l, v in zip(fit_layers, r_values[:4]))
                     + f" via={r_values[4]:.2f} ohm (R2 {r_r2:.3f})")
    lines.append("kit:         C fF/um " + " ".join(f"{l}={STOCK_C[l]:.4f}" for l in fit_layers)
                 + "; R ohm/um " + " ".join(f"{l}={STOCK_R[l]:.3f}" for l in fit_layers) + f" via={STOCK_VIA_R:.2f}")
    ratio = sum(1000 * (spef[n]["ground"] + spef[n]["coupling"]) for n in usable) / sum(
        number(grt[n], "wire_cap_slow_ff") for n in usable)
    lines.append(f"nominal extracted C over kit GRT C, summed: {ratio:.3f}; at the slow corner {ratio * SLOW_SCALE:.3f}")

    # Compare lengths by layer
    lines.append("routed over GRT length by layer: " + " ".join(
        f"{l}={sum(number(routed[n], l) for n in usable) / max(1e-9, sum(number(grt[n], l) for n in usable)):.3f}"
        for l in ROUTING))
    lines.append("GRT length by layer (m): " + " ".join(
        f"{l}={sum(number(grt[n], l) for n in usable) / 1e6:.3f}" for l in ROUTING)
        + "; routed: " + " ".join(f"{l}={sum(number(routed[n], l) for n in usable) / 1e6:.3f}" for l in ROUTING))

    # Fit the placement model on the Steiner length
    if place is not None:
        for kind, stock, chosen in [("signal", STOCK_SIGNAL, None), ("signal, worst-path nets", STOCK_SIGNAL, path_nets),
                                    ("clock", STOCK_CLOCK, None)]:
            members = [n for n in place if n in spef and n in routed and routed[n]["type"] == kind.split(",")[0]
                       and number(place[n], "wire_cap_slow_ff") > 0 and (chosen is None or n in chosen)]
            steiner = [number(place[n], "wire_cap_slow_ff") / stock[1] for n in members]
            (c_value,), c_r2 = fit([[s] for s in steiner], [1000 * (spef[n]["ground"] + spef[n]["coupling"]) for n in members])
            (r_value,), r_r2 = fit([[s] for s in steiner], [spef[n]["res"] for n in members])
            lines.append(f"placement {kind}: C {c_value:.4f} fF/um (R2 {c_r2:.3f}), R {r_value:.3f} ohm/um (R2 {r_r2:.3f}) "
                         f"on Steiner length; routed over Steiner {sum(number(routed[n], 'Metal2') + number(routed[n], 'Metal3') + number(routed[n], 'Metal4') + number(routed[n], 'Metal5') + number(routed[n], 'Metal1') for n in members) / sum(steiner):.3f}")

    # Check the calibrated estimates net by net
    for step in ["global_calibrated", "placement_calibrated"]:
        table = nets.get(step)
        if table is None:
            continue
        for title, names in [("nets of the worst paths", sorted(path_nets)), ("all signal nets", signal_nets)]:
            pairs = [(number(table[n], "wire_cap_slow_ff"), SLOW_SCALE * 1000 * (spef[n]["ground"] + spef[n]["coupling"]))
                     for n in names if n in table and n in spef]
            estimate, extracted = map(np.array, zip(*pairs))
            lines.append(f"{short[step]} {title}: sum of wire C {estimate.sum():.0f} fF against extracted "
                         f"{extracted.sum():.0f} fF ({estimate.sum() / extracted.sum():.3f})")

    text = "\n".join(lines) + "\n"
    (WORK / "summary.txt").write_text(text)
    print(text)
    log(f"wrote {WORK / 'summary.txt'}")


if __name__ == "__main__":
    main()
