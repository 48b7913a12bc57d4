#!/usr/bin/env python3
"""Static IR drop of the lane and the top added per rail, from the two levels' sign-off reports."""

import argparse
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOTAL_LIMIT_PCT = 3.0   # both levels together, per rail


def fail(message):
    print("IR TOTAL FAIL: " + message)
    sys.exit(1)


def level_limit(design):
    """The level's share of the drop, from its locked limits file."""
    path = ROOT / "signoff" / (design + ".limits.toml")
    try:
        limits = tomllib.loads(path.read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail("no ir_drop_pct in %s: %s" % (path, error))


def rail_drops(path, design):
    """Drop in percent of the supply on each rail, from the items drop/NET of the check ir."""
    if not pathlib.Path(path).is_file():
        fail("missing %s (%s)" % (path, design))
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail("cannot read %s: %s" % (path, error))
    if report.get("top") != design:
        fail("%s is the report of %s, not %s" % (path, report.get("top"), design))
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not check:
        fail("%s has no ir check" % path)
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            fail("%s: %s gives no drop: %r" % (path, name, item.get("text")))
        drops[name[len("drop/"):]] = (float(match.group(1)), item.get("text", ""))
    if not drops:
        fail("%s: the ir check holds no drop per rail (status %s)" % (path, check.get("status")))
    figure = check.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        fail("%s: no figure ir_drop_pct" % path)
    # The items print five significant digits, the figure all of them.
    worst = max(drop for drop, _ in drops.values())
    if abs(float(figure) - worst) > 1e-4 * max(abs(worst), 1e-3):
        fail("%s: ir_drop_pct %.5g is not the worst rail's drop" % (path, float(figure)))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--test-extra-drop", type=float, default=0.0,
                        help="percent added to every lane rail, the deliberate bad input")
    arguments = parser.parse_args()

    levels = [("mda_lane", arguments.lane), ("mda_top", arguments.top)]
    drops = {design: rail_drops(path, design) for design, path in levels}
    if arguments.test_extra_drop:
        print("deliberate test bug: %.3g %% added to every lane rail" % arguments.test_extra_drop)
        drops["mda_lane"] = {net: (drop + arguments.test_extra_drop, text)
                             for net, (drop, text) in drops["mda_lane"].items()}
    if set(drops["mda_lane"]) != set(drops["mda_top"]):
        fail("the levels' rails differ: lane %s, top %s" % (sorted(drops["mda_lane"]), sorted(drops["mda_top"])))

    # SUM PER RAIL
    failures = []
    print("%-6s %10s %10s %10s" % ("rail", "lane (%)", "top (%)", "total (%)"))
    for net in sorted(drops["mda_lane"]):
        lane, top = drops["mda_lane"][net][0], drops["mda_top"][net][0]
        print("%-6s %10.3f %10.3f %10.3f" % (net, lane, top, lane + top))
        if lane + top > TOTAL_LIMIT_PCT:
            failures.append("%s drops %.3f %% over both levels, limit %.1f %%" % (net, lane + top, TOTAL_LIMIT_PCT))
        for design, value in (("mda_lane", lane), ("mda_top", top)):
            limit = level_limit(design)
            if value > limit:
                failures.append("%s drops %.3f %% in %s, its share is %.1f %%" % (net, value, design, limit))
    for design, path in levels:
        for net, (_, text) in sorted(drops[design].items()):
            print("%s %s: %s" % (design, net, text))
    if failures:
        fail("; ".join(failures))
    print("IR TOTAL PASS: every rail within %.1f %% over both levels" % TOTAL_LIMIT_PCT)


if __name__ == "__main__":
    main()
