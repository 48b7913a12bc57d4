#!/usr/bin/env python3
"""Share of each bank pair's registers and logic that lies within the pair's own rows.

Reads the lines that scripts/pair_cones.tcl writes (cell, pair, x, y in um) and the banks'
rows given as PAIR:BOTTOM:TOP in um. Fails on an empty or unreadable input.
"""
import statistics
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: pair_placement.py CONES PAIR:BOTTOM:TOP ...")
    rows = {}
    for arg in sys.argv[2:]:
        pair, bottom, top = arg.split(":")
        rows[pair] = (float(bottom), float(top))
    ys = {pair: [] for pair in rows}
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"line {number} unreadable: {line.strip()}")
            if fields[1] in ys:
                ys[fields[1]].append(float(fields[3]))
    for pair, values in sorted(ys.items()):
        if not values:
            sys.exit(f"pair {pair}: no cells")
        bottom, top = rows[pair]
        inside = sum(bottom <= y <= top for y in values)
        print(f"pair {pair}: {len(values)} cells, median y {statistics.median(values):.0f} um, "
              f"{100.0 * inside / len(values):.0f}% within y {bottom:.0f} to {top:.0f} um")


if __name__ == "__main__":
    main()
