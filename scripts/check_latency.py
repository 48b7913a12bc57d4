#!/usr/bin/env python3
"""Count the update and reference latencies of mda_top by register stages, on the RTL or on a netlist."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBS = [
    os.path.join(KIT, "sg13g2_sram", "lib", name + "_typ_1p20V_25C.lib")
    for name in (
        "RM_IHPSG13_1P_256x64_c2_bm_bist",
        "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "RM_IHPSG13_2P_512x16_c2_bm_bist",
    )
]
BANK_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LANES = 4
UPDATE_CYCLES = 6
REFERENCE_CYCLES = 4
MAX_STAGES = 12

# Pins that clock, reset or scan a register carry no data into it.
NON_DATA_PINS = {"CLK", "C", "ARST", "CLR", "SET", "RESET_B", "SET_B", "SCD", "SCE", "GATE_N"}
SEQUENTIAL_RTL = ("$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
                  "$dffsre")


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("yosys failed, see " + log)


def liberty_reads():
    return " ".join("read_liberty -lib " + path + ";" for path in [CELL_LIB] + MACRO_LIBS)


def lane_stub(files, work):
    """A port-only mda_lane, so the lanes stay black boxes at the top."""
    ports_json = os.path.join(work, "lane_ports.json")
    run_yosys(liberty_reads() + " read_slang " + " ".join(files) + " --top mda_lane; write_json " + ports_json,
              os.path.join(work, "lane_ports.log"))
    ports = json.load(open(ports_json))["modules"]["mda_lane"]["ports"]
    lines = ["module mda_lane ("]
    declarations = []
    for name, info in ports.items():
        width = len(info["bits"])
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        declarations.append("  %s %s%s" % (info["direction"], vector, name))
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("endmodule")
    stub = os.path.join(work, "mda_lane_stub.v")
    open(stub, "w").write("\n".join(lines) + "\n")
    return stub


def load_rtl(files, work):
    out = os.path.join(work, "top.json")
    stub = lane_stub(files, work)
    top_files = [path for path in files if not defines_lane(path)]
    script = (
        liberty_reads()
        + " read_slang " + " ".join(top_files + [stub]) + " --top mda_top --empty-blackboxes;"
        + " hierarchy -top mda_top; proc; flatten; opt_clean;"
        + " write_json " + out
    )
    run_yosys(script, os.path.join(work, "yosys.log"))
    return out


def defines_lane(path):
    for line in open(path):
        words = line.replace("(", " ").replace("#", " ").split()
        if words[:2] == ["module", "mda_lane"]:
            return True
    return False


def load_netlist(netlist, files, work):
    out = os.path.join(work, "top.json")
    stub = lane_stub(files, work)
    script = (
        liberty_reads()
        + " read_verilog -lib " + stub + "; read_verilog " + netlist + "; hierarchy -top mda_top; flatten;"
        + " opt_clean -purge; write_json " + out
    )
    run_yosys(script, os.path.join(work, "yosys.log"))
    return out


class Graph:
    def __init__(self, module, lane_module_ports):
        self.fanout = {}
        self.register_outputs = {}
        self.endpoints = {}
        self.lane_pins = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            connections = cell["connections"]
            if kind == "mda_lane":
                directions = lane_module_ports
            if kind == "mda_lane" or kind.startswith("RM_IHPSG13"):
                for pin, bits in connections.items():
                    for index, bit in enumerate(bits):
                        self.endpoints.setdefault(bit, []).append((name, kind, pin, index))
                        if kind == "mda_lane" and directions.get(pin) == "output":
                            self.lane_pins[(name, pin, index)] = bit
                continue
            if not directions:
                raise SystemExit("no port directions for cell type " + kind)
            inputs = [pin for pin, way in directions.items() if way == "input"]
            outputs = [pin for pin, way in directions.items() if way == "output"]
            sequential = kind.startswith(SEQUENTIAL_RTL) or self.is_kit_register(kind, directions)
            targets = [bit for pin in outputs for bit in connections.get(pin, []) if isinstance(bit, int)]
            for pin in inputs:
                if sequential and pin.upper() in NON_DATA_PINS:
                    continue
                for bit in connections.get(pin, []):
                    if not isinstance(bit, int):
                        continue
                    for target in targets:
                        self.fanout.setdefault(bit, []).append((target, 1 if sequential else 0))

    @staticmethod
    def is_kit_register(kind, directions):
        if not kind.startswith("sg13g2_"):
            return False
        if "GCLK" in directions:
            return False
        return "CLK" in directions and ("Q" in directions or "Q_N" in directions)

    def stages(self, sources):
        """Every net reached from the sources, with the set of register counts along the paths."""
        reached = {}
        frontier = [(bit, 0) for bit in sources]
        while frontier:
            bit, count = frontier.pop()
            if count > MAX_STAGES:
                continue
            seen = reached.setdefault(bit, set())
            if count in seen:
                continue
            seen.add(count)
            for target, step in self.fanout.get(bit, []):
                frontier.append((target, count + step))
        return reached


def lane_ports(design):
    module = design["modules"].get("mda_lane")
    if module is None:
        raise SystemExit("mda_lane is not in the design")
    return {port: info["direction"] for port, info in module["ports"].items()}


def check(json_path):
    design = json.load(open(json_path))
    top = design["modules"]["mda_top"]
    graph = Graph(top, lane_ports(design))
    lanes = sorted({name for (name, _pin, _index) in graph.lane_pins})
    banks = sorted({name for endpoint in graph.endpoints.values() for (name, kind, _p, _i) in endpoint
                    if kind == BANK_MACRO})
    failures = 0
    if len(lanes) != LANES or len(banks) != 8:
        print("FAIL found %d lanes and %d banks" % (len(lanes), len(banks)))
        return 1

    # UPDATE: lane port register to bank write
    for lane in lanes:
        sources = [bit for (name, pin, _i), bit in graph.lane_pins.items() if name == lane and pin == "upd_data"]
        reached = graph.stages(sources)
        for bank in banks:
            counts = set()
            for bit, found in reached.items():
                for (name, _kind, pin, _index) in graph.endpoints.get(bit, []):
                    if name == bank and pin == "A_DIN":
                        counts |= found
            cycles = sorted(count + 1 for count in counts)
            status = "ok" if cycles == [UPDATE_CYCLES] else "FAIL"
            failures += status == "FAIL"
            print("update %s -> %s: %s cycles %s" % (lane, bank, cycles, status))

    # REFERENCE: ref_out register to every lane's ref_in register
    for source in lanes:
        sources = [bit for (name, pin, _i), bit in graph.lane_pins.items() if name == source and pin == "ref_out_data"]
        reached = graph.stages(sources)
        for target in lanes:
            counts = set()
            for bit, found in reached.items():
                for (name, _kind, pin, _index) in graph.endpoints.get(bit, []):
                    if name == target and pin == "ref_in_data":
                        counts |= found
            cycles = sorted(count + 1 for count in counts)
            status = "ok" if cycles == [REFERENCE_CYCLES] else "FAIL"
            failures += status == "FAIL"
            print("reference %s -> %s: %s cycles %s" % (source, target, cycles, status))
    return failures


def check_lane_ports(files, work):
    """The lane's update and reference outputs leave registers, and ref_in goes straight into registers."""
    out = os.path.join(work, "lane.json")
    run_yosys(liberty_reads() + " read_slang " + " ".join(files) + " --top mda_lane; hierarchy -top mda_lane;"
              + " proc; flatten; opt_clean; write_json " + out, os.path.join(work, "lane.log"))
    module = json.load(open(out))["modules"]["mda_lane"]
    drivers = {}
    loads = {}
    for name, cell in module["cells"].items():
        sequential = cell["type"].startswith(SEQUENTIAL_RTL)
        for pin, bits in cell["connections"].items():
            way = cell.get("port_directions", {}).get(pin)
            for bit in bits:
                if way == "output":
                    drivers[bit] = (name, sequential and pin == "Q")
                elif way == "input":
                    loads.setdefault(bit, []).append((name, sequential and pin == "D"))
    failures = 0
    for port in ("upd_valid", "upd_first", "upd_bin", "upd_data", "ref_out_valid", "ref_out_data"):
        bits = module["ports"][port]["bits"]
        direct = all(drivers.get(bit, ("", False))[1] for bit in bits)
        failures += not direct
        print("lane output %s from a register: %s" % (port, "ok" if direct else "FAIL"))
    for port in ("ref_in_valid", "ref_in_data"):
        bits = module["ports"][port]["bits"]
        direct = all(loads.get(bit) and all(is_data for (_n, is_data) in loads[bit]) for bit in bits)
        failures += not direct
        print("lane input %s into registers only: %s" % (port, "ok" if direct else "FAIL"))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of both levels, packages first")
    parser.add_argument("--netlist", help="check this netlist of mda_top instead of the RTL")
    parser.add_argument("--work", default="build/latency")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.netlist:
        json_path = load_netlist(arguments.netlist, arguments.rtl, arguments.work)
    else:
        json_path = load_rtl(arguments.rtl, arguments.work)
    failures = check(json_path)
    failures += check_lane_ports(arguments.rtl, arguments.work)
    print("LATENCY %s (%d failing pairs)" % ("PASS" if failures == 0 else "FAIL", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
