#!/usr/bin/env python3
# Port removal from a netlist

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    # Find the one module whose header holds the port
    holders = []
    for header in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S):
        names = [name.strip() for name in header.group(2).split(",")]
        if port in names:
            holders.append((header, names))
    if not holders:
        sys.exit(f"drop_port: {port} is not a port of any module in {source}")
    if len(holders) > 1:
        sys.exit(f"drop_port: {port} is a port of {len(holders)} modules in {source}")
    header, names = holders[0]
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"drop_port: module {header.group(1)} has no end in {source}")
    head, body, tail = text[:header.start()], text[header.start():end], text[end:]

    # Take the port out of the module header
    names.remove(port)
    start = header.start(2) - header.start()
    stop = header.end(2) - header.start()
    body = body[:start] + ", ".join(names) + body[stop:]

    # Declare it as a wire, so that its drivers stay connected
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;\n", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if wire.search(body):
        body, count = declaration.subn("", body)
    else:
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};\n", body)
    if count != 1:
        sys.exit(f"drop_port: found {count} output declarations of {port} in {source}")
    text = head + body + tail

    open(target, "w").write(text)
    print(f"drop_port: {port} removed, {len(names)} ports left")


if __name__ == "__main__":
    main()
