#!/usr/bin/env python3
"""Summarize the hand-off views of one or more revisions and how they differ.

Usage: views_summary.py NAME=VIEWS_DIR [NAME=VIEWS_DIR ...]

For each views folder it reads the abstract LEF (macro size, pins, layers of
the pins' shapes) and the timing view of each corner (pdr_ss.lib, pdr_tt.lib,
pdr_ff.lib): the clock-to-output of each output at the smallest slew and load
of its table (early and late), the worst setup and hold constraint of each
input, and the clock tree's latency arcs. It then prints, for each revision
after the first, the pins whose figures differ from the first's by more than
0.5 ps. It is a report, not a check: it stops with an error only where a file
is missing or a group it reads cannot be parsed.
"""

import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
TOLERANCE_PS = 0.5


def fail(message):
    sys.exit(f"views_summary: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def read_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        layers = sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", body)))
        rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        pins[match.group(1)] = (direction.group(1) if direction else "?",
                                tuple(layers), tuple(rects))
    if not pins:
        fail(f"no PIN in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def first_value(group):
    values = re.search(r'values\s*\(\s*"([^"]*)"', group)
    if not values:
        return None
    return float(values.group(1).split(",")[0])


def all_values(group):
    numbers = []
    for row in re.findall(r'"([^"]*)"', group.split("values", 1)[1] if "values" in group else ""):
        numbers.extend(float(item) for item in row.split(",") if item.strip())
    return numbers


def read_lib(path):
    """Per pin: early and late clock-to-output, worst setup and hold."""
    text = read_text(path)
    figures = {}
    clock_tree = {}
    pin_starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    if not pin_starts:
        fail(f"no pin group in {path}")
    pin_starts.append((len(text), None))
    for (start, name), (end, _) in zip(pin_starts, pin_starts[1:]):
        body = text[start:end]
        entry = {}
        for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind:
                fail(f"timing group without timing_type at pin {name} in {path}")
            kind = kind.group(1)
            early = "sdf_cond" in timing
            tables = re.findall(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{(.*?)\}", timing, re.S)
            if kind == "rising_edge":
                value = max(first_value(t) for _, t in tables if first_value(t) is not None)
                key = "c2q_early" if early else "c2q_late"
                entry[key] = value if key not in entry else (min if early else max)(entry[key], value)
            elif kind in ("setup_rising", "hold_rising"):
                value = max(max(all_values(t)) for _, t in tables)
                key = "setup" if kind == "setup_rising" else "hold"
                entry[key] = max(entry.get(key, value), value)
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                clock_tree[kind] = max(first_value(t) for _, t in tables)
        if entry:
            figures[name] = entry
    return figures, clock_tree


def span(figures, key):
    values = [entry[key] for entry in figures.values() if key in entry]
    if not values:
        return "none", 0
    return f"{min(values):7.1f} .. {max(values):7.1f}", len(values)


def summarize(name, folder):
    (width, height), pins = read_lef(os.path.join(folder, "pdr.lef"))
    inputs = sum(1 for d, _, _ in pins.values() if d == "INPUT")
    outputs = sum(1 for d, _, _ in pins.values() if d == "OUTPUT")
    layers = sorted({layer for _, ls, _ in pins.values() for layer in ls})
    print(f"== {name}: {folder}")
    print(f"   LEF: {width} x {height} um, {len(pins)} pins ({inputs} in, {outputs} out), pin layers {' '.join(layers)}")
    libs = {}
    for corner in CORNERS:
        figures, tree = read_lib(os.path.join(folder, f"pdr_{corner}.lib"))
        libs[corner] = figures
        c2q_late, n_out = span(figures, "c2q_late")
        c2q_early, _ = span(figures, "c2q_early")
        setup, n_in = span(figures, "setup")
        hold, _ = span(figures, "hold")
        print(f"   {corner.upper()}: clock tree latency min {tree.get('min_clock_tree_path', float('nan')):.1f} "
              f"max {tree.get('max_clock_tree_path', float('nan')):.1f} ps")
        print(f"       clock to output, late  {c2q_late} ps over {n_out} outputs")
        print(f"       clock to output, early {c2q_early} ps")
        print(f"       setup {setup} ps, hold {hold} ps over {n_in} inputs")
    return pins, libs


def main(arguments):
    if not arguments:
        fail("give NAME=VIEWS_DIR at least once")
    revisions = []
    for argument in arguments:
        if "=" not in argument:
            fail(f"argument {argument} is not NAME=VIEWS_DIR")
        name, folder = argument.split("=", 1)
        revisions.append((name, *summarize(name, folder)))
    first_name, first_pins, first_libs = revisions[0]
    for name, pins, libs in revisions[1:]:
        print(f"== {name} against {first_name}")
        lef_changed = sorted(p for p in set(pins) | set(first_pins) if pins.get(p) != first_pins.get(p))
        print(f"   LEF pins that differ (name, direction, layers or shapes): {len(lef_changed)}"
              + (f": {' '.join(lef_changed[:8])}" if lef_changed else ""))
        for corner in CORNERS:
            changed = []
            for pin in sorted(set(libs[corner]) | set(first_libs[corner])):
                a = first_libs[corner].get(pin, {})
                b = libs[corner].get(pin, {})
                for key in sorted(set(a) | set(b)):
                    if key not in a or key not in b or abs(a[key] - b[key]) > TOLERANCE_PS:
                        changed.append((pin, key, a.get(key), b.get(key)))
            print(f"   {corner.upper()}: {len(changed)} pin figures differ by more than {TOLERANCE_PS} ps")
            changed.sort(key=lambda row: -abs((row[3] or 0) - (row[2] or 0)))
            for pin, key, before, after in changed[:5]:
                print(f"       {pin:28s} {key:10s} {before if before is not None else 'none':>8} -> {after if after is not None else 'none'}")


if __name__ == "__main__":
    main(sys.argv[1:])
