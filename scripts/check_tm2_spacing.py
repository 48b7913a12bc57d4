#!/usr/bin/env python3
"""Wide TopMetal2 spacing (the kit's TM2.bR) on a layout, power straps and rings included."""

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
TECH = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_NAME = "TopMetal2.drawing"
WIDE_UM = 5.0          # a line wider than this
RUN_UM = 50.0          # side by side for more than this
SPACING_UM = 5.0       # needs at least this much space


def fail(message):
    print("TM2 SPACING FAIL: " + message)
    sys.exit(1)


def kit_layer():
    """TopMetal2's drawing layer and datatype, from the kit's layer properties."""
    properties = TECH / "sg13g2.lyp"
    if not properties.is_file():
        fail("missing " + str(properties))
    text = properties.read_text()
    match = re.search(r"<name>" + re.escape(LAYER_NAME) + r"</name>\s*<source>(\d+)/(\d+)</source>", text)
    if not match:
        fail("no %s in %s" % (LAYER_NAME, properties))
    return int(match.group(1)), int(match.group(2))


def load(path):
    """A GDS or OASIS file as it is, or a DEF with the platform's LEFs and the kit's layer map."""
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        config = options.lefdef_config
        config.map_file = str(TECH / "sg13g2.map")
        config.lef_files = [str(FLOW_HOME / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef")]
        config.read_lef_with_def = False
        options.lefdef_config = config
        options.warn_level = 0
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    if layout.top_cells() == []:
        fail(str(path) + " holds no cell")
    return layout


def synthetic(path, layer):
    """Two 10 um lines 3 um apart over 200 um: the deliberate bad input. Beside them stand three
    legal pairs: wide lines 6 um apart, narrow lines 2.5 um apart and wide lines side by side for
    only 40 um."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_synthetic")
    index = layout.layer(*layer)
    boxes = [
        (0, 0, 200, 10), (0, 13, 200, 23),        # violation
        (0, 100, 200, 110), (0, 116, 200, 126),   # wide, 6 um apart
        (0, 200, 200, 204), (0, 206.5, 200, 210.5),  # narrow, 2.5 um apart
        (300, 0, 340, 10), (300, 13, 340, 23),    # wide, 40 um run
    ]
    for box in boxes:
        cell.shapes(index).insert(db.DBox(*box))
    layout.write(str(path))
    print("deliberate test bug: %s holds one pair of 10 um TopMetal2 lines 3 um apart over 200 um" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", help="GDS, OASIS or DEF of the level")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks2" / "tm2_spacing"))
    parser.add_argument("--allow-empty", action="store_true", help="pass a layout without TopMetal2")
    parser.add_argument("--synthetic", action="store_true", help="check a synthetic layout with one violation")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    layer = kit_layer()
    if arguments.synthetic:
        path = work / "synthetic.gds"
        synthetic(path, layer)
    elif arguments.layout:
        path = pathlib.Path(arguments.layout)
    else:
        fail("give a layout or --synthetic")
    if not path.is_file():
        fail("missing " + str(path))

    # SHAPES
    layout = load(path)
    top = layout.top_cells()
    if len(top) != 1:
        fail("%s has %d top cells" % (path, len(top)))
    top = top[0]
    index = layout.find_layer(*layer)
    metal = db.Region()
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    print("%s, cell %s: %d TopMetal2 polygons on %d/%d" % (path, top.name, metal.count(), layer[0], layer[1]))
    if metal.is_empty() and not arguments.allow_empty:
        fail("no TopMetal2 in " + str(path))

    # CHECK
    # As the kit's deck: the parts of a line wider than the limit survive shrinking and growing by
    # half of it, and every TopMetal2 edge is measured against them. Shielding stays off, because
    # with it the wide part's own outline hides the line beside it and nothing is found.
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    edge_pairs = metal.separation_check(wide, int(round(SPACING_UM / dbu)), False, db.Region.Euclidian, None,
                                        int(round(RUN_UM / dbu)) + 1, None, False)

    # A pair of wide lines is found from either side, so pairs are counted by their box.
    places = {}
    for pair in edge_pairs.each():
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * dbu
        places[(box.left, box.bottom, box.right, box.top)] = (box.center(), pair.distance() * dbu, run)
    print("wider than %.1f um: %d parts; pairs closer than %.1f um over more than %.1f um: %d" % (
        WIDE_UM, wide.count(), SPACING_UM, RUN_UM, len(places)))

    report = work / (path.stem + "_tm2_spacing.txt")
    lines = ["x %.2f y %.2f um: spacing %.2f um, run %.2f um" % (center.x * dbu, center.y * dbu, spacing, run)
             for center, spacing, run in sorted(places.values(), key=lambda item: (item[0].y, item[0].x))]
    report.write_text("".join(line + "\n" for line in lines))
    for line in lines[:20]:
        print("  " + line)
    if len(lines) > 20:
        print("  ... %d more in %s" % (len(lines) - 20, report))
    if places:
        fail("%d TopMetal2 pairs break TM2.bR in %s" % (len(places), path))
    print("TM2 SPACING PASS: %s" % path)


if __name__ == "__main__":
    main()
