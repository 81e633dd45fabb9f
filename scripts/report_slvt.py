#!/usr/bin/env python3
# ============================================================================
# report_slvt.py: threshold voltage mix of each level's netlist
# ============================================================================

import re
import sys

LIMIT_PCT = 25.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram\w*|fakeregfile\w*|atu_lane)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w'.]*|'[\w]+|\"[^\"]*\"|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def tokens_of(path):
    with open(path) as file:
        text = file.read()
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token, line


def skip_group(stream, line):
    depth = 1
    for token, line in stream:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
            if depth == 0:
                return
    raise NetlistError(f"line {line}: unbalanced parentheses")


def parse(path):
    """Instance counts by cell type for every module of a structural netlist."""
    modules = {}
    module = None
    stream = tokens_of(path)
    for token, line in stream:
        if token == "module":
            if module is not None:
                raise NetlistError(f"line {line}: module inside module")
            name, line = next(stream, (None, line))
            if name is None:
                raise NetlistError(f"line {line}: module without a name")
            module = modules.setdefault(name.lstrip("\\"), {})
            for token, line in stream:
                if token == ";":
                    break
            continue
        if token == "endmodule":
            if module is None:
                raise NetlistError(f"line {line}: endmodule outside a module")
            module = None
            continue
        if module is None:
            raise NetlistError(f"line {line}: '{token}' outside a module")
        if token in DECLARATIONS:
            for token, line in stream:
                if token == ";":
                    break
            continue
        if not re.match(r"^[A-Za-z_\\]", token):
            raise NetlistError(f"line {line}: unexpected '{token}'")

        # Instance: TYPE [#(...)] NAME (...);
        cell = token.lstrip("\\")
        name, line = next(stream, (None, line))
        if name == "#":
            opening, line = next(stream, (None, line))
            if opening != "(":
                raise NetlistError(f"line {line}: parameters of {cell} not in parentheses")
            skip_group(stream, line)
            name, line = next(stream, (None, line))
        if name is None or not re.match(r"^[A-Za-z_\\]", name):
            raise NetlistError(f"line {line}: instance of {cell} without a name")
        opening, line = next(stream, (None, line))
        if opening != "(":
            raise NetlistError(f"line {line}: instance {name} of {cell} without connections")
        skip_group(stream, line)
        closing, line = next(stream, (None, line))
        if closing != ";":
            raise NetlistError(f"line {line}: instance {name} of {cell} not closed by ';'")
        module[cell] = module.get(cell, 0) + 1
    if module is not None:
        raise NetlistError("netlist ends inside a module")
    return modules


def count_cells(modules, top, counts, multiplier=1, trail=()):
    if top in trail:
        raise NetlistError(f"module {top} instantiates itself")
    for cell, number in modules[top].items():
        number *= multiplier
        match = STANDARD_CELL.match(cell)
        if PHYSICAL_ONLY.match(cell):
            counts["physical"] = counts.get("physical", 0) + number
        elif match:
            flavor = FLAVORS[match.group(2)]
            counts[flavor] = counts.get(flavor, 0) + number
        elif MACRO.match(cell):
            counts["macros"] = counts.get("macros", 0) + number
        elif cell in modules:
            count_cells(modules, cell, counts, number, trail + (top,))
        else:
            raise NetlistError(f"module {top}: cell type {cell} is no ASAP7 cell, macro or module of the netlist")


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        print("FAIL usage: report_slvt.py LEVEL=NETLIST ...")
        return 1

    failures = 0
    rows = []
    for argument in arguments:
        level, path = argument.split("=", 1)
        try:
            modules = parse(path)
            if level not in modules:
                raise NetlistError(f"no module {level}")
            counts = {}
            count_cells(modules, level, counts)
        except (OSError, NetlistError) as error:
            print(f"FAIL {level}: {path}: {error}")
            failures += 1
            continue
        total = sum(counts.get(flavor, 0) for flavor in FLAVORS.values())
        if total == 0:
            print(f"FAIL {level}: {path} holds no standard cell")
            failures += 1
            continue
        share = 100.0 * counts.get("SLVT", 0) / total
        rows.append((level, counts, total, share))
        if share > LIMIT_PCT:
            print(f"FAIL {level}: SLVT {share:.1f}% of {total} standard cells, limit {LIMIT_PCT:.0f}% ({path})")
            failures += 1
        else:
            print(f"pass {level}: SLVT {share:.1f}% of {total} standard cells ({path})")

    print()
    print(f"{'level':<10} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SRAM':>6} {'total':>8} {'SLVT %':>7} "
          f"{'physical':>9} {'macros':>7}")
    for level, counts, total, share in rows:
        print(f"{level:<10} {counts.get('RVT', 0):>8} {counts.get('LVT', 0):>8} {counts.get('SLVT', 0):>8} "
              f"{counts.get('SRAM', 0):>6} {total:>8} {share:>7.1f} {counts.get('physical', 0):>9} "
              f"{counts.get('macros', 0):>7}")
    print()

    if failures:
        print(f"CHECK FAIL: SLVT share, {failures} levels failed or not read")
        return 1
    print("CHECK PASS: SLVT share")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
