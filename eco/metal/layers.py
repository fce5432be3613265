#!/usr/bin/env python3
"""Metal layers that the rerouted nets leave and take"""

import re
import sys

LAYERS = [f"M{number}" for number in range(1, 10)]
VIA = re.compile(r"^VIA(\d)(\d)")


def nets(path):
    """Each routed net's entry in the NETS section"""
    result = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                result[name] = []
            result[name].append(stripped)
    return result


def layers(entry):
    """Metal layers of an entry's wires, each via counted on both of its metals"""
    found = set()
    for line in entry:
        for word in line.split():
            if word in LAYERS:
                found.add(word)
            match = VIA.match(word)
            if match:
                found.update({f"M{match.group(1)}", f"M{match.group(2)}"})
    return found


def main():
    base_path, final_path = sys.argv[1:3]
    base = nets(base_path)
    final = nets(final_path)
    changed = sorted(name for name in set(base) | set(final) if base.get(name) != final.get(name))
    touched = set()
    for name in changed:
        old = layers(base.get(name, []))
        new = layers(final.get(name, []))
        touched |= old | new
        print(f"metal layers: {name}: before {' '.join(sorted(old)) or 'none'}, after {' '.join(sorted(new)) or 'none'}")
    untouched = [layer for layer in LAYERS if layer not in touched]
    print(f"metal layers: {len(changed)} nets changed, on {' '.join(sorted(touched))}")
    print(f"metal layers: untouched {' '.join(untouched)}")


if __name__ == "__main__":
    main()
