import argparse
import os
import re
import sys


def relative(path):
    path = os.path.abspath(path)
    root = os.getcwd()
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "", "shapes": [], "antenna": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "END" and words[1:2] == [pin["name"]]:
                pin = None
                layer = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *[float(value) for value in words[1:5]]))
            elif pin is not None and words[0].startswith("ANTENNA"):
                pin["antenna"].append(words[0])
    if macro is None or size is None:
        sys.exit(f"PIN ORDER FAIL: no macro with a size in {path}")
    return macro, size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    for edge, touches in (("left", x0 == 0), ("right", x1 == width), ("bottom", y0 == 0), ("top", y1 == height)):
        if touches:
            return edge
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.lef):
        sys.exit(f"PIN ORDER FAIL: no abstract {arguments.lef}")
    macro, size, pins = read_lef(arguments.lef)
    source = os.path.join(os.path.dirname(arguments.lef), "source.txt")
    database = relative(open(source).read().strip()) if os.path.isfile(source) else None

    # SIGNAL PINS BY EDGE
    # Vertical edges are ordered from the bottom, horizontal ones from the left.
    edges = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"PIN ORDER FAIL: {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        if edge is None:
            sys.exit(f"PIN ORDER FAIL: {pin['name']} is on no edge")
        layer, x0, y0, x1, y1 = shape
        along = (y0 + y1) / 2 if edge in ("left", "right") else (x0 + x1) / 2
        edges.setdefault(edge, []).append((round(along, 3), pin["name"], pin["direction"].lower(), layer,
                                           round(x1 - x0, 3), round(y1 - y0, 3)))
    if not edges:
        sys.exit("PIN ORDER FAIL: no signal pin")

    order_rows = []
    edge_rows = []
    for edge in ("left", "right", "bottom", "top"):
        if edge not in edges:
            continue
        placed = sorted(edges[edge], key=lambda pin: (pin[0], natural(pin[1])))
        pitches = []
        for index, (position, name, direction, layer, _, _) in enumerate(placed):
            pitch = ""
            if index:
                pitches.append(position - placed[index - 1][0])
                pitch = f"{pitches[-1]:.2f}"
            order_rows.append([edge, index + 1, name, direction, layer, f"{position:.2f}", pitch])
        layers = ", ".join(sorted({pin[3] for pin in placed}))
        sizes = ", ".join(sorted({f"{pin[4]:g} x {pin[5]:g}" for pin in placed}))
        spread = f"{min(pitches):.2f} to {max(pitches):.2f}" if pitches else ""
        edge_rows.append([edge, len(placed), layers, sizes, f"{placed[0][0]:.2f}", f"{placed[-1][0]:.2f}", spread])

    # SUPPLY PINS
    supply_rows = []
    for pin in sorted(pins.values(), key=lambda pin: pin["name"]):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            straps = sorted(shape[1:] for shape in pin["shapes"] if shape[0] == layer)
            widths = {round(x1 - x0, 3) for x0, _, x1, _ in straps}
            centres = [round((x0 + x1) / 2, 3) for x0, _, x1, _ in straps]
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            supply_rows.append([pin["name"], layer, len(straps), ", ".join(f"{w:g}" for w in sorted(widths)),
                                f"{centres[0]:.2f}", f"{centres[-1]:.2f}",
                                ", ".join(f"{s:g}" for s in sorted(steps)) or "--",
                                f"{min(s[1] for s in straps):g} to {max(s[3] for s in straps):g}"])
    if not supply_rows:
        sys.exit("PIN ORDER FAIL: no supply pin")
    antenna = sorted({word for pin in pins.values() for word in pin["antenna"]})

    lines = [f".. Generated by scripts/pin_order.py from the lane abstract of run {arguments.run}",
             f"   ({relative(arguments.lef)}" + (f", written from {database}" if database else "") + "). Do not edit.",
             ""]
    lines += ["Lane pin order", "==============", ""]
    lines += [
        f"The pins of ``{macro}`` ({size[0]:g} x {size[1]:g} um) as they stand in the abstract of run {arguments.run}.",
        "The lane is drawn as lane 0 (R0), so the left edge is its outer edge and the right edge its inner edge.",
        "Positions are pin centres in um along the edge, from the lane's lower left corner, and the pitch is the",
        "distance from the pin before.",
        "",
    ]
    lines += table(["edge", "pins", "layer", "pin (um)", "first", "last", "pitch"], edge_rows) + [""]
    lines += ["Supply pins are straps over the core's full height. Centres are x positions in um.", ""]
    lines += table(["net", "layer", "straps", "width", "first", "last", "pitch", "y (um)"], supply_rows) + [""]
    if antenna:
        lines += [f"The abstract gives antenna figures on its pins ({', '.join(antenna)}).", ""]
    else:
        lines += ["The abstract gives no antenna figures on any pin.", ""]
    lines += ["Signal pins", "-----------", ""]
    lines += table(["edge", "order", "pin", "direction", "layer", "position", "pitch"], order_rows)

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(order_rows)} signal pins on {len(edge_rows)} edges, "
          f"{sum(row[2] for row in supply_rows)} supply straps")


if __name__ == "__main__":
    main()
