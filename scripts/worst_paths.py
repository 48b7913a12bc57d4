#!/usr/bin/env python3
"""Worst path of each given sign-off timing report, without clock-tree cells, for the run records."""

import argparse
import re
import sys

CLOCK_TREE = re.compile(r"(delaybuf|clkbuf|clk_trunk|clk_tap|clk_root|clk_port|clk_gate_copy|clk_split|lane_clock|"
                        r"axi_clock_delay|\(net\)$)")


def worst(path, group):
    text = open(path).read()
    best = None
    for report in re.split(r"(?=^Startpoint:)", text, flags=re.M)[1:]:
        found = re.search(r"^Path Group: (\S+)", report, re.M)
        if group and (not found or (found.group(1) == "asynchronous") != (group == "asynchronous")):
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", report, re.M)
        if not slack:
            sys.exit(f"no slack line in a path of {path}")
        if best is None or float(slack.group(1)) < best[0]:
            best = (float(slack.group(1)), report)
    if best is None:
        sys.exit(f"no path of group {group or 'any'} in {path}")
    return "\n".join(line for line in best[1].split("\n") if not CLOCK_TREE.search(line)).rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("section", nargs="+", help="LABEL=REPORT[:GROUP], GROUP 'asynchronous' or 'synchronous'")
    arguments = parser.parse_args()
    print(arguments.title)
    print("Clock-tree cells and net lines are left out. Written by scripts/worst_paths.py.")
    for section in arguments.section:
        label, _, rest = section.partition("=")
        report, _, group = rest.partition(":")
        print(f"\n== {label}")
        print(worst(report, group))


if __name__ == "__main__":
    main()
