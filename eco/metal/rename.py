#!/usr/bin/env python3
"""Patched synthesis with each new register named as its spare flip-flop"""

import re
import sys


def main():
    synth, flops, out = sys.argv[1:4]
    with open(synth) as handle:
        text = handle.read()
    with open(flops) as handle:
        pairs = [line.split() for line in handle if line.strip()]
    for spare, register in pairs:
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape("\\" + register) + r"(\s+\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + spare + match.group(2), text)
        if count != 1:
            sys.exit(f"metal rename: FAIL, {count} instances of {register} in {synth}")
        print(f"metal rename: {register} is named {spare}, the spare flip-flop that holds it")
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
