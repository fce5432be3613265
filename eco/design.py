#!/usr/bin/env python3
"""ECO and grade design description"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="point a design description at a patched copy")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--period", type=float, help="the grade's clock period in ns")
    parser.add_argument("--sdc", help="the grade's functional constraints")
    args = parser.parse_args()
    source, copy = args.source, args.copy
    with open(source) as handle:
        design = json.load(handle)

    # A grade's clock and constraints
    if args.period is not None:
        if len(design["clocks"]) != 1:
            sys.exit("eco design: --period needs exactly one clock")
        design["clocks"][0]["period_ns"] = args.period
        design["clocks"][0]["target_ns"] = args.period
    if args.sdc is not None:
        design["flow"]["sdc"] = [args.sdc]

    # Point the sources, the bench and the model at the patched copy
    def moved(path):
        if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb"):
            return os.path.join(copy, path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    json.dump(design, sys.stdout, indent=2)
    print()
    missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
    if missing:
        sys.exit(f"eco design: missing {', '.join(missing)}")


if __name__ == "__main__":
    main()
