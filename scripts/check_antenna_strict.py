#!/usr/bin/env python3
"""Antenna ratios on a layout with a stricter copy of the kit's antenna deck.

The kit's antenna deck lets a gate's whole net count as protected once any diffusion joins it,
even where only a higher metal makes that join. During fabrication the lower metals are etched
before the higher metal exists, so their area charges the gate unprotected. The copy written here
counts a layer's area only where a diode is already joined through that layer and the ones below
it, and runs every gate as one without a diode. It reads the hardened lane's and the SRAMs'
layout as drawn, so nets that cross the lane's edge are judged whole, which the abstract that the
router saw could not do.

Ratios up to FAIL_ABOVE are reported but pass: the copy still counts a diode as absent on the
layers below the one that joins it, so a net routed down to a diode on Metal2 through Metal1
alone reads above the kit's limit of 200 on Metal1. Above FAIL_ABOVE the check fails.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECKS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"
KIT_LIMIT = 200.0
FAIL_ABOVE = 220.0

# Each edit must apply exactly once, or the deck has changed and the check cannot be trusted.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
]


def fail(message):
    print("ANTENNA STRICT FAIL: " + message)
    sys.exit(1)


def strict_deck(work):
    source = DECKS / "antenna.drc"
    if not source.is_file():
        fail("missing " + str(source))
    text = source.read_text()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            fail("the kit's antenna deck has %d matches of %r, expected %d" % (made, pattern, count))
    text, made = re.subn(r"^( *)script_dir = .*$", lambda m: "%sscript_dir = '%s'" % (m.group(1), DECKS), text,
                         flags=re.M)
    if made != 1:
        fail("the kit's antenna deck has %d script_dir lines, expected 1" % made)
    # The ratio that each selected gate reached is written with it, so that the report can be read.
    text, made = re.subn(r"(ant_b = ar_all_layers\.selected_if\(\"\(value\('has_diode'\) == 0 && value\('#\{ratio\}'\) "
                         r">= #\{ant_b_ratio\}\)\"\))",
                         lambda m: m.group(1) + ".evaluate(\"put('ratio', value('#{ratio}'))\", {}, true)", text)
    if made != 1:
        fail("the kit's antenna deck has %d Ant.b selections, expected 1" % made)
    deck = work / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def synthetic(path):
    """One gate under a 60 x 60 um Metal1 plate with no diode (ratio about 27,000): the bad input.
    Beside it stands a gate with a small Metal1 pad (ratio under 20), which must pass."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ANTENNA_TEST")
    layers = {name: layout.layer(l, d) for name, (l, d) in
              {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "metal1": (8, 0)}.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(layers[name]).insert(db.DBox(x1, y1, x2, y2))

    for x0, plate in ((0.0, 60.0), (100.0, 0.5)):
        box("activ", x0, 0.0, x0 + 2.0, 1.0)
        box("poly", x0 + 0.935, -0.3, x0 + 1.065, 1.3)
        box("poly", x0 + 0.8, 1.3, x0 + 1.2, 1.8)
        box("cont", x0 + 0.92, 1.47, x0 + 1.08, 1.63)
        box("metal1", x0 + 0.85, 1.4, x0 + 0.85 + max(plate, 0.3), 1.4 + max(plate, 0.3))
    layout.write(str(path))
    return "ANTENNA_TEST"


def read_report(report):
    try:
        tree = ET.parse(report)
    except (OSError, ET.ParseError) as error:
        fail("cannot read the report %s: %s" % (report, error))
    root = tree.getroot()
    cells = {c.findtext("name"): c for c in root.iter("cell")}
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        ratio = None
        for value in values:
            match = re.match(r"\[#ratio\] float: ([0-9.eE+-]+)$", value.strip())
            if match:
                ratio = float(match.group(1))
        box = None
        for value in values:
            match = re.search(r"\((-?[0-9.]+),(-?[0-9.]+)", value)
            if match:
                box = (float(match.group(1)), float(match.group(2)))
                break
        items.append((category, ratio, box))
    return items, len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", help="the top cell (default: the layout's only top cell)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synthetic", action="store_true", help="check the deliberate bad input instead")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = strict_deck(work)
    if args.synthetic:
        gds = work / "antenna_test.gds"
        top = synthetic(gds)
    else:
        if not args.gds:
            fail("no layout given")
        gds = pathlib.Path(args.gds).resolve()
        if not gds.is_file():
            fail("missing " + str(gds))
        top = args.top
    report = work / "antenna_strict.lyrdb"
    log = work / "antenna_strict.log"
    if report.exists():
        report.unlink()
    command = ["klayout", "-b", "-zz", "-r", str(deck), "-rd", "input=%s" % gds, "-rd", "report=%s" % report,
               "-rd", "log=%s" % log, "-rd", "threads=%d" % args.threads, "-rd", "run_mode=deep"]
    if top:
        command += ["-rd", "topcell=%s" % top]
    print("running: " + " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "klayout.out").write_text(result.stdout)
    if result.returncode != 0:
        fail("klayout exited with %d, see %s" % (result.returncode, work / "klayout.out"))
    # KLayout's DRC engine can report an error and still exit with 0.
    if re.search(r"^ERROR:", result.stdout, flags=re.M):
        fail("klayout reported an error, see %s" % (work / "klayout.out"))
    if "DRC Run Report" not in result.stdout and not report.is_file():
        fail("klayout wrote no report")
    items, _ = read_report(report)

    worst = {}
    over = []
    unread = 0
    for category, ratio, box in items:
        if category.startswith("Ant.b_"):
            if ratio is None:
                unread += 1
                continue
            worst[category] = max(worst.get(category, 0.0), ratio)
            if ratio > FAIL_ABOVE:
                over.append((ratio, category, box))
        else:
            over.append((float("inf"), category, box))
    print("layout: %s  top cell: %s" % (gds, top or "(only top cell)"))
    print("items: %d  (Ant.b items without a ratio: %d)" % (len(items), unread))
    for category in sorted(worst):
        count = sum(1 for c, _, _ in items if c == category)
        print("  %-18s %5d gates at %.0f or more, worst ratio %.1f" % (category, count, KIT_LIMIT, worst[category]))
    for ratio, category, box in sorted(over, key=lambda o: -o[0])[:40]:
        print("  over: %-18s ratio %s at %s" % (category, "n/a" if ratio == float("inf") else "%.1f" % ratio, box))
    if unread:
        fail("%d Ant.b items carry no ratio" % unread)
    if over:
        fail("%d items above %.0f or of another rule" % (len(over), FAIL_ABOVE))
    print("ANTENNA STRICT PASS: no gate above a ratio of %.0f (%d between %.0f and %.0f)"
          % (FAIL_ABOVE, len(items), KIT_LIMIT, FAIL_ABOVE))


if __name__ == "__main__":
    main()
