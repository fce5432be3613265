#!/usr/bin/env python3
"""Flow slack against sign-off slack, end by end"""

import argparse
import csv
import statistics
import sys
from pathlib import Path

CHECKS = (("func_ss", "max", "SS", "setup"), ("func_ff", "min", "FF", "hold"))


def flow_slacks(path, scene, delay):
    slacks = {}
    with open(path) as table:
        for number, row in enumerate(csv.reader(table, delimiter="\t"), 1):
            if len(row) != 4:
                sys.exit(f"{path}:{number}: expected scene, delay, slack and end")
            if row[0] == scene and row[1] == delay:
                slacks[row[3]] = float(row[2])
    if not slacks:
        sys.exit(f"{path}: no {scene} {delay} ends")
    return slacks


def signoff_slacks(folder, corner, delay):
    path = Path(folder) / corner / "sta.tsv"
    slacks = {}
    with open(path, errors="replace") as table:
        for line in table:
            row = line.rstrip("\n").split("\t")
            if row[0] == "slack" and row[1] == delay:
                if len(row) < 6:
                    sys.exit(f"{path}: short slack line: {line.strip()}")
                slacks[row[5]] = float(row[4]) * 1000
    if not slacks:
        sys.exit(f"{path}: no {delay} slack lines")
    return slacks


def summary(label, differences):
    near = sum(1 for value in differences if abs(value) <= 1.0)
    print(f"  {label:<15} {len(differences):6d} ends, flow minus sign-off: median {statistics.median(differences):+6.2f}"
          f" ps, from {min(differences):+6.2f} to {max(differences):+6.2f} ps, {near} within 1 ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off's timing folder of mode func (holding SS/ and FF/)")
    parser.add_argument("flow", nargs="+", help="slack tables of flow/endpoint_slacks.tcl, as LABEL=FILE")
    parser.add_argument("--ends", help="file of ends for the table, one 'setup END' or 'hold END' a line")
    arguments = parser.parse_args()

    runs = [entry.split("=", 1) for entry in arguments.flow]
    table = {}
    for scene, delay, corner, check in CHECKS:
        reference = signoff_slacks(arguments.signoff, corner, delay)
        print(f"{check} at {corner}: sign-off worst {min(reference.values()):+.2f} ps")
        for label, path in runs:
            slacks = flow_slacks(path, scene, delay)
            missing = set(reference) ^ set(slacks)
            if missing:
                sys.exit(f"{path}: {len(missing)} ends not in both, such as {sorted(missing)[0]}")
            print(f" {label}: flow worst {min(slacks.values()):+.2f} ps")
            inside = [slacks[end] - reference[end] for end in reference if "/" in end]
            ports = [slacks[end] - reference[end] for end in reference if "/" not in end]
            summary("registers, macros", inside)
            summary("output ports", ports)
            table[check, label] = slacks
        table[check, "sign-off"] = reference

    if arguments.ends:
        labels = [label for label, _ in runs]
        print()
        print("Check  End  Sign-off  " + "  ".join(labels))
        for line in Path(arguments.ends).read_text().splitlines():
            if not line.strip():
                continue
            check, end = line.split()
            values = [table[check, "sign-off"][end]] + [table[check, label][end] for label in labels]
            print(check, end, *[f"{value:+.1f}" for value in values])


if __name__ == "__main__":
    main()
