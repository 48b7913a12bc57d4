#!/usr/bin/env python3
"""Count the cells of a mapped netlist by type, with their Liberty areas."""
import argparse
import collections
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()


def liberty_areas(path):
    areas = {}
    cell = None
    for line in path.read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def module_cells(text, top):
    body = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"cell_count: module {top} not found")
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}
    counts = collections.Counter()
    for found in re.finditer(r"^\s*([\\\w$]+)\s+([\\\S]+)\s*\(", body.group(1), re.M):
        if found.group(1) not in keywords:
            counts[found.group(1)] += 1
    return counts


areas = {}
for path in arguments.liberty:
    areas.update(liberty_areas(path))
counts = module_cells(arguments.netlist.read_text(), arguments.top)
unknown = sorted(set(counts) - set(areas))
if unknown:
    sys.exit(f"cell_count: no Liberty area for {' '.join(unknown)}")

macros = {cell for cell in counts if not cell.startswith("sg13g2_")}
flops = {cell for cell in counts if re.match(r"sg13g2_s?df", cell)}
gates = {cell for cell in counts if "lgcp" in cell}
ties = {cell for cell in counts if cell.startswith("sg13g2_tie")}
buffers = {cell for cell in counts if re.match(r"sg13g2_(buf|dlygate)", cell)}

# A flop is swapped for its scan twin (sg13g2_dfrbpq_1 for sg13g2_sdfrbpq_1) before placement.
scan_area = sum(counts[cell] * areas.get(cell.replace("sg13g2_d", "sg13g2_sd", 1), areas[cell])
                for cell in flops)


def total(cells):
    return sum(counts[cell] for cell in cells), sum(counts[cell] * areas[cell] for cell in cells)


cells, cell_area = total(set(counts) - macros)
scan_cell_area = cell_area - total(flops)[1] + scan_area
summary = {
    "cells": cells,
    "cell_area_um2": round(cell_area, 1),
    "scan_cell_area_um2": round(scan_cell_area, 1),
    # Synthesis buffers are removed at the floorplan (REMOVE_ABC_BUFFERS), so the outline is
    # sized without them.
    "unbuffered_cells": cells - total(buffers)[0],
    "outline_area_um2": round(scan_cell_area - total(buffers)[1], 1),
    "flops": total(flops)[0],
    "clock_gates": total(gates)[0],
    "ties": total(ties)[0],
    "buffers": total(buffers)[0],
    "macros": total(macros)[0],
    "macro_area_um2": round(total(macros)[1], 1),
}

lines = [f"{'cell':32} {'count':>7} {'area_um2':>11}"]
for cell, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
    lines.append(f"{cell:32} {count:7d} {count * areas[cell]:11.1f}")
lines.append("")
lines += [f"{key:32} {value}" for key, value in summary.items()]
arguments.out.write_text("\n".join(lines) + "\n")
arguments.out.with_suffix(".json").write_text(json.dumps(summary, indent=2) + "\n")
print("\n".join(lines[-len(summary):]))
