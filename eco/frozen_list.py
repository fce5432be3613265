#!/usr/bin/env python3
"""ECO frozen exceptions"""

import argparse
import fnmatch
import re
import sys
import tomllib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b(.*?);", re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """Each component's master and place, from a DEF's COMPONENTS section"""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco frozen list: no COMPONENTS section in {path}")
    found = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        match = COMPONENT.match("- " + entry + ";")
        if not match:
            sys.exit(f"eco frozen list: unread component in {path}: {entry[:80]}")
        name, master, rest = match.groups()
        place = PLACED.search(rest)
        found[name.replace("\\", "")] = (master, place.groups() if place else None)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF of the base")
    parser.add_argument("eco", help="final DEF of the ECO")
    parser.add_argument("--replaced", nargs="*", default=[], help="patterns that the ECO replaces whole")
    parser.add_argument("--fill", default="FILLER_*", help="pattern of the fill cells, which the ECO places again")
    parser.add_argument("--new-flops", nargs="*", default=[], help="patterns of the flip-flops that the ECO adds")
    parser.add_argument("--committed", help="configuration whose [frozen] except list must equal this one")
    arguments = parser.parse_args()

    base = components(arguments.base)
    eco = components(arguments.eco)
    print(f"eco frozen list: {len(base)} base and {len(eco)} ECO components", flush=True)

    def listed(name, patterns):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    # Base cells that the ECO removed or moved, outside the replaced ones.
    # A cell resized in place keeps its placement and needs no exception.
    changed = []
    resized = 0
    for name, (master, place) in base.items():
        if listed(name, arguments.replaced) or fnmatch.fnmatchcase(name, arguments.fill):
            continue
        if name not in eco:
            changed.append((name, "removed"))
        elif eco[name][1] != place:
            changed.append((name, "resized and moved" if eco[name][0] != master else "moved"))
        elif eco[name][0] != master:
            resized += 1
    print(f"eco frozen list: {resized} base cells resized in place", flush=True)
    added_flops = sorted(name for name in eco if name not in base and listed(name, arguments.new_flops))

    names = list(arguments.replaced) + [name for name, _ in sorted(changed)] + added_flops
    for name, change in sorted(changed):
        print(f"  {name}: {change}")
    for name in added_flops:
        print(f"  {name}: added flip-flop")
    print("except = [")
    for name in names:
        print(f'  "{name}",')
    print("]")

    if arguments.committed:
        with open(arguments.committed, "rb") as handle:
            committed = tomllib.load(handle).get("frozen", {}).get("except")
        if committed is None:
            print(f"eco frozen list: FAIL, no [frozen] except list in {arguments.committed}")
            return 1
        if sorted(committed) != sorted(names):
            missing = sorted(set(names) - set(committed))
            stale = sorted(set(committed) - set(names))
            print(f"eco frozen list: FAIL, {arguments.committed} lacks {missing} and names {stale} in vain")
            return 1
        print(f"eco frozen list: PASS, {arguments.committed} names the same {len(names)} exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
