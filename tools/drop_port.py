#!/usr/bin/env python3
# Port removal from a flat netlist

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    # Take the port out of the module header
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of {source}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # Declare it as a wire, so that its drivers stay connected
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;\n", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if wire.search(text):
        text, count = declaration.subn("", text)
    else:
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};\n", text)
    if count != 1:
        sys.exit(f"drop_port: found {count} output declarations of {port} in {source}")

    open(target, "w").write(text)
    print(f"drop_port: {port} removed, {len(names)} ports left")


if __name__ == "__main__":
    main()
