#!/usr/bin/env python3
"""Metal revision's frozen exceptions and untouched layers"""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layers", help="layer report of the changed nets (layers.txt)")
    parser.add_argument("new_flops", help="spare flip-flops that the change put on the clock tree (new_flops.txt)")
    parser.add_argument("--committed", required=True, help="configuration whose [frozen] table must agree")
    arguments = parser.parse_args()

    # The layers that no changed net used, and the spare flops that took a clock leaf
    with open(arguments.layers) as handle:
        found = re.findall(r"^metal layers: untouched ?(.*)$", handle.read(), re.M)
    if len(found) != 1:
        print(f"metal frozen list: FAIL, no line of untouched layers in {arguments.layers}")
        return 1
    untouched = found[0].split()
    with open(arguments.new_flops) as handle:
        flops = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    print(f"layers = {untouched}")
    print(f"except = {flops}")

    # Compare with the configuration
    with open(arguments.committed, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen", {})
    failures = []
    if sorted(frozen.get("layers", [])) != sorted(untouched):
        failures.append(f"layers {frozen.get('layers')} against {untouched}")
    if sorted(frozen.get("except", [])) != sorted(flops):
        failures.append(f"except {frozen.get('except')} against {flops}")
    for flop in flops:
        if flop not in frozen.get("reason", ""):
            failures.append(f"the reason does not name {flop}")
    if failures:
        print(f"metal frozen list: FAIL, {arguments.committed}: {'; '.join(failures)}")
        return 1
    print(f"metal frozen list: PASS, {arguments.committed} names the same {len(untouched)} layers and {len(flops)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
