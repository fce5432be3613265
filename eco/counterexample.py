#!/usr/bin/env python3
"""Counterexample of an equivalence proof as a simulation pattern for the
arbiter patch: the register, port and macro output values of the reference
netlist in the trace's first frame, keyed as eco/patch.py keys its leaves."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patch  # noqa: E402


def first_frame(path, scope_name):
    """Values of the named scope's signals at the first time step"""
    names = {}
    values = {}
    scope = []
    started = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope and scope[0] == scope_name:
                names.setdefault(words[3], []).append(" ".join(words[4:-1]))
            elif words[0].startswith("#"):
                if started:
                    break
                started = True
            elif started and words[0][0] in "01xz" and len(words) == 1:
                code = words[0][1:]
                for name in names.get(code, ()):
                    values[name] = words[0][0]
            elif started and words[0][0] == "b":
                for name in names.get(words[1], ()):
                    values[name] = words[0][1:]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--libraries", required=True, nargs="+")
    parser.add_argument("--patterns", required=True, help="JSON list that the pattern is appended to")
    arguments = parser.parse_args()

    library = patch.Library(arguments.libraries)
    golden = patch.Netlist(arguments.patched_synth, library)
    routed = patch.Netlist(arguments.routed, library)
    patch.align_registers(golden, routed)
    values = first_frame(arguments.trace, "golden")
    if not values:
        raise SystemExit("counterexample: FAIL, the trace holds no values of the reference")

    # Take each leaf that the trace sets to 0 or 1
    pattern = {}
    unset = 0
    leaves = [(bit, bit) for bit in golden.inputs]
    for name, (master, pins) in golden.cells.items():
        if not golden.combinational(master):
            leaves.extend((f"{name}/{pin}", bit) for pin, bit in pins.items() if golden.output(master, pin))
    for key, bit in leaves:
        value = values.get(bit)
        if value in ("0", "1"):
            pattern[key] = int(value)
        else:
            unset += 1
    if not pattern:
        raise SystemExit("counterexample: FAIL, no leaf of the reference is in the trace")

    patterns = []
    if os.path.exists(arguments.patterns):
        with open(arguments.patterns) as handle:
            patterns = json.load(handle)
    patterns.append(pattern)
    with open(arguments.patterns, "w") as handle:
        json.dump(patterns, handle)
    print(f"counterexample: {len(pattern)} leaves set, {unset} left random; "
          f"{len(patterns)} patterns in {arguments.patterns}")


if __name__ == "__main__":
    main()
