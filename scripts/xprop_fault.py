#!/usr/bin/env python3
# ============================================================================
# xprop_fault.py: netlist copy with one flop's reset removed
# ============================================================================

import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, sys.path[0])
from scan_sim_chains import INVERTER, BUFFER, read_netlists  # noqa: E402

FLOP = "u_front.u_host_credit.returned[0]"

source, target = sys.argv[1], sys.argv[2]
top = read_netlists([source])["atu"]

flops = [name for name, (cell, _) in top.instances.items() if name.startswith(FLOP + "$")]
if len(flops) != 1:
    sys.exit(f"xprop_fault: {len(flops)} flops named {FLOP}")
data = top.instances[flops[0]][1]["D"]
gate, _ = top.drivers[data]
cell, pins = top.instances[gate]
if not cell.startswith("AND2"):
    sys.exit(f"xprop_fault: the data of {FLOP} comes from {cell}, not an AND2 reset gate")


# The reset input reaches a reset register through buffers and inverters
def from_reset(net, depth=0):
    if net not in top.drivers or depth > 8:
        return False
    name, _ = top.drivers[net]
    driver_cell, driver_pins = top.instances[name]
    if BUFFER.match(driver_cell) or INVERTER.match(driver_cell):
        return from_reset(driver_pins["A"], depth + 1)
    return "reset" in name


resets = [pin for pin in ("A", "B") if from_reset(pins[pin])]
if len(resets) != 1:
    sys.exit(f"xprop_fault: {len(resets)} inputs of {gate} come from a reset register")

text = open(source).read()
statement = re.search(r"\b" + re.escape(cell) + r"\s+" + re.escape(gate) + r"\s*\(.*?\);", text, re.S)
pin, net = resets[0], pins[resets[0]]
changed = statement.group(0).replace(f".{pin}({net})", f".{pin}(1'b1)")
if changed == statement.group(0):
    sys.exit(f"xprop_fault: pin {pin} of {gate} not found in the text")
open(target, "w").write(text[:statement.start()] + changed + text[statement.end():])
print(f"xprop_fault: {gate} ({cell}) pin {pin} tied high, so {FLOP} has no reset")
