#!/usr/bin/env python3
"""Idle-to-busy ratio of standard-cell power from the testbench workload on the top and lane netlists."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BENCH = ROOT / "tb" / "mda_top_tb.sv"
DUMP = ROOT / "tests" / "power" / "dump.sv"
CLOCK_GATES = ROOT / "tests" / "power" / "clock_gates.v"
POWER_TCL = ROOT / "scripts" / "idle_ratio.tcl"
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / (name + ".v")
    for name in (
        "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "RM_IHPSG13_2P_512x16_c2_bm_bist",
        "RM_IHPSG13_1P_256x64_c2_bm_bist",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
        "RM_IHPSG13_1P_core_behavioral_bm_bist",
    )
]
CELL_CORNERS = {"typ": "typ_1p20V_25C", "slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"typ": "typ_1p20V_25C", "slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
WINDOWS = ["busy", "idle_done", "idle_armed", "idle_pause"]
LIMIT = 0.15
MIN_ANNOTATED = 0.95
SCOPE = "idle_ratio_dump/bench/dut"


def fail(message):
    print("IDLE RATIO FAIL: " + message)
    sys.exit(1)


def require(paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        fail("missing " + " ".join(missing))


def defines_module(path, module):
    for line in open(path, errors="replace"):
        words = line.replace("(", " ").replace(";", " ").split()
        if words[:2] == ["module", module]:
            return True
    return False


def run(command, log, cwd=None, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=environment)
    return result.returncode


def figures(text):
    return dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.MULTILINE))


def bench_passed(text):
    return "BENCH FAIL" not in text and re.search(r"^BENCH PASS", text, re.MULTILINE) is not None


def open_gates(netlist, work):
    """A copy of the lane netlist with its root clock gate held open: the deliberate bad input."""
    text = pathlib.Path(netlist).read_text()
    pattern = re.compile(r"(sg13g2_slgcp_1\s+\\u_root_gate\.\S*\s*\([^;]*?\.GATE\()([^()]*)(\))", re.DOTALL)
    opened, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
    if count != 1:
        fail("no single root clock gate found in " + netlist)
    copy = work / "mda_lane_open_root_gate.v"
    copy.write_text(opened)
    print("deliberate test bug: the lane's root clock gate held open in " + str(copy))
    return str(copy)


# SIMULATION
def cell_models(work):
    """Behavioural models of the kit's cells, generated from its typical Liberty view."""
    models = work / "cells.v"
    liberty = KIT / "sg13g2_stdcell" / "lib" / ("sg13g2_stdcell_" + CELL_CORNERS["typ"] + ".lib")
    require([liberty])
    script = "read_liberty -ignore_miss_func -ignore_miss_data_latch %s; write_verilog -noattr %s" % (liberty, models)
    if run(["yosys", "-q", "-p", script], work / "cells.log") != 0:
        fail("yosys could not write cell models, see " + str(work / "cells.log"))
    return models


def build_simulator(design, work, jobs):
    models = cell_models(work)

    # Cell ports are traced, because read_vcd annotates pins. The bench's own variables are not.
    config = work / "trace.vlt"
    config.write_text("`verilator_config\n"
                      + "".join('tracing_off -file "%s"\n' % path for path in SRAM_MODELS)
                      + 'tracing_off -scope "idle_ratio_dump" -levels 1\n'
                      + 'tracing_off -scope "idle_ratio_dump.bench" -levels 1\n')

    # Unoptimised C++ builds several times faster here and the run stays short.
    shutil.rmtree(work / "obj", ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", "idle_ratio_dump",
               "-j", str(jobs), "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(work / "obj"), "-o", "sim", str(config), str(DUMP), str(CLOCK_GATES), str(BENCH)]
    command += [str(path) for path in design + [models] + SRAM_MODELS]
    print("building the workload simulation of the netlists")
    binary = work / "obj" / "sim"
    if run(command, work / "build.log") != 0 or not binary.is_file():
        fail("verilator failed, see " + str(work / "build.log"))
    return binary


def dump_window(binary, work, name, window, plusargs):
    log = work / (name + ".sim.log")
    dump = work / (name + ".vcd")
    dump.unlink(missing_ok=True)
    command = [str(binary), "+test=workload", "+dump_file=" + str(dump),
               "+dump_from_ns=%.3f" % window[0], "+dump_to_ns=%.3f" % window[1]] + plusargs
    run(command, log, cwd=ROOT)
    return log.read_text(errors="replace"), dump


# POWER
def analyse(name, dump, arguments, lane_netlist, work):
    log = work / (name + ".power.log")
    environment = dict(os.environ,
                       IDLE_CELL_CORNER=CELL_CORNERS[arguments.corner],
                       IDLE_SRAM_CORNER=SRAM_CORNERS[arguments.corner],
                       IDLE_TOP_NETLIST=str(pathlib.Path(arguments.top_netlist).resolve()),
                       IDLE_LANE_NETLIST=str(pathlib.Path(lane_netlist).resolve()),
                       IDLE_SDC=str(pathlib.Path(arguments.sdc).resolve()),
                       IDLE_TOP_SPEF=str(pathlib.Path(arguments.top_spef).resolve()) if arguments.top_spef else "",
                       IDLE_LANE_SPEF=str(pathlib.Path(arguments.lane_spef).resolve()) if arguments.lane_spef else "",
                       IDLE_SCOPE=SCOPE,
                       IDLE_VCD=str(dump))
    code = run(["sta", "-no_init", "-exit", str(POWER_TCL)], log, cwd=work, environment=environment)
    text = log.read_text(errors="replace")
    power = {key: float(value) for key, value in re.findall(r"^POWER (\w+) (\S+)$", text, re.MULTILINE)}
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.MULTILINE)
    if code != 0 or len(power) != 6 or not annotated or not unannotated:
        fail("power analysis of window %s did not finish, see %s" % (name, log))
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    if share < MIN_ANNOTATED:
        fail("window %s: the dump annotates %.1f%% of the pins, see %s" % (name, 100 * share, log))
    registers = [(group, int(count), float(transitions), float(group_power))
                 for group, count, transitions, group_power
                 in re.findall(r"^REGISTERS (\S+) (\d+) (\S+) (\S+)$", text, re.MULTILINE)]
    gates = [(gate, int(loads), float(transitions))
             for gate, loads, transitions in re.findall(r"^GATE (\S+) (\d+) (\S+)$", text, re.MULTILINE)]
    capped = re.search(r"^CAPPED (\d+)$", text, re.MULTILINE)
    if not capped:
        fail("power analysis of window %s did not finish, see %s" % (name, log))
    standard = power["sequential"] + power["combinational"] + power["clock"] + power["pad"]
    return {"standard": standard, "power": power, "annotated": share, "registers": registers, "gates": gates,
            "capped": int(capped.group(1))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the top's constraints, for clocks, drivers and loads")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-spef")
    parser.add_argument("--corner", choices=sorted(CELL_CORNERS), default="typ")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "idle_ratio"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--open-root-gate", action="store_true",
                        help="deliberate test bug: hold the lane's root clock gate open")
    parser.add_argument("--keep-going", action="store_true",
                        help="measure even when the workload fails its own checks, and fail afterwards")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    require([BENCH, DUMP, CLOCK_GATES, POWER_TCL, arguments.top_netlist, arguments.lane_netlist, arguments.sdc]
            + SRAM_MODELS)
    require([path for path in (arguments.top_spef, arguments.lane_spef) if path])
    if not defines_module(arguments.top_netlist, "mda_top") or defines_module(arguments.top_netlist, "mda_lane"):
        fail(arguments.top_netlist + " must define mda_top and leave mda_lane to the lane netlist")
    if not defines_module(arguments.lane_netlist, "mda_lane"):
        fail(arguments.lane_netlist + " defines no mda_lane")
    lane_netlist = arguments.lane_netlist
    if arguments.open_root_gate:
        lane_netlist = open_gates(lane_netlist, work)

    # WORKLOAD
    binary = build_simulator([pathlib.Path(arguments.top_netlist), pathlib.Path(lane_netlist)], work, arguments.jobs)
    plusargs = ["+keep_going"] if arguments.keep_going else []
    timing_log = work / "workload.sim.log"
    run([str(binary), "+test=workload"] + plusargs, timing_log, cwd=ROOT)
    text = timing_log.read_text(errors="replace")
    bench_failure = None
    if not bench_passed(text):
        bench_failure = "the workload did not pass on the netlists, see " + str(timing_log)
        if not arguments.keep_going or "FIGURE cycles" not in text:
            fail(bench_failure)
    printed = figures(text)
    windows = {}
    for name in WINDOWS:
        try:
            windows[name] = (float(printed[name + "_start_ns"]), float(printed[name + "_end_ns"]))
        except (KeyError, ValueError):
            fail("the workload printed no FIGURE %s_start_ns and %s_end_ns" % (name, name))
        if windows[name][1] <= windows[name][0]:
            fail("window %s is empty" % name)

    # ACTIVITY
    # One run a window, each ending with its window. Every figure a run prints must match the
    # full run's, so the dumps come from the same workload.
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {name: pool.submit(dump_window, binary, work, name, windows[name], plusargs) for name in WINDOWS}
    dumps = {}
    for name in WINDOWS:
        log_text, dump = runs[name].result()
        if "DUMP to" not in log_text or not dump.is_file():
            fail("window %s was not dumped, see %s" % (name, work / (name + ".sim.log")))
        for key, value in figures(log_text).items():
            if printed.get(key) != value:
                fail("window %s: FIGURE %s %s differs from the full run's %s" % (name, key, value, printed.get(key)))
        dumps[name] = dump

    # POWER
    print("power analysis at the %s corner (%s)" % (arguments.corner, CELL_CORNERS[arguments.corner]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {name: pool.submit(analyse, name, dumps[name], arguments, lane_netlist, work) for name in WINDOWS}
    results = {name: jobs[name].result() for name in WINDOWS}

    # REPORT
    busy = results["busy"]["standard"]
    if busy <= 0.0:
        fail("no standard-cell power under the workload")
    lines = ["netlists: %s, %s" % (arguments.top_netlist, lane_netlist),
             "parasitics: top %s, lane %s" % (arguments.top_spef or "none", arguments.lane_spef or "none"),
             "corner: %s, clk %s ps" % (CELL_CORNERS[arguments.corner],
                                        re.search(r"period (\d+) ps", text).group(1)),
             "",
             "%-11s %11s %11s %9s %9s %9s %11s %9s %9s %8s" % (
                 "window", "from_ns", "to_ns", "seq_mW", "comb_mW", "clock_mW", "std_cell_mW", "macro_mW",
                 "annotated", "ratio")]
    misses = []
    for name in WINDOWS:
        result = results[name]
        ratio = result["standard"] / busy
        power = result["power"]
        lines.append("%-11s %11.3f %11.3f %9.4f %9.4f %9.4f %11.4f %9.4f %8.1f%% %7.2f%%" % (
            name, windows[name][0], windows[name][1], 1e3 * power["sequential"], 1e3 * power["combinational"],
            1e3 * power["clock"], 1e3 * result["standard"], 1e3 * power["macro"], 100 * result["annotated"],
            100 * ratio))
        if name != "busy" and ratio > LIMIT:
            misses.append("%s %.1f%%" % (name, 100 * ratio))

    capped = {name: results[name]["capped"] for name in WINDOWS if results[name]["capped"]}
    if capped:
        lines += ["", "register clock pins whose activity read_vcd capped at one transition per slew time "
                  "(unbuffered clock nets, so the window's power is low): "
                  + ", ".join("%s %d" % item for item in capped.items())]

    # Registers and clock gates that still clock while idle, the cause of any miss.
    lines += ["", "registers by group: share of clk cycles in which their clock pins rise, and their own power",
              "while armed",
              "%-40s %9s %7s %7s %7s %7s %10s" % ("group", "registers", "busy", "done", "armed", "pause",
                                                 "armed_mW")]
    groups = {}
    for column, name in enumerate(WINDOWS):
        for group, count, transitions, group_power in results[name]["registers"]:
            groups.setdefault(group, [count, 0.0, 0.0, 0.0, 0.0, 0.0])[1 + column] = 50 * transitions
            if name == "idle_armed":
                groups[group][5] = 1e3 * group_power
    for group, values in sorted(groups.items(), key=lambda item: -item[1][5]):
        lines.append("%-40s %9d %6.1f%% %6.1f%% %6.1f%% %6.1f%% %10.4f" % (group, *values))
    lines += ["", "clock gates, gated-clock transitions per clk cycle:",
              "%-52s %6s %7s %7s %7s %7s" % ("gate", "loads", "busy", "done", "armed", "pause")]
    gates = {}
    for column, name in enumerate(WINDOWS):
        for gate, loads, transitions in results[name]["gates"]:
            gates.setdefault(gate, [loads, 0.0, 0.0, 0.0, 0.0])[1 + column] = transitions
    for gate, values in sorted(gates.items()):
        lines.append("%-52s %6d %7.3f %7.3f %7.3f %7.3f" % (gate, *values))

    report = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(report)
    print(report)
    if bench_failure:
        fail(bench_failure + ", so the ratios above come from a failing run")
    if misses:
        print("IDLE RATIO FAIL: above %.0f%% of the busy standard-cell power: %s" % (100 * LIMIT, ", ".join(misses)))
        sys.exit(1)
    print("IDLE RATIO PASS: every idle window at most %.0f%% of the busy standard-cell power" % (100 * LIMIT))


if __name__ == "__main__":
    main()
