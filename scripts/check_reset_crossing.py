#!/usr/bin/env python3
"""Structural check of the top's asynchronous reset assertion, in function mode.

Yosys elaborates the top's RTL with the lanes' (the SRAM macros and the kit's clock gate are black
boxes), ties test_mode and scan_en to 0, propagates the constants and writes the netlist of generic cells.
For each reset pin this script then finds every register that the pin clears or sets
asynchronously, directly or through another such register's output, and every signal that such a
register or the pin reaches through logic. A register that the pin does not clear in this way,
but whose data, enable, synchronous reset or clock one of those signals reaches, can take a mix
of old and new values when the pin falls close to its clock edge: it is reported, and the check
fails. So does a black box (an SRAM or a clock gate) with such an input. Only the first
stage of a synchronizer, which samples a reset level by design, is allowed to take one.

PATCH applies a fault from tests/faults to a copy of the RTL first.
"""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib",
]
TOP = "mda_top"
TIED_LOW = ["test_mode", "scan_en"]
RESET_PINS = ["rst_n", "axi_rst_n"]
# Synchronizer first stages: they sample a reset level on purpose (two stages follow it).
SYNCHRONIZER_STAGES = {"u_core_reset.stages[0]", "u_register_ready.stages[0]", "u_core_ready.stages[0]"}

ASYNC_PORTS = {"ARST", "SET", "CLR", "ALOAD", "AD"}
REGISTER_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
                  "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}


def fail(message):
    print("RESET CROSSING FAIL: " + message)
    sys.exit(1)


def patched_copy(files, patch, work):
    copy_root = work / "patched"
    shutil.rmtree(copy_root, ignore_errors=True)
    copies = []
    for name in files:
        source = pathlib.Path(name).resolve()
        target = copy_root / source.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copies.append(target)
    result = subprocess.run(["patch", "-p1", "-d", str(copy_root), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail("patch did not apply: " + result.stderr.strip())
    return copies


def elaborate(files, work):
    netlist = work / "function_mode.json"
    netlist.unlink(missing_ok=True)
    commands = [" ".join(["read_liberty", "-lib"] + [str(path) for path in LIBERTY])]
    commands.append(" ".join(["read_slang", "--top", TOP] + [str(path) for path in files]))
    commands += [
        "hierarchy -check -top " + TOP,
        "proc",
        "flatten",
        "delete -port " + " ".join(TOP + "/" + name for name in TIED_LOW),
        "cd " + TOP,
    ]
    commands += ["connect -set %s 1'b0" % name for name in TIED_LOW]
    commands += ["cd ..", "opt -full", "opt_clean", "write_json " + str(netlist)]
    script = work / "function_mode.ys"
    script.write_text("\n".join(commands) + "\n")
    log = work / "yosys.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        fail("yosys failed (exit %d), see %s" % (result.returncode, log))
    return json.loads(netlist.read_text())


def bit_names(module):
    """The best name of each net bit: a name without '$' where there is one."""
    names = {}
    for name, net in module["netnames"].items():
        hidden = name.startswith("$") or net.get("hide_name", 0)
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if width == 1 else "%s[%d]" % (name, index + offset)
            if bit not in names or (names[bit][0] and not hidden):
                names[bit] = (hidden, label)
    return {bit: label for bit, (hidden, label) in names.items()}


def analyse(module, pin):
    cells = module["cells"]
    port_bits = module["ports"][pin]["bits"]
    tainted = set(port_bits)
    cleared = set()  # registers that the pin clears or sets asynchronously
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            directions = cell.get("port_directions", {})
            connections = cell["connections"]
            kind = cell["type"]
            if kind in REGISTER_TYPES:
                if name in cleared:
                    continue
                if any(bit in tainted for port in ASYNC_PORTS for bit in connections.get(port, [])):
                    cleared.add(name)
                    tainted.update(bit for bit in connections["Q"] if not isinstance(bit, str))
                    changed = True
                continue
            inputs = [bit for port, bits in connections.items() if directions.get(port) != "output" for bit in bits]
            if any(bit in tainted for bit in inputs):
                for port, bits in connections.items():
                    if directions.get(port) == "output":
                        new = {bit for bit in bits if not isinstance(bit, str)} - tainted
                        if new:
                            tainted.update(new)
                            changed = True
    return tainted, cleared


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in args.rtl + [str(path) for path in LIBERTY] if not pathlib.Path(path).is_file()]
    if missing:
        fail("missing " + " ".join(missing))
    files = patched_copy(args.rtl, args.patch, work) if args.patch else [pathlib.Path(path) for path in args.rtl]

    design = elaborate(files, work)
    if TOP not in design["modules"]:
        fail("no module %s in the elaborated netlist" % TOP)
    module = design["modules"][TOP]
    names = bit_names(module)
    for pin in RESET_PINS + TIED_LOW:
        if pin in TIED_LOW:
            if pin in module["ports"]:
                fail("%s is still a port after tying it low" % pin)
        elif pin not in module["ports"]:
            fail("no reset pin %s" % pin)
    registers = [name for name, cell in module["cells"].items() if cell["type"] in REGISTER_TYPES]
    print("elaborated %s in function mode: %d cells, %d registers" % (TOP, len(module["cells"]), len(registers)))

    def label(cell):
        bits = [bit for bit in cell["connections"].get("Q", []) if not isinstance(bit, str)]
        labels = sorted({names.get(bit, str(bit)).split("[")[0] for bit in bits})
        return ", ".join(labels) if labels else "?"

    faults = 0
    for pin in RESET_PINS:
        tainted, cleared = analyse(module, pin)
        cleared_labels = sorted({label(module["cells"][name]) for name in cleared})
        bit_count = sum(len(module["cells"][name]["connections"]["Q"]) for name in cleared)
        print("%s: clears %d register bits asynchronously: %s" % (pin, bit_count, "; ".join(cleared_labels) or "none"))
        allowed, victims, boxes = [], [], []
        for name, cell in module["cells"].items():
            connections = cell["connections"]
            if cell["type"] in REGISTER_TYPES:
                if name in cleared:
                    continue
                # Data bit i feeds output bit i alone; the clock, enable and synchronous reset feed every bit.
                shared = sorted(port for port, bits in connections.items()
                                if port not in ASYNC_PORTS | {"Q", "D"} and any(bit in tainted for bit in bits))
                data = connections.get("D", [])
                for index, bit in enumerate(connections["Q"]):
                    ports = shared + (["D"] if index < len(data) and data[index] in tainted else [])
                    if not ports or isinstance(bit, str):
                        continue
                    text = names.get(bit, "%s bit %d" % (name, index))
                    (allowed if text in SYNCHRONIZER_STAGES else victims).append("%s (%s)" % (text, "/".join(ports)))
            else:
                directions = cell.get("port_directions", {})
                ports = sorted(port for port, bits in connections.items()
                               if directions.get(port) == "input" and any(bit in tainted for bit in bits))
                if ports and cell["type"].startswith("$"):
                    continue
                if ports:
                    boxes.append("%s %s (%s)" % (cell["type"], name, "/".join(ports[:6]) + (" ..." if len(ports) > 6 else "")))
        outputs = sorted(port for port, data in module["ports"].items()
                         if data["direction"] == "output" and any(bit in tainted for bit in data["bits"]))
        print("%s: reaches the outputs %s" % (pin, ", ".join(outputs) or "none"))
        for text in allowed:
            print("%s: synchronizer first stage, allowed: %s" % (pin, text))
        for text in victims:
            print("%s: REGISTER NOT CLEARED BY IT TAKES ITS ASSERTION: %s" % (pin, text))
        for text in boxes:
            print("%s: BLACK BOX INPUT TAKES ITS ASSERTION: %s" % (pin, text))
        faults += len(victims) + len(boxes)
        expected = {"u_core_reset.stages[0]"} if pin == "rst_n" else {"u_register_ready.stages[0]"}
        seen = {text.split(" (")[0] for text in allowed}
        if not expected <= seen:
            print("%s: the synchronizer stage %s was not found taking it" % (pin, ", ".join(sorted(expected - seen))))
            faults += 1
    if faults:
        fail("%d registers or black-box inputs take an asynchronous reset assertion that does not clear them" % faults)
    print("RESET CROSSING PASS: no register or black box takes an asynchronous reset assertion except the "
          "synchronizers' first stages")


if __name__ == "__main__":
    main()
