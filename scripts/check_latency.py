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


def load_rtl(files, work):
    out = os.path.join(work, "top.json")
    libs = " ".join("read_liberty -lib " + path + ";" for path in [CELL_LIB] + MACRO_LIBS)
    script = (
        libs
        + " read_slang " + " ".join(files) + " --top mda_top;"
        + " hierarchy -top mda_top; blackbox mda_lane; proc; flatten; opt_clean;"
        + " write_json " + out
    )
    run_yosys(script, os.path.join(work, "yosys.log"))
    return out


def load_netlist(netlist, work):
    out = os.path.join(work, "top.json")
    libs = " ".join("read_liberty -lib " + path + ";" for path in [CELL_LIB] + MACRO_LIBS)
    script = (
        libs
        + " read_verilog -sv " + netlist + "; hierarchy -top mda_top; blackbox mda_lane; flatten; opt_clean -purge;"
        + " write_json " + out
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
                        if directions.get(pin) == "output":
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
    for name, module in design["modules"].items():
        if name == "mda_lane":
            return {port: info["direction"] for port, info in module["ports"].items()}
    raise SystemExit("mda_lane is not in the design")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", help="RTL files of the top, package first")
    parser.add_argument("--netlist", help="synthesized or final netlist of mda_top")
    parser.add_argument("--work", default="build/latency")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.rtl:
        json_path = load_rtl(arguments.rtl, arguments.work)
    elif arguments.netlist:
        json_path = load_netlist(arguments.netlist, arguments.work)
    else:
        parser.error("give --rtl or --netlist")
    failures = check(json_path)
    print("LATENCY %s (%d failing pairs)" % ("PASS" if failures == 0 else "FAIL", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
