#!/usr/bin/env python3
"""Hold padding by endpoint class"""

import argparse
import re
import sys
import time
from collections import Counter

from scan_chains import BUFFER, INVERTER, SCAN_FLOP, Netlist, NetlistError, plain

PADDING = re.compile(r"^\\?(hold\d+|post_hold_\d+)$")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")

CLASSES = ("shift link", "port input", "macro output", "register to register", "logic to register",
           "macro input", "logic input", "output port")
RELATIONS = ("same leaf", "same gate", "different gates")


class CountError(Exception):
    pass


def clock_tree(netlist, clock):
    """Leaf driver and clock gate above every flop, walking up from its clock pin"""
    leaf = {}
    gate = {}
    for instance, master in netlist.masters.items():
        if not SCAN_FLOP.match(master):
            continue
        net = netlist.pins[instance].get("CLK")
        if net is None:
            raise CountError(f"{plain(instance)} has no clock")
        driver = netlist.drivers.get(net)
        leaf[instance] = driver[0] if driver else net
        owner = "ungated"
        for _ in range(64):
            if net == clock:
                break
            driver = netlist.drivers.get(net)
            if driver is None:
                raise CountError(f"the clock of {plain(instance)} starts at {net}, not at {clock}")
            above, pin = driver
            if CLOCK_GATE.match(netlist.masters[above]) and owner == "ungated":
                owner = above
            net = netlist.pins[above].get("CLK" if pin == "GCLK" else "A")
            if net is None:
                raise CountError(f"the clock of {plain(instance)} stops at {plain(above)}")
        else:
            raise CountError(f"the clock of {plain(instance)} is deeper than 64 cells")
        gate[instance] = owner
    return leaf, gate


def relation(leaf, gate, launch, capture):
    if leaf[launch] == leaf[capture]:
        return "same leaf"
    if gate[launch] == gate[capture]:
        return "same gate"
    return "different gates"


def classify(netlist, source, sink):
    """Class of a padded sink from the source that its padding starts at"""
    instance, pin = sink
    if source is None:
        raise CountError(f"no source found for {plain(instance)}/{pin}")
    sink_master = netlist.masters[instance]
    if MACRO.match(sink_master):
        return "macro input", None
    if not SCAN_FLOP.match(sink_master):
        return "logic input", None
    if "/" not in source:
        if netlist.ports.get(source.split("[")[0]) != "input":
            raise CountError(f"{plain(instance)}/{pin} is padded from undriven net {source}")
        return "port input", None
    launch, output = source.rsplit("/", 1)
    master = netlist.masters[launch]
    if MACRO.match(master):
        return "macro output", None
    if SCAN_FLOP.match(master) and output in ("QN", "Q"):
        if pin == "SI":
            return "shift link", launch
        return "register to register", launch
    return "logic to register", None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist after hold repair")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--table", help="file to write the counts to")
    arguments = parser.parse_args()

    started = time.time()
    print(f"hold padding: reading {arguments.netlist}", flush=True)
    try:
        netlist = Netlist(arguments.netlist)
    except (NetlistError, ValueError, IndexError, OSError) as error:
        print(f"hold padding: FAIL, netlist not read: {error}")
        return 1
    clock = netlist.find(arguments.clock)
    flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    padding = {name for name in netlist.masters if PADDING.match(name)}
    print(f"hold padding: {len(netlist.masters)} instances, {len(flops)} scan flops, "
          f"{len(padding)} padding cells ({time.time() - started:.1f} s)", flush=True)
    if not flops:
        print("hold padding: FAIL, the netlist has no scan flops")
        return 1
    if arguments.clock not in netlist.ports:
        print(f"hold padding: FAIL, the netlist has no port {arguments.clock}")
        return 1

    try:
        # Check that every padding cell is a buffer
        for name in padding:
            master = netlist.masters[name]
            if not BUFFER.match(master):
                raise CountError(f"padding cell {plain(name)} is a {master}, not a buffer")

        leaf, gate = clock_tree(netlist, clock)
        print(f"hold padding: {len(set(leaf.values()))} leaf drivers, "
              f"{len(set(gate.values()) - {'ungated'})} clock gates", flush=True)

        # Name the output port bits by their nets
        outputs = {}
        for port, direction in netlist.ports.items():
            if direction != "output":
                continue
            if port in netlist.widths:
                high, low = netlist.widths[port]
                for bit in range(min(high, low), max(high, low) + 1):
                    outputs[netlist.find(f"{port}[{bit}]")] = f"{port}[{bit}]"
            else:
                outputs[netlist.find(port)] = port

        # Follow each run of padding from its head to the pins it feeds
        sinks = []
        cells_by_class = Counter()
        for head in padding:
            input_net = netlist.pins[head].get("A")
            above = netlist.drivers.get(input_net)
            if above and above[0] in padding:
                continue
            source, _ = netlist.backward(input_net)
            pending = [head]
            reached = []
            cells = 0
            while pending:
                cell = pending.pop()
                cells += 1
                output_net = netlist.pins[cell].get("Y")
                if output_net in outputs:
                    reached.append((outputs[output_net], "port"))
                for load in netlist.loads.get(output_net, []):
                    if load[0] in padding:
                        pending.append(load[0])
                    else:
                        reached.append(load)
            if not reached:
                raise CountError(f"padding run from {plain(head)} drives nothing")
            kinds = set()
            for instance, pin in reached:
                if pin == "port":
                    kind, launch = "output port", None
                else:
                    kind, launch = classify(netlist, source, (instance, pin))
                sinks.append((kind, launch, instance, pin))
                kinds.add(kind)
            cells_by_class[kinds.pop() if len(kinds) == 1 else "mixed"] += cells
    except CountError as error:
        print(f"hold padding: FAIL, {error}")
        return 1

    # Every shift link, padded or not, by its clock relation
    links = Counter()
    padded_links = Counter()
    padded_pins = {(instance, pin) for _, _, instance, pin in sinks}
    for flop in flops:
        source, _ = netlist.backward(netlist.pins[flop].get("SI", ""))
        if source is None or "/" not in source:
            continue
        launch = source.rsplit("/", 1)[0]
        if launch not in leaf:
            continue
        kind = relation(leaf, gate, launch, flop)
        links[kind] += 1
        if (flop, "SI") in padded_pins:
            padded_links[kind] += 1

    lines = []
    lines.append(f"# hold padding of {arguments.netlist}")
    lines.append(f"padding cells {len(padding)}, padded pins {len(sinks)}")
    lines.append("")
    lines.append(f"{'class':24s} {'pins':>7s} {'cells':>7s} {'same leaf':>10s} {'same gate':>10s} {'diff gates':>10s}")
    by_class = Counter(kind for kind, *_ in sinks)
    for kind in CLASSES + ("mixed",):
        relations = Counter(relation(leaf, gate, launch, instance)
                            for other, launch, instance, _ in sinks if other == kind and launch)
        cells = cells_by_class.get(kind, 0)
        if kind == "mixed" and not cells:
            continue
        lines.append(f"{kind:24s} {by_class.get(kind, 0):7d} {cells:7d} "
                     + " ".join(f"{relations.get(name, 0) if kind in ('shift link', 'register to register') else '':>10}"
                                for name in RELATIONS))
    lines.append("")
    lines.append(f"{'shift links':24s} {'all':>7s} {'padded':>7s}")
    for name in RELATIONS:
        lines.append(f"{name:24s} {links[name]:7d} {padded_links[name]:7d}")
    lines.append(f"{'all':24s} {sum(links.values()):7d} {sum(padded_links.values()):7d}")
    for line in lines:
        print(line)
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("\n".join(lines) + "\n")
    if sum(links.values()) == 0:
        print("hold padding: FAIL, no shift link found")
        return 1
    print(f"hold padding: PASS, {len(sinks)} padded pins counted ({time.time() - started:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
