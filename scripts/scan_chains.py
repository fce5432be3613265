#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys
import time

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
SPARE = re.compile(r"^\\?spare_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word == "endmodule" and not statement:
            continue
        else:
            statement.append(word)
    if statement:
        raise NetlistError(f"unterminated statement: {' '.join(statement[:8])}")


def parse_reference(words, position, widths):
    """One net reference or a concatenation, as a list of bit keys"""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            more, position = parse_reference(words, position, widths)
            bits.extend(more)
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in word:
        return [f"const:{word}"], position + 1
    name = word
    position += 1
    if position < len(words) and words[position] == "[":
        high = int(words[position + 1])
        if words[position + 2] == ":":
            low = int(words[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        with open(path) as handle:
            words = tokens(handle.read())
        for statement in statements(words):
            self.read(statement)
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.scan_outputs = {}
        if "scan_out" in self.widths:
            high, low = self.widths["scan_out"]
            for bit in range(min(high, low), max(high, low) + 1):
                self.scan_outputs[self.find(f"scan_out[{bit}]")] = f"scan_out[{bit}]"

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self, statement):
        head = statement[0]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if statement[1] == "[":
                width = (int(statement[2]), int(statement[4]))
                position = 6
            for word in statement[position:]:
                if word == ",":
                    continue
                name = word
                if width:
                    self.widths[name] = width
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            equal = statement.index("=")
            left, _ = parse_reference(statement, 1, self.widths)
            right, _ = parse_reference(statement, equal + 1, self.widths)
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(statement)}")
            for target, source in zip(left, right):
                if self.find(target) != self.find(source):
                    self.alias[self.find(target)] = self.find(source)
            return
        if len(statement) < 3 or statement[2] != "(":
            raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
        master, instance = head, statement[1]
        self.masters[instance] = master
        pins = {}
        position = 3
        while statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise NetlistError(f"unparsed connection in {instance}: {statement[position]}")
            pin = statement[position + 1]
            position += 3
            if statement[position] == ")":
                position += 1
                continue
            bits, position = parse_reference(statement, position, self.widths)
            if statement[position] != ")":
                raise NetlistError(f"unparsed connection {instance}/{pin}")
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.pins[instance] = pins

    def forward(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters"""
        found = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            net, inversions, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", self.scan_outputs[net], inversions, path))
            for instance, pin in self.loads.get(net, []):
                master = self.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions, path))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pins[instance].get("Y")
                    if output is not None:
                        step = 1 if INVERTER.match(master) else 0
                        pending.append((output, inversions + step, path + [instance]))
        return found

    def backward(self, net):
        """Source of a net through buffers and inverters, with the inversion count"""
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return net, inversions
            instance, pin = driver
            master = self.masters[instance]
            if pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.pins[instance].get("A")
                if net is None:
                    return None, inversions
            else:
                return f"{instance}/{pin}", inversions
        return None, inversions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def trace(netlist, chain, flops):
    """Follow one chain, appending its flops in shift order"""
    start = netlist.find(f"scan_in[{chain}]")
    goal = f"scan_out[{chain}]"
    inversions = 0
    buffers = 0
    net = start
    previous = f"scan_in[{chain}]"
    member = set()
    while True:
        found = netlist.forward(net)
        if not found:
            raise NetlistError(f"chain {chain} is cut after {previous} (flop {len(flops)}): "
                               "its output reaches no scan input and no scan output")
        if len(found) > 1:
            names = ", ".join(plain(item[1]) for item in found[:4])
            raise NetlistError(f"chain {chain} forks after {previous} (flop {len(flops)}): {names}")
        kind, name, steps, path = found[0]
        inversions += steps
        buffers += len(path)
        if kind == "port":
            if name != goal:
                raise NetlistError(f"chain {chain} from scan_in[{chain}] ends on {name} "
                                   f"after {len(flops)} flops")
            return inversions, buffers
        if name in member:
            raise NetlistError(f"chain {chain} loops back to {plain(name)} after {len(flops)} flops")
        member.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.pins[name].get("QN")
        previous = plain(name)
        if net is None:
            raise NetlistError(f"chain {chain} is cut at {previous}: QN is unconnected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("table", help="chain table to write")
    arguments = parser.parse_args()

    started = time.time()
    print(f"scan trace: reading {arguments.netlist}", flush=True)
    try:
        netlist = Netlist(arguments.netlist)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"scan trace: FAIL, netlist not read: {error}")
        return 1
    scan_flops = sorted(name for name, master in netlist.masters.items() if SCAN_FLOP.match(master))
    print(f"scan trace: {len(netlist.masters)} instances, {len(scan_flops)} scan flops "
          f"({time.time() - started:.1f} s)", flush=True)

    # Count the chains from the scan ports
    widths = [netlist.widths.get(name) for name in ("scan_in", "scan_out")]
    if None in widths or widths[0] != widths[1] or netlist.ports.get("scan_in") != "input" \
            or netlist.ports.get("scan_out") != "output":
        print("scan trace: FAIL, the netlist has no matching scan_in and scan_out buses")
        return 1
    chains = abs(widths[0][0] - widths[0][1]) + 1

    # Follow each chain from its scan input to its scan output
    failures = []
    rows = []
    owner = {}
    for chain in range(chains):
        flops = []
        try:
            inversions, buffers = trace(netlist, chain, flops)
        except NetlistError as error:
            failures.append(str(error))
            print(f"  chain {chain:2d}: FAIL, {error}", flush=True)
            continue
        finally:
            for flop in flops:
                if flop in owner:
                    failures.append(f"{plain(flop)} is on chains {owner[flop]} and {chain}")
                owner[flop] = chain
        rows.append((chain, len(flops), inversions, inversions % 2, buffers, plain(flops[0]), plain(flops[-1])))
        print(f"  chain {chain:2d}: {len(flops):5d} flops, {buffers:3d} buffers and inverters, "
              f"{inversions} inversions, parity {inversions % 2}", flush=True)

    # Every scan flop on a chain, and every scan enable from scan_en. Spare
    # flops stay off the chains until a change uses them.
    spares = [flop for flop in scan_flops if SPARE.match(flop) and flop not in owner]
    scan_flops = [flop for flop in scan_flops if flop not in spares]
    print(f"scan trace: {len(spares)} unused spare flops left out", flush=True)
    unchained = [flop for flop in scan_flops if flop not in owner]
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, first {plain(unchained[0])}")
    scan_enable = netlist.find("scan_en")
    wrong_enable = []
    for flop in scan_flops:
        source, inversions = netlist.backward(netlist.pins[flop].get("SE", "unconnected"))
        if source != scan_enable or inversions % 2:
            wrong_enable.append((flop, source))
    if wrong_enable:
        flop, source = wrong_enable[0]
        failures.append(f"{len(wrong_enable)} scan flops take SE from elsewhere than scan_en, "
                        f"first {plain(flop)} from {source}")

    with open(arguments.table, "w") as table:
        table.write(f"# chains of {arguments.netlist}\n")
        table.write("# chain length inversions parity buffers first last\n")
        for row in rows:
            table.write(" ".join(str(item) for item in row) + "\n")

    if failures:
        for failure in failures:
            print(f"scan trace: FAIL, {failure}")
        return 1
    lengths = [row[1] for row in rows]
    print(f"scan trace: PASS, {chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, table {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
