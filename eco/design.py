#!/usr/bin/env python3
"""ECO design description"""

import json
import os
import sys


def main():
    source, copy = sys.argv[1:3]
    with open(source) as handle:
        design = json.load(handle)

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
