#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
MACROS = {"fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
IDENTIFIER = r"(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
DECLARATION = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def count(path):
    modules = {}
    current = None
    for statement in statements(open(path).read()):
        first = statement.split(None, 1)[0]
        if first == "module":
            name = re.match(r"module\s+(" + IDENTIFIER + r")", statement).group(1)
            current = modules.setdefault(name, {"cells": [], "instances": []})
            continue
        if current is None:
            raise ValueError(f"statement outside a module: {statement[:120]!r}")
        if first in DECLARATION or first == "assign":
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]!r}")
        current["cells"].append(match.group(1))
    if not modules:
        raise ValueError("no module found")

    # Take the top as the one module that no other instantiates
    used = {cell for module in modules.values() for cell in module["cells"] if cell in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")

    # Count each leaf cell once for every place of its module
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    totals = {"macros": 0, "physical": 0}

    def walk(name, depth):
        if depth > 16:
            raise ValueError(f"module {name} nests too deep")
        for cell in modules[name]["cells"]:
            if cell in modules:
                walk(cell, depth + 1)
            elif cell in MACROS:
                totals["macros"] += 1
            elif cell.startswith(PHYSICAL):
                totals["physical"] += 1
            elif CELL.match(cell):
                counts[CELL.match(cell).group(1)] += 1
            else:
                raise ValueError(f"unknown cell {cell}")

    walk(tops[0], 0)
    return counts, totals["macros"], totals["physical"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    print(f"slvt_share: reading {arguments.netlist}")
    try:
        counts, macros, physical = count(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL, {error}")
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print("slvt_share: FAIL, no standard cells found")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"slvt_share: {cells} cells (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, "
          f"SRAM {counts['SRAM']}), {macros} macros, {physical} physical cells left out")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"slvt_share: {verdict}, SLVT {share:.2f}% of cells against {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
