#!/usr/bin/env python3
"""Every bench run of the RTL from random register and memory starts.

The bench as the sign-off command runs it on the RTL starts every variable at zero, while its gate-level runs start them
at random. This check builds the same bench with Verilator's random initial values and runs each of its runs from
several seeds, so that a register which only its reset clears, but which never sees that reset, shows in RTL simulation.
A run passes when its last line is BENCH PASS and no line says BENCH FAIL. The check prints RANDOM-START PASS only when
every run of every seed passed, and RANDOM-START FAIL otherwise, naming each failing run and seed.
"""

import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CLOCK_GATES = ROOT / "tests" / "power" / "clock_gates.v"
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


def fail(message):
    print("RANDOM-START FAIL: " + message)
    sys.exit(1)


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write("\nTIMEOUT after %s s\n" % timeout)
            return -1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, default=8, help="random starts for each run")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--work", default=str(ROOT / "build" / "bench_random"))
    parser.add_argument("--rtl-root", default=str(ROOT), help="checkout whose RTL is built (the bench is this one's)")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    rtl_root = pathlib.Path(arguments.rtl_root)
    sources = [rtl_root / name for name in design["files"]] + [ROOT / name for name in bench["files"]]
    missing = [str(path) for path in sources + SRAM_MODELS + [CLOCK_GATES] if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    if not shutil.which("verilator"):
        fail("verilator not found")

    work = pathlib.Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Random starts: every variable that Verilator would set to zero, memories included, takes a value from the seed.
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", bench["top"], "-j", str(arguments.jobs),
               "--build-jobs", str(arguments.jobs), "-Mdir", str(work / "obj"), "-o", "sim", str(CLOCK_GATES)]
    command += [str(path) for path in sources + SRAM_MODELS]
    print("building the bench with random starts")
    binary = work / "obj" / "sim"
    if run(command, work / "build.log") != 0 or not binary.is_file():
        fail("verilator failed, see " + str(work / "build.log"))

    period = "+period_ns=%s" % design["clocks"][0]["period_ns"]
    jobs = []
    for plusargs in bench["plusargs"]:
        name = ",".join(argument.lstrip("+") for argument in plusargs.split())
        for seed in range(arguments.first_seed, arguments.first_seed + arguments.seeds):
            jobs.append((name, seed, plusargs.split() + [period, "+verilator+rand+reset+2", "+verilator+seed+%d" % seed]))

    def one(job):
        name, seed, plusargs = job
        log = work / ("%s.seed%d.log" % (name.replace("=", "_"), seed))
        code = run([str(binary)] + plusargs, log, cwd=ROOT, timeout=arguments.timeout)
        # Verilator's own closing lines start with "- " and are not the bench's.
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
                 if line.strip() and not line.startswith("- ")]
        passed = code == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in l for l in lines)
        return name, seed, passed, log

    failures = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for name, seed, passed, log in pool.map(one, jobs):
            print("%-4s %s seed %d" % ("pass" if passed else "FAIL", name, seed))
            if not passed:
                failures.append("%s seed %d (%s)" % (name, seed, log))

    total = len(jobs)
    print("%d runs from random starts: %d passed, %d failed" % (total, total - len(failures), len(failures)))
    if failures:
        fail("; ".join(failures))
    print("RANDOM-START PASS")


if __name__ == "__main__":
    main()
