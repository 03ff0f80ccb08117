#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (design and units and area):
        sys.exit(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    scale = int(units[1])
    die = [int(value) / scale for value in area.groups()]
    return text, design[1], scale, die


def components(text, scale, sizes):
    """Placed instances of the masters in sizes, as (name, box) in um."""
    found = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, low = int(x) / scale, int(y) / scale
            found.append((name.replace("\\", ""), (left, low, left + width, low + height)))
    return found


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                               Path(lef).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def special_wires(text, scale, nets, layers):
    """{(net, layer): [box]} of the straight special wires, in um."""
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    wires = {}
    if not section:
        return wires
    for body in section[1].split(";"):
        head = re.match(r"\s*-\s+(\S+)", body)
        if not head or head[1] not in nets:
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*(?:\s*\(\s*[-\d*]+\s+[-\d*]+\s*\)){2})", body):
            if layer not in layers:
                continue
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            (x0, y0), (x1, y1) = coords
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
            half = int(width) / scale / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            wires.setdefault((head[1], layer), []).append(box)
    return wires


# A fixed pitch over the whole outline from (first, first), with VDD where row plus column is even.
# A bump is kept where its pad lies wholly inside the die.
def bump_array(die, pitch, first, pad, power, ground):
    left, low, right, high = die
    bumps = []
    row, y = 0, low + first
    while y + pad / 2 <= high + 1e-9:
        column, x = 0, left + first
        while x + pad / 2 <= right + 1e-9:
            if x - pad / 2 >= left - 1e-9 and y - pad / 2 >= low - 1e-9:
                net = power if (row + column) % 2 == 0 else ground
                bumps.append({"bump": f"B{row}_{column}", "net": net, "x_um": round(x, 3), "y_um": round(y, 3),
                              "row": row, "column": column})
            column, x = column + 1, x + pitch
        row, y = row + 1, y + pitch
    return bumps


def feed_points(bumps, wires, pad, strap_layer, cross_layer):
    """Points on the strap layer under each pad, where the net's straps of both layers cross."""
    points = {}
    for bump in bumps:
        net, x, y = bump["net"], bump["x_um"], bump["y_um"]
        pad_box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        columns = sorted({round((box[0] + box[2]) / 2, 3) for box in wires.get((net, strap_layer), [])
                          if box[0] < pad_box[2] and box[2] > pad_box[0]})
        rows = sorted({round((box[1] + box[3]) / 2, 3) for box in wires.get((net, cross_layer), [])
                       if box[1] < pad_box[3] and box[3] > pad_box[1]})
        for px in columns:
            for py in rows:
                inside = pad_box[0] <= px <= pad_box[2] and pad_box[1] <= py <= pad_box[3]
                on_strap = any(box[0] <= px <= box[2] and box[1] <= py <= box[3] for box in wires[(net, strap_layer)])
                on_cross = any(box[0] <= px <= box[2] and box[1] <= py <= box[3] for box in wires[(net, cross_layer)])
                if inside and on_strap and on_cross:
                    points.setdefault(net, []).append((px, py))
    return points


def picture(path, die, bumps, pad, blocks, power, height=None):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bump_map")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "block", "power", "ground", "text"), 1)}

    def box(values):
        return db.DBox(*values)

    def label(text, x, y, centred=True):
        shape = db.DText(text, x, y)
        shape.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        shape.valign = db.VAlign.VAlignCenter
        return shape

    top.shapes(layers["die"]).insert(box(die))
    rows = sorted({bump["y_um"] for bump in bumps})
    for name, outline in blocks:
        top.shapes(layers["block"]).insert(box(outline))
        # Block names sit at the left edge, in the lowest gap between two bump rows
        gaps = [(low + high) / 2 for low, high in zip(rows, rows[1:]) if outline[1] + pad < (low + high) / 2 < outline[3] - pad]
        if gaps:
            top.shapes(layers["text"]).insert(label(name, outline[0] + 3, gaps[0], centred=False))
        else:
            top.shapes(layers["text"]).insert(label(name, (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2))
    for bump in bumps:
        x, y = bump["x_um"], bump["y_um"]
        kind = "power" if bump["net"] == power else "ground"
        top.shapes(layers[kind]).insert(db.DPolygon(db.DBox(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)).round_corners(0, pad / 2, 32))
        top.shapes(layers["text"]).insert(label(bump["net"], x, y))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colors = {"die": 0x000000, "block": 0x606060, "power": 0xd03030, "ground": 0x3050d0, "text": 0x000000}
    for name, index in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.frame_color = colors[name]
        node.fill_color = colors[name]
        node.dither_pattern = 1 if name in ("die", "block", "text") else 0
        node.width = 2 if name == "die" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    if height:
        width = int(height * (die[2] - die[0]) / (die[3] - die[1]))
    else:
        width = 800
        height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(str(path), width, height)


def main():
    parser = argparse.ArgumentParser(description="Bump map of a die, with its picture and the sign-off feed points.")
    parser.add_argument("def_file", help="DEF with the die outline; its supply straps give the feed points")
    parser.add_argument("--out", required=True, help="folder for the map, picture and source files")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--first", type=float, default=25.0, help="centre of the first bump from the lower-left corner")
    parser.add_argument("--pad", type=float, default=20.0, help="pad opening over the straps")
    parser.add_argument("--layer", default="M9", help="layer that the bumps land on")
    parser.add_argument("--cross-layer", default="M8", help="strap layer below, whose crossings give the feed points")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--volts", type=float, default=0.7, help="supply for the analysis source files")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros to draw")
    parser.add_argument("--sources", action="store_true", help="also write the feed points for sign-off (needs straps in the DEF)")
    parser.add_argument("--no-picture", action="store_true")
    parser.add_argument("--image-height", type=int, help="height of the picture in pixels; default 800 pixels wide")
    args = parser.parse_args()

    text, design, scale, die = read_def(args.def_file)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bumps = bump_array(die, args.pitch, args.first, args.pad, args.power, args.ground)
    if not bumps:
        sys.exit(f"no bump fits in the die {die}")

    with open(out / f"{design}_bumps.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, ["bump", "net", "x_um", "y_um", "row", "column", "pad_um", "layer"])
        writer.writeheader()
        for bump in bumps:
            writer.writerow(bump | {"pad_um": args.pad, "layer": args.layer})
    for net, volts in ((args.power, args.volts), (args.ground, 0.0)):
        with open(out / f"{design}_{net}.vsrc", "w") as stream:
            for bump in (bump for bump in bumps if bump["net"] == net):
                stream.write(f"{bump['x_um']},{bump['y_um']},{args.pad},{volts}\n")
    counts = {net: sum(bump["net"] == net for bump in bumps) for net in (args.power, args.ground)}
    print(f"{design}: die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {len(bumps)} bumps "
          f"({counts[args.power]} {args.power}, {counts[args.ground]} {args.ground}) at {args.pitch:g} um")

    if args.sources:
        wires = special_wires(text, scale, {args.power, args.ground}, {args.layer, args.cross_layer})
        points = feed_points(bumps, wires, args.pad, args.layer, args.cross_layer)
        missing = [bump["bump"] for bump in bumps if not any(
            abs(px - bump["x_um"]) <= args.pad / 2 and abs(py - bump["y_um"]) <= args.pad / 2
            for px, py in points.get(bump["net"], []))]
        if missing:
            sys.exit(f"no strap crossing of its own net under bumps {', '.join(missing)}")
        with open(out / f"{design}_sources.toml", "w") as stream:
            stream.write(f"# Generated by scripts/bumpmap.py from {Path(args.def_file).name}: the crossings of each net's\n"
                         f"# {args.layer} and {args.cross_layer} straps under every {args.pad:g} um pad of that net.\n[power]\n")
            for net in (args.power, args.ground):
                stream.write(f"sources.{net} = [\n")
                stream.write(",\n".join(f'  ["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in points[net]))
                stream.write("\n]\n")
        print(f"feed points: " + ", ".join(f"{len(points[net])} for {net}" for net in (args.power, args.ground)))

    if not args.no_picture:
        blocks = components(text, scale, macro_sizes(args.lef)) if args.lef else []
        picture(out / f"{design}_bumps.png", die, bumps, args.pad, blocks, args.power, args.image_height)


if __name__ == "__main__":
    main()
