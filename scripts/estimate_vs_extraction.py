#!/usr/bin/env python3
"""Ratio of extracted to estimated wire capacitance, from scripts/estimate_vs_extraction.tcl.

Prints the count and the median ratio for nets over and under 20 fF of extracted wire, and the
worst ratios with the pins' half perimeter. Fails on a file with no net under both headings.
"""
import re
import statistics
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: estimate_vs_extraction.py FILE")
    text = open(sys.argv[1]).read()
    nets = {}
    for tag, name, body in re.findall(r"^(EXTRACTED|ESTIMATED) (\S+)\n(.*?)(?=^(?:EXTRACTED|ESTIMATED) |\Z)",
                                      text, re.S | re.M):
        wire = re.search(r"Wire capacitance: ([\d.]+)", body)
        if not wire:
            sys.exit(f"{tag} {name}: no wire capacitance")
        pins = [tuple(map(float, p)) for p in re.findall(r"\((\d+), (\d+)\)", body)]
        nets.setdefault(name, {})[tag] = (float(wire.group(1)), pins)
    rows = []
    for name, entry in nets.items():
        if len(entry) != 2:
            continue
        extracted, pins = entry["EXTRACTED"]
        estimated = entry["ESTIMATED"][0]
        xs = [p[0] for p in pins]
        ys = [p[1] for p in pins]
        half = (max(xs) - min(xs) + max(ys) - min(ys)) if pins else 0.0
        rows.append((extracted, estimated, half, name))
    if not rows:
        sys.exit("no net under both headings")
    big = [r for r in rows if r[0] > 0.020]
    small = [r for r in rows if 0.003 < r[0] <= 0.020]
    for label, group in (("over 20 fF", big), ("3 to 20 fF", small)):
        if group:
            ratio = statistics.median(r[0] / max(r[1], 1e-6) for r in group)
            print(f"{label}: {len(group)} nets, median extracted/estimated {ratio:.2f}")
    print("worst by extracted wire (pF extracted, pF estimated, ratio, um half perimeter, driver):")
    for extracted, estimated, half, name in sorted(rows, reverse=True)[:10]:
        print(f"  {extracted:.4f} {estimated:.4f} {extracted / max(estimated, 1e-6):5.2f} {half:6.0f} {name}")


if __name__ == "__main__":
    main()
