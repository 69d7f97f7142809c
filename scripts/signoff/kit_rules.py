"""Run named rules of the kit's maximal KLayout deck on a GDS, in tiles, and count their markers.

Sign-off runs the kit's extra rules flat on one thread, and its latch-up group (LU.c and LU.c1) had no
result after hours on this die (runs/r32_sram_input_hold.rst and the README). This check stands in for
those two rules. It writes a run-time copy of the kit's deck, rule_decks/sg13g2_maximal.drc, that keeps
the deck's set-up, the rules named and the derived layers that they use, line for line, and adds KLayout's
tiling. The copy goes to the output folder, never into the repository. Each tile carries a border wider
than the rules' reach (LU.c and LU.c1 grow contacts by 6 um), so a shape near a tile edge is judged with
its surroundings. A marker on a tile border may count twice.

    kit_rules.py GDS TOP OUT [--rules LU.c,LU.c1] [--threads 4] [--tile 400] [--border 10]

It prints one line per rule and 'kit_rules: PASS (...)' or 'kit_rules: FAIL (...)', and exits 1 on any
marker, on a rule that the deck did not report, and on a run that did not finish.
"""
import argparse
import os
import re
import subprocess
import sys
import time


def fail(message):
    print(f"kit_rules: FAIL ({message})")
    sys.exit(1)


def deck_copy(source, rules, target):
    """Keep the deck's set-up, the named rules and the derived layers that they use."""
    lines = open(source).read().split("\n")
    start = re.compile(r"^\s*-> (do|\()")
    first = next((i for i, line in enumerate(lines) if start.match(line)), None)
    if first is None:
        fail(f"{source} has no rule")
    head = lines[:first]

    # Rules are lambdas from '-> do' to 'end.().output("NAME", ...)'
    blocks = {}
    i = first
    while i < len(lines):
        if start.match(lines[i]):
            j = i
            while j < len(lines) and not re.match(r'^\s*end\.\(\)\.output\("', lines[j]):
                j += 1
            if j == len(lines):
                fail(f"a rule at line {i + 1} of {source} has no output")
            name = re.match(r'^\s*end\.\(\)\.output\("([^"]+)"', lines[j]).group(1)
            blocks[name] = lines[i:j + 1]
            i = j + 1
        else:
            i += 1
    missing = [rule for rule in rules if rule not in blocks]
    if missing:
        fail(f"the deck has no rule {', '.join(missing)}")

    # Derived layers are assignments after the first layer read from the source
    layers = next((k for k, line in enumerate(head) if re.match(r"^\w+ = source\.polygons\(", line)), None)
    if layers is None:
        fail(f"no layer read in {source}")
    assign = re.compile(r"^([A-Za-z_]\w*)\s*=\s*(.+)$")
    defined = {}
    for k in range(layers, len(head)):
        match = assign.match(head[k])
        if match:
            defined.setdefault(match.group(1), []).append(k)
    words = lambda text: set(re.findall(r"[A-Za-z_]\w*", text))
    needed, todo = set(), {w for rule in rules for line in blocks[rule] for w in words(line) if w in defined}
    while todo:
        word = todo.pop()
        if word in needed:
            continue
        needed.add(word)
        for k in defined[word]:
            todo |= {w for w in words(assign.match(head[k]).group(2)) if w in defined and w not in needed}
    kept = [line for k, line in enumerate(head)
            if k < layers or not assign.match(line) or assign.match(line).group(1) in needed]

    # Tiling goes after the deck sets flat or deep mode
    mode = "setup_run_mode($run_mode)"
    at = next((k for k, line in enumerate(kept) if line.strip() == mode), None)
    if at is None:
        fail(f"'{mode}' not found in {source}")
    kept[at + 1:at + 1] = ["tiles($tile_um.to_f.um)", "tile_borders($tile_border_um.to_f.um)",
                           'logger.info("tiles of #{$tile_um} um with borders of #{$tile_border_um} um")']
    tail = next((k for k, line in enumerate(lines) if line.startswith('puts("Number of DRC errors')), None)
    if tail is None:
        fail(f"no closing lines in {source}")
    with open(target, "w") as out:
        out.write("# Run-time copy written by scripts/signoff/kit_rules.py from\n# " + source + "\n")
        out.write("\n".join(kept + [line for rule in rules for line in blocks[rule]] + lines[tail:]))
    return len(blocks), len(needed), len(defined)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--rules", default="LU.c,LU.c1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0)
    parser.add_argument("--border", type=float, default=10.0)
    args = parser.parse_args()
    rules = args.rules.split(",")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    source = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                          "rule_decks", "sg13g2_maximal.drc")
    if not os.path.isfile(source):
        fail(f"no deck at {source}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "kit_rules.drc")
    count, needed, defined = deck_copy(source, rules, deck)
    print(f"kit_rules: {len(rules)} of the deck's {count} rules, with {needed} of its {defined} derived layers, "
          f"in tiles of {args.tile:g} um with {args.border:g} um borders, {args.threads} threads")

    report, log = os.path.join(args.out, "kit_rules.lyrdb"), os.path.join(args.out, "kit_rules.log")
    started = time.time()
    with open(log, "w") as output:
        done = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                               "-rd", f"report={report}", "-rd", "run_mode=flat", "-rd", f"threads={args.threads}",
                               "-rd", f"tile_um={args.tile}", "-rd", f"tile_border_um={args.border}",
                               "-rd", f"log={os.path.join(args.out, 'kit_rules.klog')}"],
                              stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    text = open(log).read()
    if done.returncode != 0:
        fail(f"KLayout stopped with exit code {done.returncode}; see {log}")
    if not re.search(r"maximum ruleSet completed", text):
        fail(f"the deck did not finish; see {log}")
    counts = {}
    for rule in rules:
        found = re.findall(rf"^Rule {re.escape(rule)}: (\d+) error\(s\)$", text, re.M)
        if len(found) != 1:
            fail(f"the log reports rule {rule} {len(found)} times; see {log}")
        counts[rule] = int(found[0])
        print(f"kit_rules: {rule} {counts[rule]} markers")
    items = len(re.findall(r"<item>", open(report).read())) if os.path.isfile(report) else None
    if items is None:
        fail(f"no report at {report}")
    if items != sum(counts.values()):
        fail(f"the report holds {items} markers and the log {sum(counts.values())}; see {report}")
    figure = ", ".join(f"{rule} {n}" for rule, n in counts.items())
    if items:
        fail(f"{figure} markers on {args.gds}, {seconds:.0f} s; see {report}")
    print(f"kit_rules: PASS ({figure} markers on {args.gds}, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
