#!/usr/bin/env python3
# ============================================================================
# scan_sim_fault.py: netlist copy with one scan chain link cut
# ============================================================================

import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, sys.path[0])
from scan_sim_chains import SCAN_FLOP, read_netlists  # noqa: E402

target, source = sys.argv[1], sys.argv[2]
modules = read_netlists([source])

# A flop whose scan input is another flop's output, halfway down the list
links = []
for module in modules.values():
    for name, (cell, pins) in sorted(module.instances.items()):
        net = pins.get("SI")
        if SCAN_FLOP.match(cell) and net in module.drivers:
            driver, pin = module.drivers[net]
            if pin == "QN":
                links.append((module.name, name, cell, net))
if not links:
    sys.exit("scan_sim_fault: no flop-to-flop scan link found")
module_name, flop, cell, net = links[len(links) // 2]

text = open(source).read()
escaped = ("\\" + flop + " ") if re.search(r"[^A-Za-z0-9_]", flop) else flop
statement = re.search(re.escape(cell) + r"\s+" + re.escape(escaped) + r"\s*\(.*?\);", text, re.S)
if statement is None:
    sys.exit(f"scan_sim_fault: instance {flop} not found in the text")
for form in (f".SI({net})", f".SI(\\{net} )"):
    if form in statement.group(0):
        changed = statement.group(0).replace(form, ".SI(1'b0)")
        break
else:
    sys.exit(f"scan_sim_fault: scan input of {flop} not found in the text")
open(target, "w").write(text[:statement.start()] + changed + text[statement.end():])
print(f"scan_sim_fault: scan input of {module_name}/{flop} tied low, cut from {net}")
