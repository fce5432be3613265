#!/usr/bin/env python3
"""Count and size setup ends by path class.

Reads the table that scripts/grade_paths.tcl writes (slack in ps, start,
end, one end a line) and prints, for each class of the plan, the ends below
zero, the worst slack, the total negative slack and the ends below the
table's limit. The classes are matched in order, the first match wins, and
an end that no class takes is counted under 'other register paths'.
"""

import argparse
import re
import sys

PORT = "port"
READY = r"^(img_wready|img_awready|reissue_ready)$"
# (class, start pattern, end pattern): PORT stands for any port, None for
# anything
CLASSES = [
    ("ready inputs to load enables and skid gates", READY, None),
    ("fill inputs to the port registers", r"^fill_", None),
    ("other inputs", PORT, None),
    ("image outputs", None, r"^img_"),
    ("other outputs", None, PORT),
    ("save port to the staging macros (F6 save write)", r"^u_save_port\.", r"^u_staging\.gen_bank\[\d\]\.u_(high|low)\.u_macro/"),
    ("arbitration to the staging macros (F4, F6)", None, r"^u_staging\.gen_bank\[\d\]\.u_(high|low)\.u_macro/"),
    ("staging read to the merge registers (F5)", r"^u_staging\.gen_bank\[\d\]\.u_(high|low)\.u_macro/", None),
    ("tracker entry to the lane map and crossbar registers (F3)", r"^u_tracker\.", r"^u_staging\.data\d|^u_image\.patch_data"),
    ("image patch to the W output registers", r"^u_image\.", r"^u_image\.u_w\."),
    ("control to clock gate enables", None, r"u_icg/ENA$"),
    ("other register paths", None, None),
]


def matches(pattern, name):
    if pattern is None:
        return True
    if pattern == PORT:
        return "/" not in name
    return re.search(pattern, name) is not None


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if matches(start_pattern, start) and matches(end_pattern, end):
            return name
    raise AssertionError("the last class takes every end")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    args = parser.parse_args()
    header = []
    rows = []
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header.append(line)
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"path classes: {args.table}:{number}: expected slack, start and end, got {line!r}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"path classes: {args.table}:{number}: slack {fields[0]!r} is not a number")
            rows.append((slack, fields[1], fields[2]))
    if not header:
        sys.exit(f"path classes: {args.table} has no header line")
    if not rows:
        sys.exit(f"path classes: {args.table} lists no ends")

    figures = {name: [] for name, _, _ in CLASSES}
    for slack, start, end in rows:
        figures[classify(start, end)].append((slack, start, end))

    for line in header[:1]:
        print(line)
    print(f"{'class':60s} {'failing':>7s} {'worst':>8s} {'TNS':>9s} {'listed':>7s}  worst path")
    for name, _, _ in CLASSES:
        ends = sorted(figures[name])
        failing = [slack for slack, _, _ in ends if slack < 0]
        if not ends:
            print(f"{name:60s} {0:7d} {'-':>8s} {0.0:9.1f} {0:7d}")
            continue
        worst, start, end = ends[0]
        print(f"{name:60s} {len(failing):7d} {worst:8.1f} {sum(failing):9.1f} {len(ends):7d}  {start} -> {end}")
    total = [slack for slack, _, _ in rows if slack < 0]
    print(f"{'all':60s} {len(total):7d} {min(s for s, _, _ in rows):8.1f} {sum(total):9.1f} {len(rows):7d}")


if __name__ == "__main__":
    main()
