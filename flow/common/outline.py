#!/usr/bin/env python3
"""Size a block's core from its synthesized area at a target utilization, and write the
outline as make variables."""
import argparse
import json
import math
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("count", type=pathlib.Path, help="cell_count.json from cell_count.py")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--utilization", type=float, required=True, help="cells and macros over the core")
parser.add_argument("--margin", type=float, nargs=2, default=(4.8, 3.78), metavar=("X", "Y"))
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()

SITE = 0.48
ROW = 3.78

count = json.loads(arguments.count.read_text())
cell_area = count["outline_area_um2"]
macro_area = count["macro_area_um2"]
margin_x, margin_y = arguments.margin

core_width = arguments.width - 2 * margin_x
assert abs(core_width / SITE - round(core_width / SITE)) < 1e-6, "core width off the site grid"
needed = (cell_area + macro_area) / arguments.utilization
rows = math.ceil(needed / core_width / ROW)
core_height = rows * ROW
die_height = core_height + 2 * margin_y
utilization = (cell_area + macro_area) / (core_width * core_height)

derivation = [
    f"cell area                   {cell_area:12.1f} um2  ({count['unbuffered_cells']} cells without buffers,"
    f" {count['flops']} flops as scan flops)",
    f"macro area                  {macro_area:12.1f} um2  ({count['macros']} macros)",
    f"core area at {arguments.utilization:.0%}           {needed:12.1f} um2",
    f"core width                  {core_width:12.2f} um   (die {arguments.width:.2f} less 2 x {margin_x})",
    f"core height                 {core_height:12.2f} um   ({rows} rows of {ROW})",
    f"die                         {arguments.width:.2f} x {die_height:.2f} um",
    f"utilization                 {utilization:12.2%}",
]
print("\n".join(derivation))

core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
arguments.out.write_text(
    "".join(f"# {line}\n" for line in derivation)
    + f"export DIE_AREA = 0 0 {arguments.width:.2f} {die_height:.2f}\n"
    + "export CORE_AREA = " + " ".join(f"{value:.2f}" for value in core) + "\n")
