#!/usr/bin/env python3
"""Cell count of a mapped netlist of mda_lane or mda_top, by unit and by kind of flow-inserted cell."""

import argparse
import collections
import json
import os
import pathlib
import re
import sys

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

# UNITS BY HIERARCHY
# The first pattern that matches the start of an instance name gives its unit. None marks a partition macro, whose
# pins end a cone without a unit.
UNITS = {
    "mda_lane": [
        (r"u_rotator\.", "rotator"),
        (r"u_products\.", "multipliers"),
        (r"u_period_acc\.", "period accumulator"),
        (r"u_record_end\.", "record end"),
        (r"u_autospectrum\.", "autospectrum"),
        (r"u_update_slot\.", "update slot"),
        (r"", "framing and control"),
    ],
    "mda_top": [
        (r"u_lane\d", None),
        (r"u_bank_array\.g_pair\[", "banks' logic"),
        (r"u_bank_array\.", "crossbar"),
        (r"u_result_unit\.", "result unit"),
        (r"u_ref_broadcast\.", "reference broadcast"),
        (r"u_axi_regs\.", "register port"),
        (r"u_(sequencer|core_ctrl)\.", "sequencer and core control"),
        (r"", "reset synchronizers"),
    ],
}

# FLOW-INSERTED CELLS
# Matched on the master first, then on the instance name. Everything else is logic of a unit.
MASTER_KINDS = [
    (r"sg13g2_(fill|decap)", "fill"),
    (r"sg13g2_antenna", "antenna diodes"),
    (r"tap", "tap"),
    (r"sg13g2_tie", "ties"),
    (r"sg13g2_s?lgcp", "clock gates"),
]
NAME_KINDS = [
    (r"(clkbuf|clkload|delaybuf|cts)|.*clock_(buffer|delay)", "clock tree"),
    (r"TAP", "tap"),
    (r"ANTENNA", "antenna diodes"),
    (r"hold\d", "hold buffers"),
    (r"scan_out_buffer", "scan output buffers"),
    (r"((input|output)\d+$|port_buffer)", "port buffers"),
    (r"(place|rebuffer|wire|fanout|load_slew|max_cap|max_length|split|rsz|root_enable_buffer)\d", "repair buffers"),
]
KIND_ORDER = ["clock tree", "clock gates", "scan output buffers", "hold buffers", "repair buffers", "port buffers", "ties",
              "antenna diodes", "tap", "fill"]
ANONYMOUS = re.compile(r"_\d+_$")


def fail(message):
    print("SIZE BREAKDOWN FAIL: " + message)
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    """Pin directions and sequential kind of every cell."""
    text = path.read_text()
    cells = {}
    starts = [(found.start(), found.group(1)) for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        pins = {}
        for found in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
            pins[found.group(1)] = found.group(2)
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(|clock_gating_integrated_cell", body))
        cells[name] = {"pins": pins, "sequential": sequential}
    if not cells:
        fail("no cells in " + str(path))
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise ValueError("unexpected text %r" % skipped.strip()[:40])
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise ValueError("unexpected text %r" % text[position:].strip()[:40])
    return found


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError("expected %s, found %s at token %d" % (expected, token, self.index))
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def name(self):
        return self.take().lstrip("\\")

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def reference(self, widths):
        """Bits of one expression, most significant first. A constant bit is None."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.reference(widths)
                if self.take() == "}":
                    return bits
        if re.match(r"\d", token):
            self.take()
            size = int(token.split("'")[0]) if "'" in token else 1
            return [None] * size
        base = self.name()
        if self.peek() == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return ["%s[%d]" % (base, bit) for bit in range(high, low + step, step)]
        if base in widths:
            high, low = widths[base]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (base, bit) for bit in range(high, low + step, step)]
        return [base]


def read_netlist(path, top):
    try:
        tokens = tokens_of(path.read_text(errors="replace"))
    except ValueError as error:
        fail("%s is not a netlist (%s)" % (path, error))
    parser = Parser(tokens)
    modules = {}
    try:
        while parser.peek() is not None:
            parser.take("module")
            module = parser.name()
            ports = {}
            widths = {}
            instances = []
            aliases = []
            parser.skip_to(";")
            while parser.peek() != "endmodule":
                keyword = parser.peek()
                if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    parser.take()
                    vector = parser.range() if parser.peek() == "[" else None
                    while True:
                        name = parser.name()
                        if vector:
                            widths[name] = vector
                        if keyword in ("input", "output", "inout"):
                            ports[name] = keyword
                        if parser.take() == ";":
                            break
                elif keyword == "assign":
                    parser.take()
                    left = parser.reference(widths)
                    parser.take("=")
                    right = parser.reference(widths)
                    parser.take(";")
                    aliases += zip(left, right)
                else:
                    master = parser.name()
                    if parser.peek() == "#":
                        parser.take("#")
                        parser.take("(")
                        depth = 1
                        while depth:
                            token = parser.take()
                            depth += {"(": 1, ")": -1}.get(token, 0)
                    name = parser.name()
                    parser.take("(")
                    pins = []
                    while parser.peek() != ")":
                        parser.take(".")
                        pin = parser.name()
                        parser.take("(")
                        bits = parser.reference(widths) if parser.peek() != ")" else []
                        parser.take(")")
                        pins.append((pin, bits))
                        if parser.peek() == ",":
                            parser.take(",")
                    parser.take(")")
                    parser.take(";")
                    instances.append((master, name, pins))
            parser.take("endmodule")
            modules[module] = {"ports": ports, "widths": widths, "instances": instances, "aliases": aliases}
    except ValueError as error:
        fail("cannot parse %s: %s" % (path, error))
    if top not in modules:
        fail("module %s not in %s" % (top, path))
    return modules[top]


# CONNECTIVITY
class Graph:
    def __init__(self, module, cells):
        self.parent = {}
        for left, right in module["aliases"]:
            if left is not None and right is not None:
                self.join(left, right)

        self.instances = module["instances"]
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        macro_pins = collections.defaultdict(list)
        for index, (master, name, pins) in enumerate(self.instances):
            directions = cells[master]["pins"] if master in cells else None
            for pin, bits in pins:
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.find(bit)
                    if directions is None:
                        macro_pins[net].append((index, pin))
                    elif directions.get(pin) == "output":
                        self.drivers[net].append((index, pin))
                    else:
                        self.loads[net].append((index, pin))

        # Ports and macro pins take their direction from the net: a macro pin on a net that nothing else drives is
        # the net's driver.
        self.port_driven = set()
        for name, direction in module["ports"].items():
            width = module["widths"].get(name)
            bits = [name] if width is None else [
                "%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.port_driven.add(self.find(bit))
        for net, pins in macro_pins.items():
            if self.drivers[net] or net in self.port_driven:
                self.loads[net] += pins
            else:
                self.drivers[net] += pins

        self.outputs = [[] for _ in self.instances]
        self.inputs = [[] for _ in self.instances]
        for net, pins in self.drivers.items():
            for index, pin in pins:
                self.outputs[index].append(net)
        for net, pins in self.loads.items():
            for index, pin in pins:
                self.inputs[index].append((net, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right


def unit_of(name, table):
    for pattern, unit in table:
        if re.match(pattern, name):
            return unit
    return None


def kind_of(master, name):
    for pattern, kind in MASTER_KINDS:
        if re.search(pattern, master):
            return kind
    for pattern, kind in NAME_KINDS:
        if re.match(pattern, name):
            return kind
    return None


def normalize(shares):
    total = sum(shares.values())
    return {unit: share / total for unit, share in shares.items()} if total else {}


def add_share(target, shares, weight=1.0):
    for unit, share in shares.items():
        target[unit] = target.get(unit, 0.0) + weight * share


def breakdown(module, cells, table):
    graph = Graph(module, cells)
    instances = graph.instances
    count = len(instances)
    macro = [master not in cells for master, _, _ in instances]
    sequential = [not macro[i] and cells[instances[i][0]]["sequential"] for i in range(count)]
    combinational = [not macro[i] and not sequential[i] for i in range(count)]

    # Endpoint units: registers and macros by name. An anonymous clock gate takes the unit of most of the registers
    # that its gated clock reaches.
    endpoint = [None] * count
    for i, (master, name, _) in enumerate(instances):
        if (macro[i] or sequential[i]) and not ANONYMOUS.match(name):
            endpoint[i] = unit_of(name, table)
    for i, (master, name, _) in enumerate(instances):
        if sequential[i] and ANONYMOUS.match(name):
            reached = collections.Counter()
            pending = list(graph.outputs[i])
            seen = set(pending)
            while pending:
                net = pending.pop()
                for load, pin in graph.loads[net]:
                    if combinational[load]:
                        for further in graph.outputs[load]:
                            if further not in seen:
                                seen.add(further)
                                pending.append(further)
                    elif endpoint[load]:
                        reached[endpoint[load]] += 1
            if reached:
                endpoint[i] = reached.most_common(1)[0][0]

    # Forward shares: every load pin counts equally, a register or macro wholly for its unit and a combinational
    # cell with its own shares. Cells are taken in reverse topological order.
    fanout_cells = [set() for _ in range(count)]
    fanin_cells = [set() for _ in range(count)]
    for i in range(count):
        if combinational[i]:
            for net in graph.outputs[i]:
                for load, _ in graph.loads[net]:
                    if combinational[load]:
                        fanout_cells[i].add(load)
                        fanin_cells[load].add(i)
    order = []
    waiting = [len(fanout_cells[i]) for i in range(count)]
    ready = [i for i in range(count) if combinational[i] and waiting[i] == 0]
    while ready:
        i = ready.pop()
        order.append(i)
        for driver in fanin_cells[i]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    # A combinational loop would leave cells unordered. They are taken last, with whatever their loads hold then.
    order += [i for i in range(count) if combinational[i] and waiting[i] > 0]

    forward = [dict() for _ in range(count)]
    for i in order:
        shares = {}
        for net in graph.outputs[i]:
            for load, _ in graph.loads[net]:
                if combinational[load]:
                    add_share(shares, forward[load])
                elif endpoint[load]:
                    add_share(shares, {endpoint[load]: 1.0})
        forward[i] = normalize(shares)

    # Backward shares for a cell whose cone reaches no unit: its drivers' units, in topological order.
    final = [dict() for _ in range(count)]
    for i in reversed(order):
        if forward[i]:
            final[i] = forward[i]
            continue
        shares = {}
        for net, _ in graph.inputs[i]:
            for driver, _ in graph.drivers[net]:
                if combinational[driver]:
                    add_share(shares, final[driver])
                elif endpoint[driver]:
                    add_share(shares, {endpoint[driver]: 1.0})
        final[i] = normalize(shares)

    # Classification
    assigned = [None] * count
    served = collections.defaultdict(collections.Counter)
    masters = collections.Counter()
    rules = collections.Counter()
    for i, (master, name, _) in enumerate(instances):
        if macro[i]:
            masters[master] += 1
            continue
        kind = kind_of(master, name)
        if kind:
            assigned[i] = kind
            rules["kind"] += 1
            if combinational[i] and final[i]:
                served[kind][max(final[i], key=final[i].get)] += 1
            continue
        if not ANONYMOUS.match(name):
            unit = unit_of(name, table) if sequential[i] or "." in name else None
            if unit:
                assigned[i] = unit
                rules["name"] += 1
                continue
        if sequential[i] and endpoint[i]:
            assigned[i] = endpoint[i]
            rules["fanout"] += 1
        elif combinational[i] and forward[i]:
            assigned[i] = max(forward[i], key=forward[i].get)
            rules["fanout"] += 1
        elif combinational[i] and final[i]:
            assigned[i] = max(final[i], key=final[i].get)
            rules["fanin"] += 1
        else:
            assigned[i] = "unassigned"
            rules["unassigned"] += 1
    counts = collections.Counter(unit for unit in assigned if unit)
    return {
        "cells": sum(counts.values()),
        "macros": dict(masters),
        "units": counts,
        "served": served,
        "rules": dict(rules),
        "assigned": assigned,
    }


def report(netlist, top, result, table):
    units = [unit for _, unit in table if unit]
    kinds = [kind for kind in KIND_ORDER if result["units"].get(kind)]
    total = result["cells"]
    print("netlist  %s" % netlist)
    print("module   %s, %d cells, macros: %s" % (top, total, ", ".join(
        "%d %s" % (number, master) for master, number in sorted(result["macros"].items())) or "none"))
    print("rule     %d cells by name, %d by master or flow name, %d by fanout cone, %d by fanin, %d unassigned" % (
        result["rules"].get("name", 0), result["rules"].get("kind", 0), result["rules"].get("fanout", 0),
        result["rules"].get("fanin", 0), result["rules"].get("unassigned", 0)))
    print()
    print("%-30s %8s %7s" % ("unit or kind", "cells", "share"))
    for group in (units, kinds, ["unassigned"]):
        for key in group:
            number = result["units"].get(key, 0)
            if number or key in units:
                print("%-30s %8d %6.1f%%" % (key, number, 100.0 * number / total))
    print("%-30s %8d" % ("total", total))
    buffers = [kind for kind in ("hold buffers", "repair buffers", "port buffers") if result["served"].get(kind)]
    if buffers:
        print()
        print("%-30s" % "buffers by the unit they drive" + "".join(" %14s" % kind for kind in buffers))
        for unit in units:
            row = [result["served"][kind].get(unit, 0) for kind in buffers]
            if any(row):
                print("%-30s" % unit + "".join(" %14d" % number for number in row))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", help="module to count (default: the one that no other module instantiates)")
    parser.add_argument("--liberty", type=pathlib.Path, default=CELL_LIB)
    parser.add_argument("--json", type=pathlib.Path, help="also write the counts here")
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail("no netlist at %s" % arguments.netlist)
    if not arguments.liberty.is_file():
        fail("no Liberty at %s" % arguments.liberty)
    cells = read_liberty(arguments.liberty)

    top = arguments.top
    if top is None:
        names = re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;]", arguments.netlist.read_text(errors="replace"), re.M)
        known = [name for name in names if name in UNITS]
        if len(known) != 1:
            fail("cannot tell the level of %s (modules: %s); give --top" % (arguments.netlist, " ".join(names)))
        top = known[0]
    if top not in UNITS:
        fail("no unit table for %s" % top)
    module = read_netlist(arguments.netlist, top)
    standard = sum(1 for master, _, _ in module["instances"] if master in cells)
    if standard == 0 or standard < len(module["instances"]) / 2:
        fail("%s has %d instances, of which only %d are cells of %s" % (
            arguments.netlist, len(module["instances"]), standard, arguments.liberty.name))

    table = UNITS[top]
    result = breakdown(module, cells, table)
    report(arguments.netlist, top, result, table)
    if result["units"].get("unassigned"):
        fail("%d cells could not be assigned" % result["units"]["unassigned"])
    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps({
            "netlist": str(arguments.netlist),
            "module": top,
            "cells": result["cells"],
            "macros": result["macros"],
            "counts": dict(result["units"]),
            "buffers_by_unit": {kind: dict(units) for kind, units in result["served"].items()},
            "rules": result["rules"],
        }, indent=2) + "\n")
    print("SIZE BREAKDOWN PASS")


if __name__ == "__main__":
    main()
