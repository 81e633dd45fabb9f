#!/usr/bin/env python3
# ============================================================================
# scan_sim_chains.py: scan chain trace and shift bench inputs
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
PARTITION = "atu_lane"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}


# ============================================================================
# Netlist reading
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bit_name(name, index=None):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name if index is None else f"{name}[{index}]"


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)\s*(\[(\d+)(?::(\d+))?\])?")


def expand(expression, module):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, module))
        return bits
    match = TOKEN.fullmatch(expression)
    if not match:
        raise ValueError(f"cannot read connection '{expression}' in {module.name}")
    name, _, high, low = match.groups()
    if "'" in name:
        size, value = name.split("'")
        width = int(size)
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["1'bx"] * width
        number = int(digits, base)
        return [f"1'b{(number >> k) & 1}" for k in range(width - 1, -1, -1)]
    if high is not None and low is not None:
        step = -1 if int(high) >= int(low) else 1
        return [bit_name(name, k) for k in range(int(high), int(low) + step, step)]
    if high is not None:
        return [bit_name(name, int(high))]
    key = bit_name(name)
    if key in module.widths:
        msb, lsb = module.widths[key]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, k) for k in range(msb, lsb + step, step)]
    return [key]


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for k, char in enumerate(text):
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:k])
            start = k + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^(\\?\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.\s*(\\?\S+?)\s*\(")


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            module = Module(bit_name(match.group(1)))
            for statement in match.group(3).split(";"):
                read_statement(module, " ".join(statement.split()))
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    if not statement:
        return
    declaration = DECLARATION.match(statement)
    if declaration:
        kind, _, msb, lsb, names = declaration.groups()
        for name in split_top(names):
            key = bit_name(name)
            if msb is not None:
                module.widths[key] = (int(msb), int(lsb))
            if kind != "wire":
                module.ports[key] = kind
        return
    if statement.startswith("assign "):
        left, right = statement[len("assign "):].split("=", 1)
        for target, source in zip(expand(left, module), expand(right, module)):
            name = f"assign:{target}"
            module.instances[name] = ("assign", {"A": source, "Y": target})
            module.loads[source].append((name, "A"))
            module.drivers[target] = (name, "Y")
        return
    instance = INSTANCE.match(statement)
    if not instance:
        return
    cell, name, body = instance.groups()
    cell = bit_name(cell)
    name = bit_name(name)
    pins = {}
    positions = [(m.start(), m.end(), bit_name(m.group(1))) for m in PIN.finditer(body)]
    for k, (start, end, pin) in enumerate(positions):
        depth = 1
        cursor = end
        while depth:
            depth += {"(": 1, ")": -1}.get(body[cursor], 0)
            cursor += 1
        bits = expand(body[end:cursor - 1], module)
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
    module.instances[name] = (cell, pins)
    for pin, net in pins.items():
        if output_pin(cell, pin):
            module.drivers[net] = (name, pin)
        else:
            module.loads[net].append((name, pin))


PARTITION_OUTPUTS = ("deskew_", "lane_up", "lane_counts", "scan_out")


def output_pin(cell, pin):
    if cell == PARTITION:
        return pin.startswith(PARTITION_OUTPUTS) and not pin.startswith("deskew_pop")
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out")


def port_bits(module, name):
    if name not in module.widths:
        return [name]
    msb, lsb = module.widths[name]
    return [bit_name(name, k) for k in range(min(msb, lsb), max(msb, lsb) + 1)]


# ============================================================================
# Chain trace
# ============================================================================

class Chain:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.falling = 0


def next_sinks(module, net):
    """Chain sinks behind a net, through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current) and module.ports.get("scan_out") == "output":
            found.append(("port", current, inversions))
        for name, pin in module.loads.get(current, []):
            cell, pins = module.instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif cell == PARTITION and pin.startswith("scan_in"):
                found.append(("partition", (name, pin), inversions))
            elif cell == "assign" or BUFFER.match(cell):
                queue.append((pins["Y"], inversions))
            elif INVERTER.match(cell):
                queue.append((pins["Y"], inversions + 1))
    return found


def trace(modules, module, start_net, chain, problems, label):
    net = start_net
    while True:
        sinks = next_sinks(module, net)
        if len(sinks) != 1:
            problems.append(f"{label}: {len(sinks)} chain sinks behind net {net} in {module.name}"
                            f" after {len(chain.flops)} flops")
            return None
        kind, what, inversions = sinks[0]
        chain.inversions += inversions
        if kind == "port":
            return what
        if kind == "flop":
            cell, pins = module.instances[what]
            chain.flops.append(f"{module.name}/{what}")
            chain.falling += cell.startswith("SDFL")
            net = pins["QN"]
            chain.inversions += 1
            continue
        instance, pin = what
        if PARTITION not in modules:
            problems.append(f"{label}: reaches partition {instance} but no partition netlist was read")
            return None
        inner = modules[PARTITION]
        inner_chain = Chain()
        out_port = trace(modules, inner, pin, inner_chain, problems, f"{label} in {instance}")
        if out_port is None:
            return None
        chain.flops.extend(f"{instance}/{flop.split('/', 1)[1]}" for flop in inner_chain.flops)
        chain.inversions += inner_chain.inversions
        chain.falling += inner_chain.falling
        net = module.instances[instance][1].get(out_port)
        if net is None:
            problems.append(f"{label}: partition pin {out_port} of {instance} is not connected")
            return None


def all_scan_flops(modules, module, prefix=""):
    flops = set()
    for name, (cell, _) in module.instances.items():
        if SCAN_FLOP.match(cell):
            flops.add(f"{prefix or module.name}/{name}")
        elif cell == PARTITION and PARTITION in modules:
            flops |= {f"{name}/{flop.split('/', 1)[1]}" for flop in all_scan_flops(modules, modules[PARTITION])}
    return flops


# ============================================================================
# Bench inputs
# ============================================================================

def bench_dut(module):
    lines = [f"    {module.name} dut ("]
    connections = []
    for port, kind in module.ports.items():
        if port in ("scan_clk",):
            value = "scan_clk"
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif kind == "output":
            value = ""
        elif "rst_n" in port:
            value = "'1"
        else:
            value = "'0"
        connections.append(f"        .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append("    );")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_sim: module {args.top} not found in {args.netlists}")
    top = modules[args.top]

    problems = []
    chains = {}
    inputs = [(int(re.search(r"\d+", p).group()), p) for p in port_bits(top, "scan_in")] if "scan_in" in top.ports else []
    if not inputs:
        problems.append("no scan_in port bits")
    for bit, port in inputs:
        chain = Chain()
        out_port = trace(modules, top, port, chain, problems, f"chain {bit}")

        # A broken chain is still shifted, against no expected length
        if out_port is None:
            chains[bit] = (bit, chain, False)
            continue
        out_bit = int(re.search(r"\d+", out_port).group())
        if out_bit != bit:
            problems.append(f"chain {bit}: ends on scan_out[{out_bit}]")
        chains[bit] = (out_bit, chain, True)

    # Every scan flop on exactly one chain
    counted = defaultdict(int)
    for _, chain, _ in chains.values():
        for flop in chain.flops:
            counted[flop] += 1
    every = all_scan_flops(modules, top)
    twice = [flop for flop, count in counted.items() if count > 1]
    missing = sorted(every - set(counted))
    if twice:
        problems.append(f"{len(twice)} flops on more than one chain, first {twice[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    with open(f"{args.out}/scan_sim_chains.vh", "w") as table:
        table.write(f"localparam int CHAINS = {len(chains)};\n")
        longest = max([len(c.flops) for _, c, _ in chains.values()] or [1])
        table.write(f"localparam int LONGEST = {longest};\n")
        table.write(f"localparam int SCAN_WIDTH = {len(inputs)};\n")
        table.write("int chain_in [CHAINS];\nint chain_out [CHAINS];\nint chain_length [CHAINS];\n"
                    "bit chain_inverts [CHAINS];\n")
        table.write("initial begin\n")
        for index, (bit, (out_bit, chain, whole)) in enumerate(sorted(chains.items())):
            table.write(f"    chain_in[{index}] = {bit}; chain_out[{index}] = {out_bit}; "
                        f"chain_length[{index}] = {len(chain.flops) if whole else -1}; "
                        f"chain_inverts[{index}] = {chain.inversions % 2};\n")
        table.write("end\n")
    with open(f"{args.out}/scan_sim_dut.vh", "w") as dut:
        dut.write(bench_dut(top))
    with open(f"{args.out}/chains.txt", "w") as listing:
        for bit, (out_bit, chain, whole) in sorted(chains.items()):
            if not whole:
                listing.write(f"chain {bit}: broken after {len(chain.flops)} flops\n")
                continue
            listing.write(f"chain {bit}: {len(chain.flops)} flops, {chain.falling} on the falling edge, "
                          f"{chain.inversions} inversions, scan_out[{out_bit}]\n")
        listing.write(f"scan flops in the netlist: {len(every)}, on chains: {len(counted)}\n")
        for problem in problems:
            listing.write(f"PROBLEM {problem}\n")

    print(open(f"{args.out}/chains.txt").read(), end="")


if __name__ == "__main__":
    main()
