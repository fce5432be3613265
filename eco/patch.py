#!/usr/bin/env python3
"""Functional patch of the bank arbiters"""

import argparse
import glob
import gzip
import heapq
import itertools
import os
import random
import re
import sys
import time

WIDTH = 4096
BLOCK = WIDTH // 4
MASK = (1 << WIDTH) - 1
BIT_INDEX = re.compile(r"\[(\d+)\][^\[]*$")
ARBITER_MODULE = re.compile(r"^pdr_bank_arbiter")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = ("cell", "pin", "bus", "direction", "function", "ff", "latch", "statetable",
            "clock_gating_integrated_cell")
CONSTANT = re.compile(r"^\d*'[bB]([01])$")
SIZE = re.compile(r"^(.+?)x(p?\d+(?:p\d+)?)f?_(ASAP7_75t_\w+)$")


class PatchError(Exception):
    pass


def say(text):
    print(f"eco patch: {text}", flush=True)


# Liberty: pin directions and the functions of combinational outputs
class Library:
    def __init__(self, paths):
        self.outputs = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        cell = None
        pin = None
        for line in handle:
            line = line.strip()
            if not line.startswith(KEYWORDS):
                continue
            if line.startswith(("ff", "latch", "statetable", "clock_gating_integrated_cell")) and cell:
                self.sequential.add(cell)
                continue
            match = re.match(r'^cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                self.outputs.setdefault(cell, set())
                pin = None
                continue
            match = re.match(r'^(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"^direction\s*:\s*(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                self.outputs[cell].add(pin)
                continue
            match = re.match(r'^function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                self.functions[(cell, pin)] = compile_function(match.group(1))

    def is_output(self, master, pin):
        names = self.outputs.get(master)
        if names is None:
            raise PatchError(f"no Liberty view of {master}")
        return pin in names or pin.split("[")[0] in names


def compile_function(text):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v[{match.group(1)!r}]", text)
    expression = re.sub(r"(?<![\w'\]])1(?![\w'])", "M", expression)
    expression = re.sub(r"(?<![\w'\]])0(?![\w'])", "0", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda v, M: ({expression}) & M")


# Structural Verilog, flattened into cells and bit nets
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.inputs = []
        self.outputs = []
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        self.modules = {}
        for module in re.split(r"\bendmodule\b", text):
            words = [plain(word) for word in TOKEN.findall(module)]
            if "module" in words:
                words = words[words.index("module"):]
                self.modules[words[1]] = words
        used = set()
        for name, words in self.modules.items():
            for statement in split_statements(words):
                if statement and statement[0] in self.modules:
                    used.add(statement[0])
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise PatchError(f"{path}: expected one top module, found {tops}")
        self.top = tops[0]
        self.hierarchy = {}
        self.ports = {}
        self.flatten(self.top, "", None)
        self.index()

    def flatten(self, module, prefix, binding):
        statements = split_statements(self.modules[module])
        widths = {}
        ports = []
        for statement in statements[1:]:
            if statement[0] in ("input", "output", "inout", "wire"):
                names, width = declaration(statement)
                for name in names:
                    widths[name] = width
                    if statement[0] in ("input", "output") and binding is None:
                        (self.inputs if statement[0] == "input" else self.outputs).extend(expand(name, width))
        local = {}

        def net(bit):
            if bit.startswith("const:"):
                return bit
            if binding is not None and bit in binding:
                return binding[bit]
            if binding is None:
                return bit
            return local.setdefault(bit, prefix + bit)

        for statement in statements[1:]:
            head = statement[0]
            if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                continue
            if head == "assign":
                equal = statement.index("=")
                left = references(statement[1:equal], widths)
                right = references(statement[equal + 1:], widths)
                for index, (target, source) in enumerate(zip(left, right)):
                    self.cells[f"{prefix}assign_{target}"] = ("assign", {"A": net(source), "Y": net(target)})
                continue
            master, name = head, statement[1]
            pins = {}
            position = statement.index("(", 2) + 1
            while position < len(statement) - 1:
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise PatchError(f"{self.path}: unparsed connection in {name}")
                pin = statement[position + 1]
                close = matching(statement, position + 2)
                bits = references(statement[position + 3:close], widths)
                pins[pin] = bits
                position = close + 1
            if master in self.modules:
                child = prefix + name + "/"
                self.hierarchy[prefix + name] = master
                inner = {}
                child_widths = {}
                directions = {}
                for child_statement in split_statements(self.modules[master])[1:]:
                    if child_statement[0] in ("input", "output", "inout"):
                        names, width = declaration(child_statement)
                        for port in names:
                            child_widths[port] = width
                            for bit in expand(port, width):
                                directions[bit] = child_statement[0]
                for port, bits in pins.items():
                    for bit, outer in zip(expand(port, child_widths[port]), bits):
                        inner[bit] = net(outer)
                self.ports[prefix + name] = {bit: (directions[bit], outer) for bit, outer in inner.items()}
                self.flatten(master, child, inner)
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = net(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = net(bit)
            self.cells[prefix + name] = (master, connections)

    def index(self):
        self.driver = {}
        self.loads = {}
        self.conflicts = []
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                if self.output(master, pin):
                    if bit in self.driver:
                        self.conflicts.append(bit)
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))

    def output(self, master, pin):
        if master == "assign":
            return pin == "Y"
        return self.library.is_output(master, pin)

    def combinational(self, master):
        if master == "assign":
            return True
        if master in self.library.sequential:
            return False
        outputs = self.library.outputs.get(master, ())
        return bool(outputs) and all((master, pin) in self.library.functions for pin in outputs)

    def simulate(self, leaves, overrides=None):
        """Value of every net from random leaves; overrides fix chosen nets"""
        overrides = overrides or {}
        values = {}
        for bit in self.inputs:
            values[bit] = leaf(leaves, bit)
        pending = {}
        ready = []
        for name, (master, pins) in self.cells.items():
            if not self.combinational(master):
                for pin, bit in pins.items():
                    if self.output(master, pin):
                        values[bit] = leaf(leaves, f"{name}/{pin}")
                continue
            inputs = [bit for pin, bit in pins.items() if not self.output(master, pin)]
            pending[name] = len(inputs)
            if not inputs:
                ready.append(name)
        for bit, value in overrides.items():
            values[bit] = value
        waiting = {}
        for name, count in pending.items():
            master, pins = self.cells[name]
            for pin, bit in pins.items():
                if not self.output(master, pin):
                    waiting.setdefault(bit, []).append(name)

        def known(bit):
            for name in waiting.get(bit, ()):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)

        for bit in list(values):
            known(bit)
        for bit in list(waiting):
            if bit.startswith("const:"):
                values[bit] = MASK if bit.endswith("1") else 0
                known(bit)
            elif bit not in values and bit not in self.driver:
                values[bit] = 0
                known(bit)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            master, pins = self.cells[name]
            inputs = {pin: values[bit] for pin, bit in pins.items() if not self.output(master, pin)}
            for pin, bit in pins.items():
                if not self.output(master, pin) or bit in overrides:
                    continue
                if master == "assign":
                    values[bit] = inputs["A"]
                else:
                    values[bit] = self.library.functions[(master, pin)](inputs, MASK)
                known(bit)
        unknown = [name for name, count in pending.items() if count > 0]
        if unknown:
            raise PatchError(f"{self.path}: {len(unknown)} cells never evaluated (loop?), first {unknown[:3]}")
        return values

    def endpoints(self, values):
        """Next-state and output values keyed by register, macro pin or port"""
        result = {}
        for name, (master, pins) in self.cells.items():
            if self.combinational(master):
                continue
            for pin, bit in pins.items():
                if not self.output(master, pin) and pin not in ("SE", "SI", "CLK", "clk"):
                    result[f"{name}/{pin}"] = values.get(bit, 0)
        for bit in self.outputs:
            if not bit.startswith("scan_out"):
                result[bit] = values.get(bit, 0)
        return result


def biased(probability):
    value = 0
    for _ in range(BLOCK):
        value = (value << 1) | (random.random() < probability)
    return value


SHARED = {}


def leaf(leaves, key):
    """Random value of a register, port or macro output. The patterns come in
    four blocks: even, mostly low, mostly high, and one in which bits of the
    same index agree across vectors, so that rare conditions such as equal
    rows or a near distance are excited."""
    if key not in leaves:
        match = BIT_INDEX.search(key)
        index = int(match.group(1)) if match else -1
        if index not in SHARED:
            SHARED[index] = random.getrandbits(BLOCK)
        correlated = SHARED[index] ^ biased(0.05)
        blocks = (random.getrandbits(BLOCK), biased(0.1), biased(0.9), correlated)
        value = 0
        for block in blocks:
            value = (value << BLOCK) | block
        leaves[key] = value
    return leaves[key]


def strength(text):
    """Drive strength from a cell name's size, such as 2, 1p5 or p33"""
    whole, _, fraction = text.partition("p")
    return float(whole or 0) + (float(f"0.{fraction}") if fraction else 0.0)


def plain(word):
    return word[1:] if word.startswith("\\") else word


def split_statements(words):
    statements = []
    statement = []
    for word in words:
        if word == ";":
            statements.append(statement)
            statement = []
        else:
            statement.append(word)
    if statement:
        statements.append(statement)
    return statements


def declaration(statement):
    words = statement[1:]
    width = None
    if words and words[0] == "[":
        width = (int(words[1]), int(words[3]))
        words = words[5:]
    return [word for word in words if word != ","], width


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def matching(words, position):
    depth = 0
    for index in range(position, len(words)):
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise PatchError("unbalanced parentheses")


def references(words, widths):
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        if "'" in word:
            match = CONSTANT.match(word)
            if not match:
                raise PatchError(f"constant {word} is not one bit")
            bits.append(f"const:{match.group(1)}")
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "[":
            high = int(words[position + 2])
            if words[position + 3] == ":":
                low = int(words[position + 4])
                bits.extend(expand(word, (high, low)))
                position += 6
            else:
                bits.append(f"{word}[{high}]")
                position += 4
            continue
        bits.extend(expand(word, widths.get(word)))
        position += 1
    return bits


def read_places(def_path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def align_registers(patched, routed):
    """Rename patched registers whose names differ from the routed ones only in
    the suffix of their mapping (synthesis may map a register with a
    synchronous reset either way), so that both netlists share their names"""
    suffix = re.compile(r"\$_\w+_$")
    routed_stems = {}
    for name, (master, _) in routed.cells.items():
        if not routed.combinational(master) and suffix.search(name):
            routed_stems.setdefault(suffix.sub("", name), []).append(name)
    renamed = []
    for name, (master, _) in list(patched.cells.items()):
        if patched.combinational(master) or name in routed.cells or not suffix.search(name):
            continue
        matches = routed_stems.get(suffix.sub("", name), [])
        if len(matches) == 1 and matches[0] not in patched.cells:
            patched.cells[matches[0]] = patched.cells.pop(name)
            renamed.append(f"{name} as {matches[0]}")
    patched.index()
    return renamed


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--libraries", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    started = time.time()

    # Read the patched synthesis and the routed base
    library = Library(arguments.libraries)
    patched = Netlist(arguments.patched_synth, library)
    routed = Netlist(arguments.routed, library)
    say(f"read {len(library.outputs)} Liberty cells, {len(patched.cells)} patched and {len(routed.cells)} "
        f"routed cells ({time.time() - started:.0f} s)")
    for line in align_registers(patched, routed):
        say(f"register {line}")

    # Find the arbiters, their routed cells and the new registers
    arbiters = sorted(name for name, module in patched.hierarchy.items() if ARBITER_MODULE.match(module))
    if not arbiters:
        raise PatchError("no instance of pdr_bank_arbiter in the patched netlist")
    region = {name for name in routed.cells if name.split("/")[0] in arbiters}
    new_registers = sorted(name for name, (master, _) in patched.cells.items()
                           if not patched.combinational(master) and name not in routed.cells)
    for name in new_registers:
        if not re.match(r"^DFF", patched.cells[name][0]):
            raise PatchError(f"new cell {name} ({patched.cells[name][0]}) is not a flip-flop")
    say(f"arbiters {', '.join(arbiters)} with {len(region)} routed cells; "
        f"new registers {', '.join(new_registers) or 'none'}")

    # Simulate both from the same registers, ports and macro outputs
    leaves = {}
    patched_values = patched.simulate(leaves)
    routed_values = routed.simulate(leaves)
    expected = patched.endpoints(patched_values)
    routed_order = {name: index for index, name in enumerate(routed.order)}

    # The patched netlist with the new registers held computes the base
    # function. Find the level that does, for each net's base function.
    new_outputs = [bit for name in new_registers for pin, bit in patched.cells[name][1].items()
                   if patched.output(patched.cells[name][0], pin)]
    best = None
    base_endpoints = routed.endpoints(routed_values)
    for held in (MASK, 0):
        values = patched.simulate(leaves, {bit: held for bit in new_outputs})
        ends = patched.endpoints(values)
        same = sum(1 for key, value in ends.items() if base_endpoints.get(key) == value)
        if best is None or same > best[0]:
            best = (same, held, values)
    same, held, held_values = best
    differ = [key for key in expected if key in base_endpoints and expected[key] != base_endpoints[key]]
    say(f"with the new registers' outputs at {1 if held else 0}, {same} of {len(expected)} patched endpoints "
        f"equal the routed ones; {len(differ)} routed endpoints must change")

    # Candidate rewires: a routed load on a net with the base function of a
    # patched net that changed may move to a copy of that patched net
    changed = {}
    for bit, value in patched_values.items():
        base_value = held_values.get(bit)
        if base_value is None or base_value == value or base_value in (0, MASK) or bit.startswith("const:"):
            continue
        if bit not in patched.driver:
            continue
        changed.setdefault(base_value, []).append((bit, 0))
        changed.setdefault(~base_value & MASK, []).append((bit, 1))
    candidates = []
    for bit, value in routed_values.items():
        if value not in changed:
            continue
        driver = routed.driver.get(bit)
        level = routed_order.get(driver[0], -1) if driver else -1
        for cell, pin in routed.loads.get(bit, []):
            if cell not in region:
                candidates.append((level, cell, pin, bit))
    candidates.sort()
    say(f"{len(changed) // 2} patched nets changed function, {len(candidates)} routed loads may move")

    # Current values, and routed nets by value for the copy's lookups
    values = dict(routed_values)
    pin_values = {}
    lookup = {}
    for bit, value in values.items():
        driver = routed.driver.get(bit)
        if driver and driver[0] not in region or bit in routed.inputs:
            lookup.setdefault(value, set()).add(bit)
    endpoint_keys = {}
    for name, (master, pins) in routed.cells.items():
        if not routed.combinational(master):
            for pin, bit in pins.items():
                if not routed.output(master, pin) and pin not in ("SE", "SI", "CLK", "clk"):
                    endpoint_keys[(name, pin)] = f"{name}/{pin}"
    current_ends = dict(base_endpoints)

    def distance(key, value):
        return (expected[key] ^ value).bit_count() if key in expected else 0

    def pin_value(cell, pin, bit, delta):
        if (cell, pin) in pin_values:
            return pin_values[(cell, pin)]
        return delta.get(bit, values.get(bit, 0))

    def propagate(cell, pin, value):
        """Net and endpoint values after one pin of a cell reads a new value"""
        delta = {}
        ends = {}
        master, pins = routed.cells[cell]
        if (cell, pin) in endpoint_keys:
            ends[endpoint_keys[(cell, pin)]] = value
            return delta, ends
        if not routed.combinational(master):
            return delta, ends
        forced = {(cell, pin): value}
        heap = [(routed_order[cell], cell)]
        queued = {cell}
        while heap:
            _, name = heapq.heappop(heap)
            master, pins = routed.cells[name]
            inputs = {}
            for input_pin, bit in pins.items():
                if not routed.output(master, input_pin):
                    inputs[input_pin] = forced.get((name, input_pin), pin_value(name, input_pin, bit, delta))
            for output_pin, bit in pins.items():
                if not routed.output(master, output_pin):
                    continue
                result = inputs["A"] if master == "assign" else library.functions[(master, output_pin)](inputs, MASK)
                if result == delta.get(bit, values.get(bit)):
                    continue
                delta[bit] = result
                if bit in routed.outputs:
                    ends[bit] = result
                for load, load_pin in routed.loads.get(bit, []):
                    if (load, load_pin) in pin_values:
                        continue
                    if (load, load_pin) in endpoint_keys:
                        ends[endpoint_keys[(load, load_pin)]] = result
                    elif routed.combinational(routed.cells[load][0]) and load not in queued:
                        queued.add(load)
                        heapq.heappush(heap, (routed_order[load], load))
        return delta, ends

    def fanout(cell):
        """Routed nets structurally after a cell, to keep loops out of the copy"""
        nets = set()
        pending = [cell]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            master, pins = routed.cells[name]
            if not routed.combinational(master):
                continue
            for pin, bit in pins.items():
                if routed.output(master, pin):
                    nets.add(bit)
                    pending.extend(load for load, _ in routed.loads.get(bit, []))
        return nets

    # Copy patched cells on demand, reusing routed nets of equal value
    copied = {}
    resolved = {}
    used = set()
    new_cells = []
    serial = itertools.count()

    def new_net():
        return f"eco_net_{next(serial)}"
    places = read_places(arguments.routed_def)
    region_points = [places[name] for name in region if name in places]
    if not region_points:
        raise PatchError("the arbiter cells have no place in the routed DEF")
    region_center = (sum(x for x, _ in region_points) // len(region_points),
                     sum(y for _, y in region_points) // len(region_points))

    def depth(bit):
        count = 0
        driver = routed.driver.get(bit)
        while driver and count < 16 and re.match(r"^(BUF|HB|INV)", routed.cells[driver[0]][0]):
            count += 1
            driver = routed.driver.get(routed.cells[driver[0]][1].get("A"))
        return count

    def far(bit):
        driver = routed.driver.get(bit)
        if driver is None or driver[0] not in places:
            return 1e18
        x, y = places[driver[0]]
        return abs(x - region_center[0]) + abs(y - region_center[1])

    # Cones copied for the new registers alone take each value from its
    # copy nearest the arbiters, however deep in its tree, so that their wires
    # load no root of a tree that the grant paths share. A near flag's row
    # bits otherwise hung on the tracker's row register, whose tree is on the
    # grant chain.
    flag_cone = [False]

    def nearest(candidates):
        """The copy of a value with the fewest buffers before it, then the
        nearest; in a new register's cone, the nearest"""
        if flag_cone[0]:
            return min(sorted(candidates), key=lambda bit: (far(bit), depth(bit)))
        return min(sorted(candidates), key=lambda bit: (depth(bit), far(bit)))

    def resolve(bit, banned):
        if bit in resolved:
            if resolved[bit] in banned:
                raise Conflict(bit)
            return resolved[bit]
        driver = patched.driver.get(bit)
        if driver and driver[0] in new_registers:
            outer = flag_cone[0]
            flag_cone[0] = True
            try:
                copy(driver[0], set())
            finally:
                flag_cone[0] = outer
            return resolved[bit]
        if driver and driver[0].split("/")[0] in arbiters:
            copy(driver[0], banned)
            return resolved[bit]
        value = patched_values[bit]
        usable = [net for net in lookup.get(value, ()) if net not in banned]
        inverse = [net for net in lookup.get(~value & MASK, ()) if net not in banned]
        # In a new register's cone, take the complement through a new
        # inverter where the value itself is only found further down a tree,
        # or as deep but farther away: the near flags' borrow-in otherwise ran
        # to a far leaf and back. Elsewhere the value is taken where it
        # stands, since each such inverter counts against the change order's
        # cell budget (8 of them on the base with spares).
        if usable and inverse and flag_cone[0]:
            same, other = nearest(usable), nearest(inverse)
            if (depth(other) + 1, far(other)) < (depth(same), far(same)):
                usable = []
        if usable:
            resolved[bit] = nearest(usable)
            used.add(resolved[bit])
            return resolved[bit]
        if inverse:
            source = nearest(inverse)
            used.add(source)
            net = new_net()
            new_cells.append((f"eco_inverter_{next(serial)}", "INVx1_ASAP7_75t_R", {"A": source, "Y": net}))
            resolved[bit] = net
            return net
        if driver is None or not patched.combinational(patched.cells[driver[0]][0]):
            raise PatchError(f"patched net {bit} has no routed equal and no cone to copy")
        copy(driver[0], banned)
        return resolved[bit]

    def copy(name, banned):
        if name in copied:
            return
        master, pins = patched.cells[name]
        copied[name] = True
        for pin, bit in pins.items():
            if patched.output(master, pin):
                resolved[bit] = new_net()
        connections = {}
        for pin, bit in pins.items():
            if patched.output(master, pin):
                connections[pin] = resolved[bit]
            elif not (name in new_registers and pin == "CLK"):
                connections[pin] = resolve(bit, banned)
        if name in new_registers:
            new_name = name
        elif name.split("/")[0] in arbiters:
            arbiter, local = name.split("/", 1)
            new_name = f"{arbiter}/eco_{local}"
        else:
            new_name = f"eco_{name.replace('/', '_')}"
        new_cells.append((new_name, master, connections))

    def snapshot():
        return dict(copied), dict(resolved), set(used), list(new_cells)

    def restore(saved):
        copied.clear(); copied.update(saved[0])
        resolved.clear(); resolved.update(saved[1])
        used.clear(); used.update(saved[2])
        new_cells[:] = saved[3]

    def commit(delta, ends):
        for changed_bit, new_value in delta.items():
            old = values.get(changed_bit)
            if old is not None and changed_bit in lookup.get(old, ()):
                lookup[old].discard(changed_bit)
                lookup.setdefault(new_value, set()).add(changed_bit)
            values[changed_bit] = new_value
        current_ends.update(ends)

    # Every routed net with the base function of a grant, or its complement,
    # hands its loads outside the arbiters to the new grant. The old arbiter
    # cells are then left without loads. A save write request has the base
    # function of its grant, and its loads outside the arbiters all took the
    # grant in the base netlist, where the request fed its arbiter alone.
    grants = {}
    for arbiter in arbiters:
        for port, (direction, outer) in sorted(patched.ports[arbiter].items()):
            if direction != "output":
                continue
            key = held_values[outer]
            for value, polarity in ((key, 0), (~key & MASK, 1)):
                if value in grants and grants[value][0] != outer:
                    raise PatchError(f"{arbiter}.{port} has the base function of another grant")
                grants[value] = (outer, polarity)
    moves = []
    grant_loads = []
    carriers = {bit: grants[value] for bit, value in routed_values.items()
                if value in grants and not bit.startswith("const:")}
    for bit, (target, polarity) in sorted(carriers.items()):
        # Buffer and inverter trees follow their root
        driver = routed.driver.get(bit)
        if driver and driver[0] not in region:
            master, pins = routed.cells[driver[0]]
            source = carriers.get(pins.get("A"))
            if re.match(r"^(BUF|HB)", master) and source == (target, polarity):
                continue
            if master.startswith("INV") and source == (target, 1 - polarity):
                continue
        for load in routed.loads.get(bit, []):
            if load[0] not in region:
                grant_loads.append((load, target, polarity, bit))
    for load, target, polarity, _ in grant_loads:
        value = patched_values[target] ^ (MASK if polarity else 0)
        delta, ends = propagate(*load, value)
        pin_values[load] = value
        commit(delta, ends)
    taken_over = {}
    for load, target, polarity, bit in grant_loads:
        net = resolve(target, set())
        if polarity:
            key = ("inverted", target)
            if key not in resolved:
                resolved[key] = new_net()
                new_cells.append((f"eco_inverter_{next(serial)}", "INVx1_ASAP7_75t_R",
                                  {"A": net, "Y": resolved[key]}))
            net = resolved[key]
        moves.append((*load, net))
        taken_over.setdefault(net, {"roots": set(), "loads": []})
        taken_over[net]["roots"].add(bit)
        taken_over[net]["loads"].append(load)
    left = [key for key in expected if key in current_ends and expected[key] != current_ends[key]]
    say(f"{len(grant_loads)} loads of the old grants moved to the new ones, {len(left)} endpoints still differ")

    # Rewire routed loads where that brings the endpoints to the patched values
    accepted = 0
    for index, (_, cell, pin, bit) in enumerate(candidates):
        if (cell, pin) in pin_values:
            continue
        best_move = None
        for target, polarity in changed[values[bit]] if values[bit] in changed else []:
            value = patched_values[target] ^ (MASK if polarity else 0)
            delta, ends = propagate(cell, pin, value)
            gain = sum(distance(key, current_ends.get(key, 0)) - distance(key, end) for key, end in ends.items())
            if gain > 0 and not (set(delta) & used) and (best_move is None or gain > best_move[0]):
                best_move = (gain, target, polarity, value, delta, ends)
        if best_move is None:
            continue
        gain, target, polarity, value, delta, ends = best_move
        saved = snapshot()
        try:
            net = resolve(target, fanout(cell) if routed.combinational(routed.cells[cell][0]) else set())
        except Conflict:
            restore(saved)
            continue
        # An inverter that would take the inverted new value is bypassed: its
        # loads take the new value itself, and the inverter is swept
        master = routed.cells[cell][0]
        output = routed.cells[cell][1].get("Y")
        bypass = (polarity and master.startswith("INV") and pin == "A" and output not in routed.outputs
                  and routed.loads.get(output)
                  and all(load not in pin_values for load in routed.loads.get(output, [])))
        if bypass:
            for load in routed.loads[output]:
                moves.append((*load, net))
                pin_values[load] = patched_values[target]
            delta.pop(output, None)
        else:
            if polarity:
                inverted = new_net()
                new_cells.append((f"eco_inverter_{next(serial)}", "INVx1_ASAP7_75t_R", {"A": net, "Y": inverted}))
                net = inverted
            moves.append((cell, pin, net))
            pin_values[(cell, pin)] = value
        commit(delta, ends)
        accepted += 1
    left = [key for key in expected if key in current_ends and expected[key] != current_ends[key]]
    say(f"{accepted} routed loads moved, {len(left)} endpoints still differ "
        f"({time.time() - started:.0f} s)")

    # Drive each endpoint that still differs from a copy of its patched cone
    for key in left:
        if key in routed.outputs:
            raise PatchError(f"output {key} still differs")
        cell, pin = key.rsplit("/", 1)
        bit = patched.cells[cell][1][pin]
        net = resolve(bit, set())
        moves.append((cell, pin, net))
    flag_cone[0] = True
    for name in new_registers:
        copy(name, set())
    flag_cone[0] = False

    # Sweep the cells that the change leaves without loads
    edited = Netlist.__new__(Netlist)
    edited.__dict__.update(routed.__dict__)
    edited.cells = {name: (master, dict(pins)) for name, (master, pins) in routed.cells.items()}
    for cell, pin, net in moves:
        edited.cells[cell][1][pin] = net
    added = {name for name, _, _ in new_cells}
    clash = [name for name in added if name in edited.cells]
    if clash:
        raise PatchError(f"new cell names already in use: {clash[:4]}")
    for name, master, connections in new_cells:
        pins = dict(connections)
        if name in new_registers:
            pins["CLK"] = f"clock_of_{name}"
            leaves[f"clock_of_{name}"] = 0
        edited.cells[name] = (master, pins)
    already_dead = set()
    for name, (master, pins) in routed.cells.items():
        outputs = [bit for pin, bit in pins.items() if routed.output(master, pin)]
        if routed.combinational(master) and outputs and all(
                not routed.loads.get(bit) and bit not in routed.outputs for bit in outputs):
            already_dead.add(name)
    swept = []
    while True:
        edited.index()
        dead = []
        for name, (master, pins) in edited.cells.items():
            if name in added or name in already_dead or not edited.combinational(master):
                continue
            outputs = [bit for pin, bit in pins.items() if edited.output(master, pin)]
            if outputs and all(not edited.loads.get(bit) and bit not in edited.outputs for bit in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del edited.cells[name]
        swept.extend(dead)
    moves = [move for move in moves if move[0] in edited.cells]
    removed = sorted(name for name in swept if name in region)
    swept = sorted(name for name in swept if name not in region)
    say(f"{len(new_cells)} cells added, {len(moves)} loads moved, {len(removed)} arbiter cells and "
        f"{len(swept)} other cells left without loads")

    if edited.conflicts:
        raise PatchError(f"nets with two drivers after the change: {edited.conflicts[:4]}")

    # Size each new cell that takes over routed loads at least like the old
    # drivers of those loads, which the base's repair sized for them. The
    # patched synthesis gives its own small cells, sized for its own loads.
    sizes = {}
    for name, (master, _) in routed.cells.items():
        match = SIZE.match(master)
        if match:
            sizes.setdefault((match.group(1), match.group(3)), set()).add((strength(match.group(2)), master))
    resized = []
    for index, (name, master, connections) in enumerate(new_cells):
        outputs = [net for pin, net in connections.items() if patched.output(master, pin)]
        old = [routed.cells[routed.driver[bit][0]][0] for net in outputs if net in taken_over
               for bit in sorted(taken_over[net]["roots"]) if bit in routed.driver]
        match = SIZE.match(master)
        if not old or not match:
            continue
        family, vt = match.group(1), match.group(3)
        same = [other for other in old if SIZE.match(other) and SIZE.match(other).group(1) == family]
        if len(old) == 1 and same:
            chosen = same[0]
        else:
            need = sum(strength(SIZE.match(other).group(2)) for other in old if SIZE.match(other))
            choices = sorted(sizes.get((family, vt), ()))
            if not choices:
                continue
            fits = [choice for choice in choices if choice[0] >= need]
            chosen = (fits[0] if fits else choices[-1])[1]
        if strength(SIZE.match(chosen).group(2)) > strength(match.group(2)):
            new_cells[index] = (name, chosen, connections)
            resized.append(f"{name} {master} to {chosen} (old drivers {', '.join(sorted(set(old)))})")
    say(f"{len(resized)} new cells sized like the old drivers whose loads they take")
    for line in resized:
        say(f"  {line}")

    # Start each complement inverter at the middle of the tree roots it drives
    starts = {}
    for name, master, connections in new_cells:
        if not name.startswith("eco_inverter_") or connections.get("Y") not in taken_over:
            continue
        points = [places[load] for load, _ in taken_over[connections["Y"]]["loads"] if load in places]
        if points:
            starts[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    # Check the change: every register, macro input and output takes the patched value
    edited_values = edited.simulate(leaves)
    found = edited.endpoints(edited_values)
    compared = [key for key in expected if key in found]
    differ = [key for key in compared if expected[key] != found[key]]
    say(f"{len(compared)} registers, macro inputs and outputs compared by simulation, {len(differ)} differ")
    if differ:
        for key in differ[:10]:
            say(f"  differs: {key}")
        raise PatchError("the changed layout does not compute the patched netlist")
    missing = [key for key in expected if key not in found]
    if missing:
        raise PatchError(f"{len(missing)} patched endpoints missing from the layout, first {missing[:4]}")

    # Nets whose function changed, which repair may also work on
    changed_nets = sorted(bit for bit, value in edited_values.items()
                          if bit in routed_values and routed_values[bit] != value and bit in edited.driver)
    say(f"{len(changed_nets)} routed nets carry a changed function")

    # Write the change for the layout scripts
    clocks = {}
    for name in new_registers:
        driver = patched.driver.get(patched.cells[name][1].get("CLK"))
        if driver is None or not patched.cells[driver[0]][0].startswith("ICG"):
            raise PatchError(f"{name} is not clocked by a clock gate")
        clocks[name] = driver[0]
    centers = {}
    for arbiter in arbiters:
        points = [places[name] for name in region if name.split("/")[0] == arbiter and name in places]
        if points:
            centers[arbiter] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    existing = set(routed.driver) | set(routed.loads) | set(routed.inputs)
    nets = sorted({net for _, _, connections in new_cells for net in connections.values() if net not in existing})
    with open(arguments.out, "w") as handle:
        handle.write("# Arbiter change, generated by eco/patch.py\n")
        handle.write(f"# from {arguments.patched_synth} onto {arguments.routed}\n\n")
        handle.write("set eco_removed {\n" + "".join(f"  {tcl(name)}\n" for name in removed) + "}\n")
        handle.write("set eco_swept {\n" + "".join(f"  {tcl(name)}\n" for name in swept) + "}\n")
        handle.write("set eco_nets {\n" + "".join(f"  {tcl(net)}\n" for net in nets) + "}\n")
        handle.write("set eco_cells {\n")
        for name, master, connections in sorted(new_cells):
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{tcl(name)} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_moves {\n" + "".join(f"  {{{tcl(cell)} {pin} {tcl(net)}}}\n"
                                                 for cell, pin, net in sorted(moves)) + "}\n")
        handle.write("set eco_changed_nets {\n" + "".join(f"  {tcl(net)}\n" for net in changed_nets) + "}\n")
        handle.write("set eco_registers {\n" + "".join(f"  {{{tcl(name)} {tcl(clocks[name])}}}\n"
                                                     for name in new_registers) + "}\n")
        handle.write("set eco_centers {\n" + "".join(f"  {tcl(arbiter)} {{{x} {y}}}\n"
                                                   for arbiter, (x, y) in sorted(centers.items())) + "}\n")
        handle.write(f"set eco_center {{{region_center[0]} {region_center[1]}}}\n")
        handle.write("set eco_starts {\n" + "".join(f"  {tcl(name)} {{{x} {y}}}\n"
                                                  for name, (x, y) in sorted(starts.items())) + "}\n")
    say(f"wrote {arguments.out} ({time.time() - started:.0f} s)")
    return 0


class Conflict(Exception):
    pass


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
