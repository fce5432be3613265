#!/usr/bin/env python3
"""Broken copies of a scan netlist"""

import argparse
import re
import sys

from scan_chains import BUFFER, INVERTER, Netlist, NetlistError, plain, trace


def connection(text, instance, pin):
    """Span of the net that an instance's pin connects in the netlist text"""
    header = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if header is None:
        raise NetlistError(f"instance {instance} not found in the text")
    end = text.index(";", header.end())
    match = re.compile(r"\." + pin + r"\(\s*([^()]*?)\s*\)").search(text, header.end(), end)
    if match is None:
        raise NetlistError(f"{instance} has no {pin} connection")
    return match.span(1)


def clocked_flops(netlist, net):
    """Scan flops whose clock comes from a net through buffers and inverters"""
    flops = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if pin == "CLK" and "SI" in netlist.pins[instance]:
                flops.append(instance)
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                pending.append(netlist.pins[instance]["Y"])
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["swap", "gate"],
                        help="swap: exchange the scan inputs of two flops on neighboring chains; "
                             "gate: hold the test enable of the clock gate that clocks most flops low")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("expected", help="file to receive the chains that must fail")
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Trace the chains as they stand
    high, low = netlist.widths["scan_in"]
    chains = []
    for chain in range(abs(high - low) + 1):
        flops = []
        trace(netlist, chain, flops)
        chains.append(flops)
    owner = {flop: chain for chain, flops in enumerate(chains) for flop in flops}

    # Exchange the scan inputs of the middle flops of two chains
    if arguments.fault == "swap":
        first = chains[arguments.chain][len(chains[arguments.chain]) // 2]
        second_chain = (arguments.chain + 1) % len(chains)
        second = chains[second_chain][len(chains[second_chain]) // 2]
        spans = sorted([connection(text, first, "SI"), connection(text, second, "SI")])
        (start_a, end_a), (start_b, end_b) = spans
        text = text[:start_a] + text[start_b:end_b] + text[end_a:start_b] + text[start_a:end_a] + text[end_b:]
        failing = sorted({arguments.chain, second_chain})
        print(f"break chain: exchanged the scan inputs of {plain(first)} (chain {arguments.chain}) "
              f"and {plain(second)} (chain {second_chain})")

    # Hold one clock gate's test enable low, so that its flops miss shift clocks
    else:
        gates = [name for name, pins in netlist.pins.items() if "GCLK" in pins]
        clocked = {gate: clocked_flops(netlist, netlist.pins[gate]["GCLK"]) for gate in gates}
        gate = max(gates, key=lambda name: (len(clocked[name]), name))
        start, end = connection(text, gate, "SE")
        text = text[:start] + "1'b0" + text[end:]
        failing = sorted({owner[flop] for flop in clocked[gate]})
        print(f"break chain: held the test enable of {plain(gate)} low; it clocks "
              f"{len(clocked[gate])} flops on chains {' '.join(str(chain) for chain in failing)}")

    with open(arguments.copy, "w") as handle:
        handle.write(text)
    with open(arguments.expected, "w") as handle:
        handle.write(" ".join(str(chain) for chain in failing) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
