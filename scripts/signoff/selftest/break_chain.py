"""Scan netlist with one chain broken"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Tie the scan input of the tenth scan flop low, which cuts its chain in two
scan_inputs = list(re.finditer(r"\.SCD\s*\(([^()]*)\)", text))
if len(scan_inputs) < 10:
    sys.exit(f"selftest: {source} has {len(scan_inputs)} scan inputs")
cut = scan_inputs[9]
text = text[:cut.start()] + ".SCD(1'b0)" + text[cut.end():]
open(target, "w").write(text)
print(f"selftest: tied the scan input that was {cut.group(1).strip()} low in {target}")
