#!/usr/bin/env python3
"""Four-state reset simulation of mda_top in Icarus Verilog, on the RTL or on the top and lane netlists."""

import argparse
import functools
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
HARNESS = ROOT / "tests" / "fourstate" / "harness.sv"

# FUNCTIONAL selects the kit's zero-delay SRAM core. Its outputs are nonblocking, so they change only
# after every register has sampled the clock edge, also behind clock buffers.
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
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
]


def fail(message):
    print("FOURSTATE FAIL: " + message)
    sys.exit(1)


def require(paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        fail("missing " + " ".join(missing))


def defines_module(path, module):
    for line in open(path, errors="replace"):
        words = line.replace("(", " ").replace("#", " ").replace(";", " ").split()
        if words[:2] == ["module", module]:
            return True
    return False


def patched_copy(files, patch, work):
    """Copy the RTL into the work folder and apply a fault patch there."""
    copy_root = work / "patched"
    shutil.rmtree(copy_root, ignore_errors=True)
    copies = []
    for name in files:
        source = pathlib.Path(name).resolve()
        relative = source.relative_to(ROOT)
        target = copy_root / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copies.append(target)
    result = subprocess.run(["patch", "-p1", "-d", str(copy_root), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail("patch did not apply: " + result.stderr.strip())
    return copies


def register_delays(netlist, sdf):
    """An SDF file giving every register of a netlist a clock-to-output delay of 0.1 ns."""
    instance = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
    cells = []
    for cell, name in instance.findall(pathlib.Path(netlist).read_text(errors="replace")):
        name = name[1:] if name.startswith("\\") else name
        escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)
        outputs = ["Q"] if "pq_" in cell else ["Q", "Q_N"]
        paths = " ".join("(IOPATH (posedge CLK) %s (0.1) (0.1))" % pin for pin in outputs)
        cells.append('(CELL (CELLTYPE "%s") (INSTANCE %s) (DELAY (ABSOLUTE %s)))' % (cell, escaped, paths))
    if not cells:
        fail("no register found in " + str(netlist))
    sdf.write_text('(DELAYFILE\n(SDFVERSION "3.0")\n(TIMESCALE 1ns)\n' + "\n".join(cells) + "\n)\n")
    return len(cells)


@functools.lru_cache(maxsize=None)
def dotted_prefixes(path):
    """First parts of the instance names in an SDF file that hold an escaped dot."""
    return set(re.findall(r"\(INSTANCE (\w+)\\\.", pathlib.Path(path).read_text()))


def spurious_sdf_error(line):
    """Icarus first looks up an instance name with an escaped dot as a hierarchy, reports that it
    cannot find the first part, and then annotates the instance of the full name. Its line numbers
    run on over every file, so the part is matched by name."""
    match = re.match(r"SDF ERROR: (\S+):\d+: Cannot find (\w+) in scope ", line)
    return bool(match) and match.group(2) in dotted_prefixes(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", help="RTL files in compile order")
    parser.add_argument("--netlist", help="mda_top netlist, with the lanes as instances of mda_lane")
    parser.add_argument("--lane-netlist", help="mda_lane netlist, required with --netlist")
    parser.add_argument("--patch", help="fault patch applied to a copy of the RTL")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "fourstate"))
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    require([HARNESS] + SRAM_MODELS + CELL_MODELS)

    # DESIGN SOURCES
    if arguments.netlist or arguments.lane_netlist:
        if not (arguments.netlist and arguments.lane_netlist):
            fail("a top netlist needs the lane netlist too")
        if arguments.patch:
            fail("fault patches apply to the RTL only")
        require([arguments.netlist, arguments.lane_netlist])
        if not defines_module(arguments.netlist, "mda_top"):
            fail(arguments.netlist + " defines no mda_top")
        if not defines_module(arguments.lane_netlist, "mda_lane"):
            fail(arguments.lane_netlist + " defines no mda_lane")
        if defines_module(arguments.netlist, "mda_lane"):
            fail(arguments.netlist + " holds its own mda_lane, so the lane netlist would not be the one simulated")
        design = [pathlib.Path(arguments.netlist), pathlib.Path(arguments.lane_netlist)]
        label = "netlists " + arguments.netlist + " and " + arguments.lane_netlist
        top_registers = register_delays(arguments.netlist, work / "top.sdf")
        lane_registers = register_delays(arguments.lane_netlist, work / "lane.sdf")
        options = ["-gspecify"]
        plusargs = ["+sdf_top=" + str(work / "top.sdf"), "+sdf_lane=" + str(work / "lane.sdf")]
        label += " (%d top and %d lane registers with a clock-to-output delay)" % (top_registers, lane_registers)
    elif arguments.rtl:
        options = []
        plusargs = []
        require(arguments.rtl)
        design = [pathlib.Path(name) for name in arguments.rtl]
        if arguments.patch:
            require([arguments.patch])
            design = patched_copy(arguments.rtl, arguments.patch, work)
        label = "RTL" + (" with " + arguments.patch if arguments.patch else "")
    else:
        fail("give --rtl or --netlist with --lane-netlist")

    # COMPILE
    image = work / "fourstate.vvp"
    compile_log = work / "compile.log"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL"] + options + ["-s", "fourstate_harness", "-o", str(image)]
    command += [str(path) for path in [HARNESS] + design + SRAM_MODELS + CELL_MODELS]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail("iverilog failed, see " + str(compile_log))

    # SIMULATE
    print("four-state simulation of mda_top on the " + label)
    simulation_log = work / "simulation.log"
    result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True)
    simulation_log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    sdf_errors = [line for line in lines if line.startswith("SDF ERROR") and not spurious_sdf_error(line)]
    if sdf_errors:
        print("\n".join(sdf_errors[:5]))
        fail("%d SDF errors, see %s" % (len(sdf_errors), simulation_log))
    for line in lines:
        if "UNKNOWN" in line or "FAIL" in line or "PASS" in line:
            print(line)
    verdicts = [line for line in lines if line.startswith("FOURSTATE ")]
    if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("FOURSTATE PASS"):
        print("see " + str(simulation_log))
        sys.exit(1)


if __name__ == "__main__":
    main()
