#!/usr/bin/env python3
# ============================================================================
# swap_slvt.py: deliberate test bug, a third of the cells in SLVT
# ============================================================================

# Copies a netlist with every third RVT or LVT standard cell swapped for
# its SLVT twin, which report_slvt.py must reject.

import re
import sys

CELL = re.compile(r"^(\s*\w+_ASAP7_75t_)(R|L)(\s)", re.M)


def main(source, target):
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        if count % 3:
            return match.group(0)
        return match.group(1) + "SL" + match.group(3)

    with open(source) as file:
        text = CELL.sub(swap, file.read())
    if count == 0:
        print(f"no RVT or LVT cell in {source}")
        return 1
    with open(target, "w") as file:
        file.write(text)
    print(f"{count // 3} of {count} cells swapped to SLVT: {target}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: swap_slvt.py SOURCE TARGET")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
