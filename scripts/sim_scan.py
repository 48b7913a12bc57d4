#!/usr/bin/env python3
"""Scan shift simulation of every chain of the lane netlist alone and of the top with the lane netlists."""

import argparse
import pathlib
import random
import re
import subprocess
import sys

from sim_fourstate import CELL_MODELS, SRAM_MODELS, register_delays, spurious_sdf_error

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "scan" / "harness.sv"
LANE_CHAINS = 4
TOP_CHAINS = 21
LANES = 4
COMPARED_BITS = 64

# Cells that pass a scan bit on unchanged or inverted
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|dlygate4sd\d|dlygate\w+)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


def fail(message):
    print("SCAN SHIFT FAIL: " + message)
    sys.exit(1)


def require(paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        fail("missing " + " ".join(missing))


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name: (direction, bits, most significant first)
        self.ranges = {}         # bus name: bit indices, most significant first
        self.instances = []      # (cell, instance, {pin bit: net bit})
        self.aliases = []        # (net bit, net bit) from assign statements


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    return TOKEN.findall(text)


def parse_netlist(path):
    """Modules of a structural netlist as written by the flow: cell instances with named
    connections, bus declarations and plain assigns."""
    tokens = tokens_of(pathlib.Path(path).read_text(errors="replace"))
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if tokens[position] != word:
            raise ValueError("%s: expected %r, found %r near token %d" % (path, word, tokens[position], position))
        position += 1

    def bus_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        expect("[")
        position += 1
        expect(":")
        position += 1
        expect("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(module):
        """Net bits of a connection, most significant first."""
        nonlocal position
        word = tokens[position]
        if word == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if word == ")":
            return []
        position += 1
        if "'" in word:
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            count = int(width) if width else 32
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * count
            number = int(digits, base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(count - 1, -1, -1)]
        if word.startswith("\\"):
            return [word]
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return ["%s[%d]" % (word, bit) for bit in range(first, last + step, step)]
            position += 3
            return ["%s[%d]" % (word, first)]
        if word in module.ranges:
            return ["%s[%d]" % (word, bit) for bit in module.ranges[word]]
        return [word]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                indices = bus_range()
                while True:
                    name = tokens[position]
                    position += 1
                    if indices is not None:
                        module.ranges[name] = indices
                    if word != "wire":
                        bits = ["%s[%d]" % (name, bit) for bit in indices] if indices is not None else [name]
                        module.ports[name] = (word, bits)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise ValueError("%s: assign of %d bits from %d" % (path, len(left), len(right)))
                module.aliases += list(zip(left, right))
            else:
                cell = word
                position += 1
                if tokens[position] == "#":
                    raise ValueError("%s: parameterized instance of %s" % (path, cell))
                instance = tokens[position]
                position += 1
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connections[pin] = expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((cell, instance, connections))
        position += 1
        modules[module.name] = module
    return modules


class Connectivity:
    """Loads of every net bit of one module, with assigned nets merged."""

    def __init__(self, module, submodules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        for cell, instance, connections in module.instances:
            for pin, bits in connections.items():
                if cell in submodules:
                    direction, port_bits = submodules[cell].ports[pin]
                    if len(port_bits) != len(bits):
                        raise ValueError("%s.%s: %d bits on a %d-bit port" % (instance, pin, len(bits), len(port_bits)))
                    pairs = list(zip(port_bits, bits))
                    is_input = direction == "input"
                else:
                    pairs = [(pin, bits[0])] if bits else []
                    is_input = pin not in OUTPUT_PINS
                for pin_bit, net in pairs:
                    net = self.find(net)
                    if is_input:
                        self.loads.setdefault(net, []).append((cell, instance, pin_bit))
                    else:
                        self.outputs[(instance, pin_bit)] = net
        self.port_of = {}
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "output":
                    self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        if root != net:
            self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def next_elements(self, net, lane_cell):
        """Scan flops, lane scan inputs and scan output ports reached from a net through buffers
        and inverters, each with the number of inversions on the way modulo 2."""
        found = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in self.port_of.get(net, []):
                if port_bit.startswith("scan_out["):
                    found.append(("port", port_bit, parity))
            for cell, instance, pin in self.loads.get(net, []):
                if SCAN_FLOPS.match(cell) and pin == "SCD":
                    found.append(("flop", instance, parity))
                elif cell == lane_cell and pin.startswith("scan_in["):
                    found.append(("lane", (instance, pin), parity))
                elif BUFFERS.match(cell) and pin == "A":
                    queue.append((self.outputs[(instance, "X")], parity))
                elif INVERTERS.match(cell) and pin == "A":
                    queue.append((self.outputs[(instance, "Y")], parity ^ 1))
        return found


def trace_chains(module, submodules, chains, lane_chains=None):
    """Flops and inversions of every chain, from scan_in[i] to scan_out[i]."""
    connectivity = Connectivity(module, submodules)
    flops_in_module = {instance for cell, instance, _ in module.instances if SCAN_FLOPS.match(cell)}
    counted = set()
    result = []
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        length = 0
        parity = 0
        lanes = []
        while True:
            found = connectivity.next_elements(net, "mda_lane")
            if len(found) != 1:
                where = "scan_in[%d]" % chain if length == 0 and not lanes else "after %d flops" % length
                fail("%s chain %d %s reaches %d scan elements: %s" % (
                    module.name, chain, where, len(found), " ".join(str(item[1]) for item in found[:6])))
            kind, element, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                if element != "scan_out[%d]" % chain:
                    fail("%s chain %d ends at %s" % (module.name, chain, element))
                break
            if kind == "flop":
                if element in counted:
                    fail("%s chain %d passes %s a second time" % (module.name, chain, element))
                counted.add(element)
                length += 1
                net = connectivity.outputs.get((element, "Q"))
                if net is None:
                    fail("%s: %s has no Q net" % (module.name, element))
            else:
                instance, pin = element
                lane_chain = int(pin[len("scan_in["):-1])
                lane_length, lane_parity = lane_chains[lane_chain]
                length += lane_length
                parity ^= lane_parity
                lanes.append("%s.%d" % (instance, lane_chain))
                net = connectivity.outputs[(instance, "scan_out[%d]" % lane_chain)]
        result.append((length, parity, lanes))
    outside = flops_in_module - counted
    if outside:
        fail("%s: %d scan flops lie on no chain, such as %s" % (module.name, len(outside), sorted(outside)[0]))
    return result


# FAULT
def disable_scan_enable(netlist, lane_module, work):
    """A copy of the lane netlist in which the middle flop of chain 1 loses its scan enable: the
    deliberate bad input."""
    _, chain_flops = lane_chain_members(lane_module)
    victim = chain_flops[1][len(chain_flops[1]) // 2]
    text = pathlib.Path(netlist).read_text()
    escaped = re.escape(victim if not victim.startswith("\\") else victim + " ")
    pattern = re.compile(r"(sg13g2_sdf\w+\s+" + escaped + r"\s*\([^;]*?\.SCE\()([^()]*)(\))", re.DOTALL)
    broken, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        fail("no single scan enable found on " + victim)
    copy = work / "mda_lane_scan_enable_low.v"
    copy.write_text(broken)
    print("deliberate test bug: scan enable of %s (lane chain 1, flop %d of %d) tied low in %s" % (
        victim, len(chain_flops[1]) // 2 + 1, len(chain_flops[1]), copy))
    return copy


def lane_chain_members(module):
    connectivity = Connectivity(module, {})
    members = []
    for chain in range(LANE_CHAINS):
        net = "scan_in[%d]" % chain
        flops = []
        while True:
            kind, element, _ = connectivity.next_elements(net, "mda_lane")[0]
            if kind != "flop":
                break
            flops.append(element)
            net = connectivity.outputs[(element, "Q")]
        members.append(flops)
    return connectivity, members


# SIMULATION
def simulate(label, design, chains, lengths, work, defines, plusargs):
    cycles = max(length for length, _, _ in lengths) + COMPARED_BITS + 1
    generator = random.Random(chains * 7919 + cycles)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    pattern_file = work / (label + "_pattern.hex")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(chains))
            handle.write("%0*x\n" % ((chains + 3) // 4, word))

    image = work / (label + ".vvp")
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL"] + defines
    command += ["-Pscan_harness.CHAINS=%d" % chains, "-Pscan_harness.CYCLES=%d" % cycles]
    command += ["-s", "scan_harness", "-o", str(image)]
    command += [str(path) for path in [HARNESS] + design + SRAM_MODELS + CELL_MODELS]
    compile_log = work / (label + "_compile.log")
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        fail("iverilog failed on the %s, see %s" % (label, compile_log))

    output_file = work / (label + "_scan_out.txt")
    output_file.unlink(missing_ok=True)
    simulation_log = work / (label + "_simulation.log")
    with open(simulation_log, "w") as handle:
        result = subprocess.run(["vvp", "-n", str(image), "+pattern=" + str(pattern_file), "+out=" + str(output_file)]
                                + plusargs, stdout=handle, stderr=subprocess.STDOUT)
    printed = simulation_log.read_text(errors="replace")
    sdf_errors = [line for line in printed.splitlines()
                  if line.startswith("SDF ERROR") and not spurious_sdf_error(line)]
    if sdf_errors:
        print("\n".join(sdf_errors[:5]))
        fail("%d SDF errors, see %s" % (len(sdf_errors), simulation_log))
    if result.returncode != 0 or "SCAN HARNESS DONE" not in printed or not output_file.is_file():
        fail("simulation of the %s did not finish, see %s" % (label, simulation_log))
    lines = output_file.read_text().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        fail("%s holds %d lines for %d cycles" % (output_file, len(lines), cycles))

    # COMPARE
    # Bit k of scan_out must be the pattern bit driven a chain length earlier, from the first
    # cycle at which the chain is full.
    failures = 0
    print("%-8s %5s %7s %8s %9s  %s" % ("chain", "flops", "checked", "errors", "first", "result"))
    for chain in range(chains):
        length, parity, lanes = lengths[chain]
        seen = [line[chains - 1 - chain] for line in lines]
        expected = [str(patterns[chain][cycle - length] ^ parity) for cycle in range(length, cycles)]
        errors = [cycle for cycle, bit in zip(range(length, cycles), expected) if seen[cycle] != bit]
        note = " through " + " ".join(lanes) if lanes else ""
        if errors:
            failures += 1
            matching = [offset for offset in range(0, cycles - COMPARED_BITS // 2)
                        if all(seen[cycle] == str(patterns[chain][cycle - offset] ^ parity)
                               for cycle in range(max(offset, length), cycles))]
            found = ("the pattern appears after %d cycles" % matching[0]) if matching else "the pattern never appears"
            print("%-8d %5d %7d %8d %9d  FAIL, %s%s" % (chain, length, len(expected), len(errors), errors[0],
                                                     found, note))
        else:
            print("%-8d %5d %7d %8d %9s  pass%s" % (chain, length, len(expected), 0, "-", note))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", help="mda_top netlist with the lanes as instances of mda_lane")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks2" / "scan_shift"))
    parser.add_argument("--fault", action="store_true",
                        help="tie one lane chain flop's scan enable low in a copy of the lane netlist")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    require([HARNESS] + SRAM_MODELS + CELL_MODELS + [arguments.lane_netlist])
    if arguments.top_netlist:
        require([arguments.top_netlist])

    # CHAINS
    try:
        lane_modules = parse_netlist(arguments.lane_netlist)
    except (ValueError, IndexError, KeyError) as error:
        fail("cannot read %s: %s" % (arguments.lane_netlist, error))
    if "mda_lane" not in lane_modules:
        fail(arguments.lane_netlist + " defines no mda_lane")
    lane = lane_modules["mda_lane"]
    lane_lengths = trace_chains(lane, {}, LANE_CHAINS)
    lane_netlist = pathlib.Path(arguments.lane_netlist)
    if arguments.fault:
        lane_netlist = disable_scan_enable(lane_netlist, lane, work)

    failures = 0
    lane_registers = register_delays(lane_netlist, work / "lane.sdf")
    print("lane %s: %d chains of %s flops, %d registers" % (
        arguments.lane_netlist, LANE_CHAINS, "/".join(str(length) for length, _, _ in lane_lengths), lane_registers))
    failures += simulate("lane", [lane_netlist], LANE_CHAINS, lane_lengths, work, [],
                         ["+sdf_lane=" + str(work / "lane.sdf")])

    if arguments.top_netlist:
        try:
            top_modules = parse_netlist(arguments.top_netlist)
        except (ValueError, IndexError, KeyError) as error:
            fail("cannot read %s: %s" % (arguments.top_netlist, error))
        if "mda_top" not in top_modules:
            fail(arguments.top_netlist + " defines no mda_top")
        if "mda_lane" in top_modules:
            fail(arguments.top_netlist + " holds its own mda_lane")
        top = top_modules["mda_top"]
        lane_instances = sorted(instance for cell, instance, _ in top.instances if cell == "mda_lane")
        if len(lane_instances) != LANES:
            fail("mda_top holds %d lane instances" % len(lane_instances))
        top_lengths = trace_chains(top, {"mda_lane": lane}, TOP_CHAINS, lane_chains=[item[:2] for item in lane_lengths])
        for chain, (_, _, lanes) in enumerate(top_lengths):
            expected_lanes = ["u_lane%d.%d" % divmod(chain, LANE_CHAINS)] if chain < LANES * LANE_CHAINS else []
            if lanes != expected_lanes:
                fail("top chain %d passes %s, expected %s" % (chain, lanes or "no lane", expected_lanes or "no lane"))
        top_registers = register_delays(arguments.top_netlist, work / "top.sdf")
        print("top %s: %d chains, %d top registers" % (arguments.top_netlist, TOP_CHAINS, top_registers))
        failures += simulate("top", [pathlib.Path(arguments.top_netlist), lane_netlist], TOP_CHAINS, top_lengths,
                             work, ["-DSCAN_TOP"], ["+sdf_top=" + str(work / "top.sdf"),
                                                    "+sdf_lane=" + str(work / "lane.sdf")])

    if failures:
        fail("%d chains do not shift their pattern through" % failures)
    print("SCAN SHIFT PASS: every chain shifts its pattern through in exactly its length")


if __name__ == "__main__":
    main()
