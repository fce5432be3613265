#!/usr/bin/env python3
"""Functional change of the metal-only revision, mapped onto spare cells"""

import argparse
import itertools
import json
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from patch import MASK, SIZE, Library, Netlist, PatchError, read_places, strength  # noqa: E402

# Inputs a changed endpoint may read
MOST_INPUTS = 6
CONE_DEPTH = 6

# A net or spare whose wires, or whose cluster's tie net, reach above M3
# costs this much more for each layer, in um, because routing it again
# changes those layers' masks
LOW_LAYER = 3
LAYER_COST_UM = 20.0
VIA = re.compile(r"^VIA(\d)(\d)")

# Repeat an input through spare inverters past this wire length, in um. An
# x1 gate at SS gives about 14 ps of slew for each fF it drives and a wire
# carries about 0.17 fF per um, so past 60 um an x1 source spends half of
# the 320 ps slew limit at its own pin, and the wire's resistance and the
# router's detours take the rest.
REPEAT_UM = 60.0

# Hold each span from a repeater to 90 um. The spare INVx2 drives twice the
# load of an x1 gate, but a wire's own slew grows with the square of its
# length, so its span is held shorter than twice an x1 source's.
REPEATER_SPAN_UM = 90.0
REPEATER = re.compile(r"^INVx")
MOST_REPEATERS = 8


def say(text):
    print(f"metal map: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def sequential_names(netlist):
    return {name for name, (master, _) in netlist.cells.items() if not netlist.combinational(master)}


def cone_nets(netlist, net, depth):
    """Nets in the fan-in of a net, each with its depth, nearest first"""
    found = {net: 0}
    frontier = [net]
    for level in range(1, depth + 1):
        following = []
        for bit in frontier:
            driver = netlist.driver.get(bit)
            if not driver:
                continue
            master, pins = netlist.cells[driver[0]]
            if not netlist.combinational(master):
                continue
            for pin, source in pins.items():
                if not netlist.output(master, pin) and source not in found and not source.startswith("const:"):
                    found[source] = level
                    following.append(source)
        frontier = following
    return found


def root(netlist, bit):
    """Net at the start of a net's buffer and inverter chain, with the
    chain's parity"""
    parity = 0
    seen = set()
    while bit not in seen:
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if not driver:
            break
        master, pins = netlist.cells[driver[0]]
        if master == "assign" or re.match(r"^(BUF|HB\d|INV|CKINV)", master):
            parity ^= 1 if re.match(r"^(INV|CKINV)", master) else 0
            bit = pins["A"]
        else:
            break
    return bit, parity


def leaf_name(netlist, bit):
    """Register pin or port that drives a root net, if any"""
    driver = netlist.driver.get(bit)
    if driver and not netlist.combinational(netlist.cells[driver[0]][0]):
        return f"{driver[0]}/{driver[1]}"
    if bit in netlist.inputs:
        return bit
    return None


def consistent(target, signals):
    """Whether the target is a function of the signals on every pattern"""
    for minterm in range(1 << len(signals)):
        mask = MASK
        for index, value in enumerate(signals):
            mask &= value if minterm >> index & 1 else ~value & MASK
        if mask & target and mask & ~target & MASK:
            return False
    return True


def unexplained(target, signals):
    """Patterns that no function of the signals can give the target's value"""
    left = 0
    for minterm in range(1 << len(signals)):
        mask = MASK
        for index, value in enumerate(signals):
            mask &= value if minterm >> index & 1 else ~value & MASK
        left += min((mask & target).bit_count(), (mask & ~target & MASK).bit_count())
    return left


def truth_table(target, signals):
    """Output for each minterm: 0, 1, or None where no pattern reached it"""
    table = []
    for minterm in range(1 << len(signals)):
        mask = MASK
        for index, value in enumerate(signals):
            mask &= value if minterm >> index & 1 else ~value & MASK
        if not mask:
            table.append(None)
        else:
            table.append(1 if mask & target else 0)
    return table


def cone(arguments):
    random.seed(arguments.seed)
    started = time.time()
    library = Library(arguments.libraries)
    patched = Netlist(arguments.patched_synth, library)
    base = Netlist(arguments.base_netlist, library)
    say(f"read {len(patched.cells)} patched and {len(base.cells)} routed cells ({time.time() - started:.0f} s)")

    # Simulate both from the same registers, ports and macro outputs
    leaves = {}
    patched_values = patched.simulate(leaves)
    base_values = base.simulate(leaves)
    expected = patched.endpoints(patched_values)
    found = base.endpoints(base_values)
    new_registers = sorted(sequential_names(patched) - set(base.cells))
    for name in new_registers:
        if not re.match(r"^DFF", patched.cells[name][0]):
            fail(f"new cell {name} ({patched.cells[name][0]}) is not a flip-flop")
    changed = sorted(key for key in expected if key in found and expected[key] != found[key])
    missing = sorted(key for key in expected if key not in found and key.rsplit("/", 1)[0] not in new_registers)
    if missing:
        fail(f"{len(missing)} patched endpoints are not in the routed netlist, first {missing[:4]}")
    for key in changed:
        if "/" not in key:
            fail(f"output {key} changes, which needs a port net of its own")
    say(f"new registers: {', '.join(new_registers) or 'none'}; {len(changed)} routed endpoints change: "
        f"{', '.join(changed)}")

    # Routed nets by value, either polarity, for the lookups
    by_value = {}
    for bit, value in base_values.items():
        if bit.startswith("const:") or (bit not in base.driver and bit not in base.inputs) or bit in base.outputs:
            continue
        by_value.setdefault(value, []).append(bit)
    new_outputs = {}
    for name in new_registers:
        for pin, bit in patched.cells[name][1].items():
            if patched.output(patched.cells[name][0], pin):
                new_outputs[patched_values[bit]] = f"{name}/{pin}"

    base_registers = sequential_names(base)

    # The logic reset is test_mode ? rst_n : the synchronizer's last stage.
    # It is a function of three leaves, so a net with its value is a copy of
    # it, however it was built.
    last_stage = [name for name in base_registers if name.startswith("u_reset_sync.stage[2]")]
    if len(last_stage) != 1:
        fail(f"expected one last stage of the reset synchronizer, found {last_stage}")
    stage_pins = base.cells[last_stage[0]][1]
    stage_value = base_values[stage_pins["QN"]] ^ MASK if "QN" in stage_pins else base_values[stage_pins["Q"]]
    test_mode = base_values["test_mode"]
    reset_value = (test_mode & base_values["rst_n"]) | (~test_mode & MASK & stage_value)

    # Only the copies of the cell that selects it carry it, so a net that
    # takes its value over the random patterns alone does not count
    def selects_reset(bit):
        start, _ = root(base, bit)
        driver = base.driver.get(start)
        if not driver:
            return False
        master, pins = base.cells[driver[0]]
        sources = {root(base, source)[0] for pin, source in pins.items() if not base.output(master, pin)}
        return {"test_mode", "rst_n"} <= sources

    by_value[reset_value] = [bit for bit in by_value.get(reset_value, []) if selects_reset(bit)]
    if not by_value[reset_value]:
        fail("no routed net carries the logic reset from its select cell")
    tops = top_layers(arguments.base_def, None)

    # Express each changed endpoint, and each new register's input, through
    # the fewest signals that the routed netlist or a new register carries
    targets = [(key, base.cells[key.split("/")[0]][1][key.rsplit("/", 1)[1]]) for key in changed]
    targets += [(f"{name}/D", None) for name in new_registers]
    signals = {}
    entries = []
    for key, old_net in targets:
        cell, pin = key.rsplit("/", 1)
        patched_net = patched.cells[cell][1][pin]
        value = patched_values[patched_net]
        candidates = []
        seen = set()

        def offer(candidate_value, origin, reference=None):
            """A signal by its value, with the routed nets that may carry it:
            copies of the routed net it was found on, or of the register or
            port that it comes from. Equal values in simulation alone are not
            trusted, since a net can differ from another only in cases that
            random patterns never reach."""
            if candidate_value in (0, MASK):
                return
            if candidate_value in new_outputs:
                if candidate_value not in seen:
                    seen.add(candidate_value)
                    candidates.append([candidate_value, {"new": new_outputs[candidate_value]}, origin, 0])
                return
            if candidate_value not in by_value:
                return
            nets = by_value[candidate_value]
            if reference is not None and reference[0] == "routed":
                start = root(base, reference[1])
                nets = [bit for bit in nets if root(base, bit) == start]
            elif reference is not None:
                bit, parity = root(patched, reference[1])
                leaf = leaf_name(patched, bit)
                if leaf is None:
                    return
                nets = [other for other in nets
                        if leaf_name(base, root(base, other)[0]) == leaf and root(base, other)[1] == parity]
            if not nets:
                return
            if candidate_value in seen:
                return
            seen.add(candidate_value)
            lowest = min(tops.get(bit, 0) for bit in nets)
            candidates.append([candidate_value, {"nets": sorted(nets)}, origin, lowest])

        if old_net is not None:
            offer(base_values[old_net], "routed input", ("routed", old_net))
        for value_out in new_outputs:
            offer(value_out, "new register")
        near = cone_nets(patched, patched_net, CONE_DEPTH)
        if old_net is not None:
            for bit, depth in cone_nets(base, old_net, CONE_DEPTH).items():
                near.setdefault(("routed", bit), depth)
        for bit, depth in sorted(near.items(), key=lambda item: (item[1], str(item[0]))):
            if isinstance(bit, tuple):
                offer(base_values[bit[1]], f"routed cone, depth {depth}", bit)
            else:
                offer(patched_values[bit], f"patched cone, depth {depth}", ("patched", bit))

        # The logic reset, which every register with a reset reads, then the
        # unit's own registers, their inputs and outputs, come last
        offer(reset_value, "logic reset")
        unit = cell.split(".")[0] + "."
        for name in sorted(base_registers):
            if name.startswith(unit):
                master, pins = base.cells[name]
                for pin_name, bit in sorted(pins.items()):
                    if pin_name in ("D", "QN", "Q"):
                        offer(base_values[bit], f"register {name}/{pin_name}", ("routed", bit))

        # Take the signal that leaves the fewest patterns unexplained, and of
        # those one from the endpoint's own cones before another register's
        # pin, then one whose wires keep to the low layers, until the endpoint
        # is a function of those taken, then drop any not needed. A register
        # pin that only matched the random patterns had stood in for the
        # logic reset, and equivalence found the state where it differs.
        chosen = []
        for _ in range(MOST_INPUTS):
            best = None
            for index, (candidate_value, _, origin, lowest) in enumerate(candidates):
                if index in chosen:
                    continue
                left = unexplained(value, [candidates[taken][0] for taken in chosen] + [candidate_value])
                rank = (left, origin.startswith("register "), layer_cost(lowest), index)
                if best is None or rank < best[0]:
                    best = (rank, index)
            if best is None:
                break
            chosen.append(best[1])
            if best[0][0] == 0:
                break
        if unexplained(value, [candidates[index][0] for index in chosen]):
            fail(f"{key} is not a function of {MOST_INPUTS} or fewer of its {len(candidates)} candidate signals")
        for index in list(reversed(chosen)):
            rest = [taken for taken in chosen if taken != index]
            if rest and consistent(value, [candidates[taken][0] for taken in rest]):
                chosen = rest
        # A signal is the same only where both its value and its nets are,
        # since equal values in simulation alone are not trusted
        names = []
        for index in chosen:
            candidate_value, source, origin, _ = candidates[index]
            signal_key = (candidate_value, json.dumps(source, sort_keys=True))
            if signal_key not in signals:
                signals[signal_key] = {"name": f"in_{len(signals)}", "source": source, "origin": origin}
            names.append(signals[signal_key]["name"])
        table = truth_table(value, [candidates[index][0] for index in chosen])
        entries.append({"endpoint": key, "output": f"out_{len(entries)}", "inputs": names, "table": table})
        say(f"{key} from {len(chosen)} signals: " + ", ".join(
            f"{name} ({candidates[index][2]})" for name, index in zip(names, chosen)))

    # Write the change as a module of its own for the cell mapping
    inputs = sorted(signals.values(), key=lambda signal: int(signal["name"].split("_")[1]))
    with open(arguments.module, "w") as handle:
        handle.write("// Metal-only change, generated by eco/metal/map.py\n")
        ports = [f"input logic {signal['name']}" for signal in inputs]
        ports += [f"output logic {entry['output']}" for entry in entries]
        handle.write("module metal_change (\n  " + ",\n  ".join(ports) + "\n);\n")
        for entry in entries:
            width = len(entry["inputs"])
            handle.write("\n  always_comb begin\n")
            handle.write(f"    case ({{{', '.join(reversed(entry['inputs']))}}})\n")
            for minterm, bit in enumerate(entry["table"]):
                if bit is not None:
                    handle.write(f"      {width}'d{minterm}: {entry['output']} = 1'b{bit};\n")
            handle.write(f"      default: {entry['output']} = 1'bx;\n")
            handle.write("    endcase\n  end\n")
        handle.write("endmodule\n")
    with open(arguments.change, "w") as handle:
        json.dump({"inputs": inputs, "entries": entries, "new_registers": new_registers}, handle, indent=1)
    say(f"{len(inputs)} signals into {len(entries)} outputs, written to {arguments.module} "
        f"({time.time() - started:.0f} s)")


def read_spares(path):
    spares = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master, cluster, x, y, free, tie_top = line.split()
            spares.append({"name": name, "master": master, "cluster": cluster,
                           "x": float(x), "y": float(y), "free": free == "1", "tie_top": int(tie_top)})
    return spares


def top_layers(def_path, names):
    """Highest metal layer of each named net's wires in a DEF"""
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names} if names is not None else None
    tops = {}
    current = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                current = wanted.get(words[1]) if wanted is not None else words[1].replace("\\", "")
                if current:
                    tops[current] = 0
            if current:
                for word in words:
                    match = VIA.match(word)
                    if match:
                        tops[current] = max(tops[current], int(match.group(2)))
                    elif re.fullmatch(r"M\d", word):
                        tops[current] = max(tops[current], int(word[1]))
    return tops


def layer_cost(top):
    return LAYER_COST_UM * max(0, top - LOW_LAYER)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def tcl(word):
    return "{" + word + "}"


def assign(arguments):
    started = time.time()
    library = Library(arguments.libraries)
    base = Netlist(arguments.base_netlist, library)
    mapped = Netlist(arguments.mapped, library)
    mapped.simulate({})
    with open(arguments.change) as handle:
        change = json.load(handle)
    spares = read_spares(arguments.spares)
    places = {name: (x / 1000.0, y / 1000.0) for name, (x, y) in read_places(arguments.base_def).items()}
    say(f"{len(mapped.cells)} mapped cells, {sum(spare['free'] for spare in spares)} free spares "
        f"({time.time() - started:.0f} s)")

    # Cells of the mapping must be spare types, and nothing else may appear
    spare_masters = {spare["master"] for spare in spares}
    for name, (master, _) in mapped.cells.items():
        if master == "assign":
            continue
        if master not in spare_masters:
            fail(f"mapped cell {name} is a {master}, which no spare offers")

    def position(bit):
        driver = base.driver.get(bit)
        if driver and driver[0] in places:
            return places[driver[0]]
        points = [places[cell] for cell, _ in base.loads.get(bit, []) if cell in places]
        if not points:
            raise PatchError(f"net {bit} has no placed pin")
        return centroid(points)

    # Anchor the change at the registers it feeds
    endpoints = {entry["output"]: entry["endpoint"] for entry in change["entries"]}
    routed_ends = [endpoint.split("/")[0] for endpoint in endpoints.values()
                   if endpoint.split("/")[0] in places]
    if not routed_ends:
        fail("no changed endpoint is a placed register")
    anchor = centroid([places[cell] for cell in routed_ends])

    # Take each input from the nearest routed copy of its signal
    used = set()
    connections = []
    new_nets = []
    net_of = {}
    places_of_net = {}
    flops = []
    report = []
    free = {}
    for spare in spares:
        if spare["free"]:
            free.setdefault(spare["master"], []).append(spare)

    def nearest(master, point, reason, skip=()):
        choices = [spare for spare in free.get(master, []) if spare["name"] not in used and spare["name"] not in skip]
        if not choices:
            fail(f"no free {master} left for {reason}")
        return min(choices, key=lambda spare: (manhattan((spare["x"], spare["y"]), point) + layer_cost(spare["tie_top"]),
                                               spare["name"]))

    def take(master, point, reason):
        spare = nearest(master, point, reason)
        used.add(spare["name"])
        return spare

    new_sources = {}
    sources = {}
    far_inputs = set()
    tops = top_layers(arguments.base_def, [bit for signal in change["inputs"] if "nets" in signal["source"]
                                           for bit in signal["source"]["nets"]])
    for signal in change["inputs"]:
        if "nets" in signal["source"]:
            nets = signal["source"]["nets"]
            best = min(nets, key=lambda bit: (manhattan(position(bit), anchor) + layer_cost(tops.get(bit, 0)), bit))
            far = manhattan(position(best), anchor)
            net_of[signal["name"]] = best
            sources[signal["name"]] = position(best)
            wires = f"wires up to M{tops[best]}" if tops.get(best) else "no wires"
            say(f"{signal['name']} from {best}, {wires}, {far:.1f} um from the changed registers, of {len(nets)} copies")

            # A far input reaches the change through repeaters that end
            # beside its gates, so place those gates as if it started at the
            # changed registers
            if far > REPEAT_UM:
                far_inputs.add(signal["name"])
                places_of_net[signal["name"]] = anchor
                say(f"{signal['name']} lies past the {REPEAT_UM:.0f} um that an x1 source drives, "
                    f"so its gates are placed at the changed registers and spare inverters repeat it to them")
            else:
                places_of_net[signal["name"]] = position(best)
        else:
            new_sources[signal["name"]] = signal["source"]["new"]

    # Each new register takes the spare flip-flop nearest the registers
    for register in change["new_registers"]:
        masters = sorted(master for master in spare_masters if master.startswith("SDFH"))
        if not masters:
            fail("the base has no spare flip-flops")
        spare = take(masters[0], anchor, register)
        output = f"metal_{len(new_nets)}"
        new_nets.append(output)
        connections.append((spare["name"], "QN", output))
        flops.append((spare["name"], register))
        for name, source in new_sources.items():
            if source.split("/")[0] == register:
                net_of[name] = output
                places_of_net[name] = (spare["x"], spare["y"])
        report.append((spare["name"], spare["master"], f"the new register {register}",
                       manhattan((spare["x"], spare["y"]), anchor), spare["tie_top"], "the logic it joins"))
    unresolved = [name for name in new_sources if name not in net_of]
    if unresolved:
        fail(f"signals {unresolved} come from no new register")

    # Mapped nets: the module's inputs are routed nets, its outputs drive the
    # changed endpoints, and every other net is new
    for bit in mapped.inputs:
        if bit not in net_of:
            fail(f"mapped input {bit} has no source")
    loads_of = {}
    for output, endpoint in endpoints.items():
        cell, pin = endpoint.rsplit("/", 1)
        loads_of[output] = (cell, pin)

    def net_for(bit):
        if bit in net_of:
            return net_of[bit]
        name = f"metal_{len(new_nets)}"
        new_nets.append(name)
        net_of[bit] = name
        return name

    # Outputs wired straight to an input or a constant need no gate
    for output in mapped.outputs:
        driver = mapped.driver.get(output)
        if driver is None:
            fail(f"mapped output {output} has no driver")
        master, pins = mapped.cells[driver[0]]
        if master == "assign":
            source = pins["A"]
            if source.startswith("const:"):
                fail(f"{output} is a constant, which the change should not need")
            net_of[output] = net_for(source)

    # Place each gate, from the module's inputs on, on the nearest free spare
    # of its type to the signals it reads and the register it feeds
    flop_places = dict((register, (next(spare for spare in spares if spare["name"] == name)["x"],
                                   next(spare for spare in spares if spare["name"] == name)["y"]))
                       for name, register in flops)
    gate_place = {}
    for name in mapped.order:
        master, pins = mapped.cells[name]
        if master == "assign":
            continue
        points = []
        for pin, bit in pins.items():
            if mapped.output(master, pin):
                if bit in loads_of:
                    cell = loads_of[bit][0]
                    points.append(places.get(cell) or flop_places.get(cell) or anchor)
            elif bit in places_of_net:
                points.append(places_of_net[bit])
            elif bit in gate_place:
                points.append(gate_place[bit])
        point = centroid(points) if points else anchor
        spare = take(master, point, name)
        for pin, bit in sorted(pins.items()):
            connections.append((spare["name"], pin, net_for(bit)))
            if mapped.output(master, pin):
                gate_place[bit] = (spare["x"], spare["y"])
                places_of_net[bit] = (spare["x"], spare["y"])
        report.append((spare["name"], master, f"mapped gate {name}", manhattan((spare["x"], spare["y"]), point),
                       spare["tie_top"], "the logic it joins"))

    # Drive each changed endpoint from its output, a new register's D
    # through its spare
    spare_of = {register: name for name, register in flops}
    for output, (cell, pin) in loads_of.items():
        target = spare_of.get(cell, cell)
        connections.append((target, pin, net_for(output)))

    # Repeat each input whose wire from its source to the farthest pin that
    # reads it would pass what an x1 source drives. An even number of the
    # strongest spare inverters keeps its polarity: the first beside the
    # source, the last beside the pins that read it, and any others evenly
    # between, so that no span from a repeater passes its limit.
    inverters = sorted((strength(SIZE.match(master).group(2)), master) for master in spare_masters
                       if REPEATER.match(master) and SIZE.match(master))
    spare_places = {spare["name"]: (spare["x"], spare["y"]) for spare in spares}
    for name, source in sources.items():
        net = net_of[name]
        loads = [index for index, (_, _, bit) in enumerate(connections) if bit == net]
        if not loads:
            continue
        points = [spare_places.get(connections[index][0]) or places[connections[index][0]] for index in loads]
        span = max(manhattan(source, point) for point in points)
        if span <= REPEAT_UM and name not in far_inputs:
            continue
        if not inverters:
            fail(f"{name} needs repeaters over {span:.1f} um, and the base has no spare inverters")
        inverter = inverters[-1][1]
        reach = REPEATER_SPAN_UM
        target = centroid(points)
        count = 2
        while manhattan(source, target) / (count - 1) > reach and count < MOST_REPEATERS:
            count += 2
        while True:
            places_on_way = [(source[0] + (target[0] - source[0]) * step / (count - 1),
                              source[1] + (target[1] - source[1]) * step / (count - 1)) for step in range(count)]
            chain = []
            for point in places_on_way:
                chain.append(nearest(inverter, point, f"repeating {name}", [spare["name"] for spare in chain]))
            stops = [(spare["x"], spare["y"]) for spare in chain]
            spans = [manhattan(source, stops[0])]
            spans += [manhattan(stops[step], stops[step + 1]) for step in range(count - 1)]
            spans.append(max(manhattan(stops[-1], point) for point in points))
            if max(spans[1:]) <= reach or count >= MOST_REPEATERS:
                break
            count += 2

        # Chain the inverters from the source net, and move its new loads
        # onto the last one
        previous = net
        for step, (spare, point) in enumerate(zip(chain, places_on_way)):
            used.add(spare["name"])
            output = f"metal_{len(new_nets)}"
            new_nets.append(output)
            connections.append((spare["name"], "A", previous))
            connections.append((spare["name"], "Y", output))
            if step == 0:
                where = "its source"
            elif step == count - 1:
                where = "the pins it drives"
            else:
                where = "its point on the way"
            report.append((spare["name"], spare["master"], f"repeater {step + 1} of {count} on {name}",
                           manhattan(stops[step], point), spare["tie_top"], where))
            previous = output
        for index in loads:
            cell, pin, _ = connections[index]
            connections[index] = (cell, pin, previous)
        say(f"{name} runs {span:.1f} um from its source {net} to the farthest pin that reads it, past the "
            f"{REPEAT_UM:.0f} um that an x1 source drives within half the slew limit at SS, so {count} spare "
            f"{inverter} repeat it, each span from a repeater within {reach:.0f} um: "
            f"{', '.join(spare['name'] for spare in chain)}")
        say(f"{name} spans {', '.join(f'{far:.1f}' for far in spans)} um from the source through the "
            f"repeaters to the farthest pin")
        if spans[0] > REPEAT_UM or max(spans[1:]) > reach:
            say(f"{name} keeps a span past its driver's reach, since no free {inverter} lies nearer, "
                f"so the timing stage's electrical check must judge it")

    # Check the edit by simulation against the patched netlist
    patched = Netlist(arguments.patched_synth, library)
    leaves = {}
    patched_values = patched.simulate(leaves)
    expected = patched.endpoints(patched_values)
    for spare, register in flops:
        for pin, bit in patched.cells[register][1].items():
            if patched.output(patched.cells[register][0], pin):
                leaves[f"{spare}/{pin}"] = patched_values[bit]
    edited = Netlist.__new__(Netlist)
    edited.__dict__.update(base.__dict__)
    edited.cells = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items()}
    for cell, pin, net in connections:
        if cell not in edited.cells:
            fail(f"cell {cell} is not in the routed netlist")
        edited.cells[cell][1][pin] = net
    edited.index()
    if edited.conflicts:
        fail(f"nets with two drivers after the change: {edited.conflicts[:4]}")
    values = edited.simulate(leaves)
    found = edited.endpoints(values)
    renamed = {f"{register}/D": f"{spare}/D" for spare, register in flops}
    compared = 0
    differ = []
    for key, value in expected.items():
        key_found = renamed.get(key, key)
        if key_found in found:
            compared += 1
            if found[key_found] != value:
                differ.append(key)
    say(f"{compared} registers, macro inputs and outputs compared by simulation, {len(differ)} differ")
    if differ or compared < len(expected) - 1:
        fail(f"the edited netlist does not compute the patched one: {differ[:6]}")

    # Write the change for the layout stages, and the spares' distances
    with open(arguments.out, "w") as handle:
        handle.write("# Metal-only change, generated by eco/metal/map.py\n\n")
        handle.write("set metal_spares {\n" + "".join(f"  {tcl(name)}\n" for name in sorted(used)) + "}\n")
        handle.write("set metal_new_nets {\n" + "".join(f"  {tcl(name)}\n" for name in new_nets) + "}\n")
        handle.write("set metal_connections {\n" + "".join(
            f"  {{{tcl(cell)} {pin} {tcl(net)}}}\n" for cell, pin, net in connections) + "}\n")
        handle.write("set metal_flops {\n" + "".join(
            f"  {{{tcl(spare)} {tcl(register)}}}\n" for spare, register in flops) + "}\n")
    with open(arguments.flops, "w") as handle:
        for spare, register in flops:
            handle.write(f"{spare} {register}\n")
    with open(arguments.report, "w") as handle:
        handle.write("# spare master role distance_um tie_net_top_layer\n")
        for name, master, role, far, tie_top, _ in report:
            handle.write(f"{name} {master} {role.replace(' ', '_')} {far:.1f} M{tie_top}\n")
    for name, master, role, far, tie_top, where in report:
        say(f"{name} ({master}) for {role}, {far:.1f} um from {where}, tie net up to M{tie_top}")
    say(f"{len(used)} spares used, {len(new_nets)} new nets, {len(connections)} pins moved "
        f"({time.time() - started:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("cone", "assign"))
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--libraries", required=True, nargs="+")
    parser.add_argument("--module", help="change as its own module, for the cell mapping")
    parser.add_argument("--change", required=True, help="signals and tables of the change")
    parser.add_argument("--mapped", help="the module mapped onto spare types")
    parser.add_argument("--spares")
    parser.add_argument("--base-def")
    parser.add_argument("--out", help="change for the layout stages")
    parser.add_argument("--report", help="spares used and their distances")
    parser.add_argument("--flops", help="spare flip-flops used, each with the register it becomes")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        if arguments.step == "cone":
            cone(arguments)
        else:
            assign(arguments)
    except PatchError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
