#!/usr/bin/env python3
"""Splice of the rerouted nets into the patched DEF"""

import argparse
import sys


def say(text):
    print(f"metal splice: {text}", flush=True)


def sections(lines):
    """First and last line index of each DEF section"""
    found = {}
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and words[-1] == ";":
            start = (words[0], index)
        elif start and words[0] == "END" and len(words) > 1 and words[1] == start[0]:
            found[start[0]] = (start[1], index)
            start = None
    return found


def entries(lines, first, last):
    """Each entry of a section by name, as its list of lines"""
    result = {}
    order = []
    current = None
    for line in lines[first + 1:last]:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            result[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"metal splice: FAIL, unparsed line {line.strip()[:60]}")
        result[current].append(line)
    return result, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF after the edit, the changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    with open(arguments.patched) as handle:
        patched = handle.readlines()
    with open(arguments.routed) as handle:
        routed = handle.readlines()
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    for name in ("NETS", "VIAS"):
        if name not in patched_sections or name not in routed_sections:
            sys.exit(f"metal splice: FAIL, no {name} section")

    # Take each changed net's entry from the routing session
    patched_nets, order = entries(patched, *patched_sections["NETS"])
    routed_nets, _ = entries(routed, *routed_sections["NETS"])
    missing = [name for name in changed if name not in routed_nets or name not in patched_nets]
    if missing:
        sys.exit(f"metal splice: FAIL, {len(missing)} changed nets missing, first {missing[:4]}")
    for name in changed:
        before = "".join(patched_nets[name])
        if "+ ROUTED" in before:
            sys.exit(f"metal splice: FAIL, {name} still has wires in the patched DEF")
        if "+ ROUTED" not in "".join(routed_nets[name]):
            sys.exit(f"metal splice: FAIL, {name} has no wires after routing")
        patched_nets[name] = routed_nets[name]

    # Add the vias that the router made for them
    patched_vias, via_order = entries(patched, *patched_sections["VIAS"])
    routed_vias, routed_via_order = entries(routed, *routed_sections["VIAS"])
    used = set()
    for name in changed:
        for line in routed_nets[name]:
            for word in line.split():
                if word in routed_vias:
                    used.add(word)
    added = []
    for name in routed_via_order:
        if name in used and name not in patched_vias:
            patched_vias[name] = routed_vias[name]
            via_order.append(name)
            added.append(name)
        elif name in used and patched_vias[name] != routed_vias[name]:
            sys.exit(f"metal splice: FAIL, via {name} differs between the two DEF files")

    # Write the patched DEF with the new wires
    nets_first, nets_last = patched_sections["NETS"]
    vias_first, vias_last = patched_sections["VIAS"]
    if not vias_last < nets_first:
        sys.exit("metal splice: FAIL, VIAS does not come before NETS")
    with open(arguments.out, "w") as handle:
        handle.writelines(patched[:vias_first])
        handle.write(f"VIAS {len(via_order)} ;\n")
        for name in via_order:
            handle.writelines(patched_vias[name])
        handle.writelines(patched[vias_last:nets_first + 1])
        for name in order:
            handle.writelines(patched_nets[name])
        handle.writelines(patched[nets_last:])
    say(f"{len(changed)} nets spliced, {len(added)} vias added, written to {arguments.out}")


if __name__ == "__main__":
    main()
