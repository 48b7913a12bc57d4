#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG with KLayout, for the run records."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="*", default=[], help="macro and partition LEFs beyond the kit's")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default="", help="comma-separated layer names to show; default all")
    arguments = parser.parse_args()

    lefs = [os.path.abspath(path) for path in [
        os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
        os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    ] + arguments.lef]
    for path in lefs:
        if not os.path.exists(path):
            sys.exit("missing LEF " + path)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.add_missing_layers()
    wanted = [name for name in arguments.layers.split(",") if name]
    if wanted:
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            node.visible = any(node.source.startswith(name) for name in wanted)
            iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(arguments.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(arguments.png, arguments.width, height)
    print("wrote %s (%d x %d) of %s, %.1f x %.1f um" % (arguments.png, arguments.width, height, top.name, box.width(),
                                                        box.height()))


if __name__ == "__main__":
    main()
