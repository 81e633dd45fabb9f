#!/usr/bin/env python3
# ============================================================================
# edit_spef.py: deliberate test bug, one net's parasitics damaged
# ============================================================================

# Copies a SPEF with the net on a given pin either dropped (an unannotated
# net) or with its resistance and capacitance scaled up (a slow wire).

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True, help="instance:pin on the net, as in the netlist")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--drop", action="store_true")
    action.add_argument("--scale", type=float)
    options = parser.parse_args()

    with open(options.source) as file:
        lines = file.read().split("\n")

    # Name map
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if match:
            names[match.group(1)] = plain(match.group(2))

    def resolve(token):
        instance, _, pin = token.rpartition(":")
        return f"{names.get(instance, plain(instance))}:{pin}"

    # Net sections, found by the pin
    start = None
    found = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif start is not None and line.startswith("*I ") and resolve(line.split()[1]) == options.pin:
            found = start
        elif line.startswith("*END") and found is not None:
            end = index
            break
    else:
        print(f"no net on {options.pin} in {options.source}")
        return 1

    section = lines[found:end + 1]
    net = section[0].split()[1]
    if options.drop:
        edited = []
    else:
        edited = []
        part = None
        for line in section:
            fields = line.split()
            if line.startswith("*D_NET"):
                fields[2] = f"{float(fields[2]) * options.scale:g}"
                line = " ".join(fields)
            elif line.startswith("*"):
                part = fields[0]
            elif part in ("*CAP", "*RES") and len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * options.scale:g}"
                line = " ".join(fields)
            edited.append(line)

    with open(options.target, "w") as file:
        file.write("\n".join(lines[:found] + edited + lines[end + 1:]))
    action = "dropped" if options.drop else f"scaled by {options.scale:g}"
    print(f"net {plain(names.get(net, net))} on {options.pin} {action}: {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
