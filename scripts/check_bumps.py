#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

COLUMNS = ["bump", "net", "x_um", "y_um", "row", "column", "pad_um", "layer"]
TOLERANCE = 0.001               # um, the DEF's grid

# Row outline: the array over the 498.24 x 253.44 um die, and the bumps of each rail whose centres lie over a tile.
# The tile's size is its frozen outline, since the top's DEF holds only the tiles' places.
ROWS_ARRAY = (10, 5)            # columns, rows
ROWS_TILE = (121.824, 81.216)   # um
ROWS_TILE_BUMPS = (2, 3)        # per rail and tile
TILE_CELL = "cfg_tile"


class Results:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, name, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}: {text}")
        return ok


def read_map(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        bumps = []
        for row in reader:
            bumps.append({"bump": row["bump"], "net": row["net"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                          "row": int(row["row"]), "column": int(row["column"]), "pad": float(row["pad_um"]),
                          "layer": row["layer"]})
    return bumps


def read_def(path, nets, layer):
    """Die, the nets' straps on the layer and their pins on the layer, all in um."""
    scale = None
    die = None
    straps = {net: [] for net in nets}
    pins = {net: [] for net in nets}
    section = None
    pin_net = None
    port_rects = []
    strap_net = None
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+\w+(?:\s+\w+)?)*\s*"
                      r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

    def place_port(x, y, orient):
        if orient != "N":
            raise ValueError(f"{path}: pin of {pin_net} placed {orient}, only N is read")
        for x0, y0, x1, y1 in port_rects:
            pins[pin_net].append(((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale))

    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise ValueError(f"{path}: DIEAREA is not a rectangle")
                    die = [value / scale for value in values]
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("SPECIALNETS "):
                    section = "specialnets"
                continue
            if text.startswith("END PINS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "pins":
                if text.startswith("- "):
                    found = re.search(r"\+\s+NET\s+(\S+)", text)
                    pin_net = found[1] if found and found[1] in nets else None
                    port_rects = []
                if pin_net is None:
                    continue
                if "+ PORT" in text:
                    port_rects = []
                found = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if found and found[1] == layer:
                    port_rects.append(tuple(int(value) for value in found.groups()[1:]))
                found = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                if found:
                    place_port(int(found[1]), int(found[2]), found[3])
                    port_rects = []
            elif section == "specialnets":
                if text.startswith("- "):
                    strap_net = text.split()[1]
                if strap_net not in nets:
                    continue
                found = wire.search(text)
                if not found or found[1] != layer:
                    continue
                width = int(found[2]) / scale
                x0, y0 = int(found[3]), int(found[4])
                x1 = x0 if found[5] == "*" else int(found[5])
                y1 = y0 if found[6] == "*" else int(found[6])
                x0, y0, x1, y1 = (value / scale for value in (x0, y0, x1, y1))
                if x0 == x1:
                    straps[strap_net].append((x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1)))
                else:
                    straps[strap_net].append((min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2))
    if scale is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return die, straps, pins


def read_tiles(path, size):
    """Outlines of the tile instances in um, by name, from the DEF's COMPONENTS."""
    scale = None
    tiles = {}
    section = False
    place = re.compile(rf"^-\s+(\S+)\s+{TILE_CELL}\s.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = True
            elif text.startswith("END COMPONENTS"):
                break
            elif section:
                found = place.match(text)
                if found:
                    width, height = size if found[4] in ("N", "S", "FN", "FS") else size[::-1]
                    x, y = int(found[2]) / scale, int(found[3]) / scale
                    tiles[found[1]] = (x, y, x + width, y + height)
    return tiles


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=TOLERANCE):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def spans(strap, pad):
    """The strap crosses the whole pad along its own length."""
    if strap[2] - strap[0] < strap[3] - strap[1]:
        return strap[1] <= pad[1] + TOLERANCE and strap[3] >= pad[3] - TOLERANCE and strap[0] < pad[2] and strap[2] > pad[0]
    return strap[0] <= pad[0] + TOLERANCE and strap[2] >= pad[2] - TOLERANCE and strap[1] < pad[3] and strap[3] > pad[1]


def grid_sites(die, pitch, first, pad):
    """Every site of the array whose pad lies wholly inside the die, as (row, column, x, y)."""
    sites = []
    rows = math.floor((die[3] - die[1] - first - pad / 2 + TOLERANCE) / pitch) + 1
    columns = math.floor((die[2] - die[0] - first - pad / 2 + TOLERANCE) / pitch) + 1
    for row in range(rows):
        for column in range(columns):
            x, y = die[0] + first + column * pitch, die[1] + first + row * pitch
            if x - pad / 2 >= die[0] - TOLERANCE and y - pad / 2 >= die[1] - TOLERANCE:
                sites.append((row, column, x, y))
    return sites


# The map's picture draws power bumps red and ground bumps blue
def pixel_kind(argb):
    red, green, blue = (argb >> 16) & 255, (argb >> 8) & 255, argb & 255
    if red > 150 and green < 110 and blue < 110:
        return "power"
    if blue > 150 and red < 110 and green < 140:
        return "ground"
    return "other"


def check_picture(results, path, die, bumps, pitch, first, pad, power):
    import klayout.lay as lay

    image = lay.PixelBuffer.read_png(str(path))
    width, height = image.width(), image.height()

    # The die's black frame gives the scale; everything else lies inside it
    frame = [width, height, -1, -1]
    for y in range(height):
        for x in range(width):
            argb = image.pixel(x, y)
            if max((argb >> 16) & 255, (argb >> 8) & 255, argb & 255) < 60:
                frame = [min(frame[0], x), min(frame[1], y), max(frame[2], x), max(frame[3], y)]
    if frame[2] <= frame[0] or frame[3] <= frame[1]:
        return results.check(False, "picture/frame", f"{path} shows no die outline")
    picture_ratio = (frame[3] - frame[1]) / (frame[2] - frame[0])
    die_ratio = (die[3] - die[1]) / (die[2] - die[0])
    results.check(abs(picture_ratio / die_ratio - 1) < 0.01, "picture/outline",
                  f"die outline {frame[2] - frame[0]} x {frame[3] - frame[1]} px, height over width {picture_ratio:.4f} "
                  f"against the die's {die_ratio:.4f}")

    def kind_at(x, y):
        """Majority colour on a ring inside the pad, clear of its label."""
        kinds = {}
        for step in range(8):
            angle = step * math.pi / 4 + math.pi / 8
            px = frame[0] + (x + 0.6 * pad / 2 * math.cos(angle) - die[0]) / (die[2] - die[0]) * (frame[2] - frame[0])
            py = frame[3] - (y + 0.6 * pad / 2 * math.sin(angle) - die[1]) / (die[3] - die[1]) * (frame[3] - frame[1])
            if 0 <= round(px) < width and 0 <= round(py) < height:
                kind = pixel_kind(image.pixel(round(px), round(py)))
                kinds[kind] = kinds.get(kind, 0) + 1
        return max(kinds, key=kinds.get) if kinds else "other"

    taken = set()
    for bump in bumps:
        expected = "power" if bump["net"] == power else "ground"
        seen = kind_at(bump["x"], bump["y"])
        results.check(seen == expected, f"picture/{bump['bump']}",
                      f"{bump['net']} bump at ({bump['x']:g}, {bump['y']:g}) shows as {seen} in the picture")
        taken.add((round((bump["y"] - die[1] - first) / pitch), round((bump["x"] - die[0] - first) / pitch)))

    # Sites of the array that the map leaves empty must be empty in the picture too
    for row in range(-1, max(bump["row"] for bump in bumps) + 2):
        for column in range(-1, max(bump["column"] for bump in bumps) + 2):
            if (row, column) in taken:
                continue
            x, y = die[0] + first + column * pitch, die[1] + first + row * pitch
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                continue
            seen = kind_at(x, y)
            results.check(seen == "other", f"picture/site_{row}_{column}",
                          f"the picture shows a {seen} bump at ({x:g}, {y:g}), where the map has none")
    return True


def main():
    parser = argparse.ArgumentParser(description="Bump map against the bump rules and the straps and pins of the layout.")
    parser.add_argument("map", help="bump map (CSV)")
    parser.add_argument("picture", help="picture of the bump map (PNG)")
    parser.add_argument("def_file", help="the top's final DEF")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--first", type=float, default=25.0, help="centre of the first bump from the lower-left corner")
    parser.add_argument("--pad", type=float, default=20.0, help="pad opening")
    parser.add_argument("--layer", default="M9", help="top supply layer, which the bumps land on")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()
    nets = (args.power, args.ground)
    outline = os.environ.get("OUTLINE") or "stacks"
    if outline not in ("stacks", "rows"):
        print(f"FAIL input: OUTLINE is stacks or rows, not {outline}")
        sys.exit(2)

    missing = [path for path in (args.map, args.picture, args.def_file) if not Path(path).is_file() or Path(path).stat().st_size == 0]
    for path in missing:
        print(f"FAIL input: {path} is missing or empty")
    if missing:
        sys.exit(2)
    try:
        bumps = read_map(args.map)
        die, straps, pins = read_def(args.def_file, nets, args.layer)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL input: {error}")
        sys.exit(2)
    results = Results()
    results.check(bool(bumps), "map/bumps", f"{args.map} lists no bump")
    for net in nets:
        results.check(bool(straps[net]), f"def/straps_{net}", f"{args.def_file} has no {net} straps on {args.layer}")
    if results.failed:
        sys.exit(1)

    # ARRAY
    names = [bump["bump"] for bump in bumps]
    places = [(bump["row"], bump["column"]) for bump in bumps]
    results.check(len(set(names)) == len(names), "map/names", "bump names repeat")
    results.check(len(set(places)) == len(places), "map/sites", "two bumps share a row and column")
    for bump in bumps:
        name = bump["bump"]
        x = die[0] + args.first + bump["column"] * args.pitch
        y = die[1] + args.first + bump["row"] * args.pitch
        results.check(abs(bump["x"] - x) <= TOLERANCE and abs(bump["y"] - y) <= TOLERANCE, f"pitch/{name}",
                      f"at ({bump['x']:g}, {bump['y']:g}), row {bump['row']} and column {bump['column']} "
                      f"put it at ({x:g}, {y:g})")
        net = args.power if (bump["row"] + bump["column"]) % 2 == 0 else args.ground
        results.check(bump["net"] == net, f"alternation/{name}",
                      f"{bump['net']} at row {bump['row']}, column {bump['column']}, where {net} belongs")
        results.check(bump["layer"] == args.layer, f"layer/{name}", f"on {bump['layer']}, not {args.layer}")
        results.check(abs(bump["pad"] - args.pad) <= TOLERANCE, f"pad/{name}", f"pad {bump['pad']:g} um, not {args.pad:g}")

        # STRAPS AND PINS
        half = bump["pad"] / 2
        pad = (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)
        results.check(inside(pad, die), f"inside/{name}", f"pad {pad} reaches outside the die {die}")
        own = [strap for strap in straps.get(bump["net"], []) if spans(strap, pad)]
        results.check(bool(own), f"strap/{name}",
                      f"no {bump['net']} strap on {args.layer} crosses the pad at ({bump['x']:g}, {bump['y']:g})")
        own_pins = [pin for pin in pins.get(bump["net"], []) if inside(pin, pad)]
        results.check(bool(own_pins), f"pins/{name}",
                      f"the layout has no {bump['net']} pin on {args.layer} under the pad at ({bump['x']:g}, {bump['y']:g})")
        other = [pin for net in nets if net != bump["net"] for pin in pins[net] if overlaps(pin, pad)]
        results.check(not other, f"other_net/{name}",
                      f"{len(other)} pins of another net lie under the {bump['net']} pad at ({bump['x']:g}, {bump['y']:g})")

    # Every supply pin of the layout must lie under a pad of its own net
    for net in nets:
        pads = [(bump["x"] - bump["pad"] / 2, bump["y"] - bump["pad"] / 2, bump["x"] + bump["pad"] / 2,
                 bump["y"] + bump["pad"] / 2) for bump in bumps if bump["net"] == net]
        stray = [pin for pin in pins[net] if not any(inside(pin, pad) for pad in pads)]
        results.check(bool(pins[net]), f"pins/{net}", f"the layout has no {net} pins on {args.layer}")
        results.check(not stray, f"pins/{net}_stray",
                      f"{len(stray)} {net} pins lie under no {net} bump of the map, the first at {stray[:1]}")

    # COUNT PER RAIL
    sites = grid_sites(die, args.pitch, args.first, args.pad)
    listed = set(places)
    empty = [(row, column) for row, column, _, _ in sites if (row, column) not in listed]
    results.check(not empty, "array/complete", f"{len(empty)} sites inside the die have no bump, the first {empty[:3]}")
    for net in nets:
        expected = sum(1 for row, column, _, _ in sites if (net == args.power) == ((row + column) % 2 == 0))
        count = sum(1 for bump in bumps if bump["net"] == net)
        results.check(count == expected, f"count/{net}", f"{count} bumps, the die of {die[2] - die[0]:g} x "
                      f"{die[3] - die[1]:g} um takes {expected}")

    # ROW OUTLINE
    if outline == "rows":
        columns = sorted({bump["column"] for bump in bumps})
        rows = sorted({bump["row"] for bump in bumps})
        results.check(columns == list(range(ROWS_ARRAY[0])) and rows == list(range(ROWS_ARRAY[1])), "array/shape",
                      f"{len(columns)} columns by {len(rows)} rows, the row outline takes {ROWS_ARRAY[0]} by {ROWS_ARRAY[1]}")
        try:
            tiles = read_tiles(args.def_file, ROWS_TILE)
        except (OSError, ValueError, TypeError) as error:
            tiles = {}
            print(f"FAIL input: {error}")
        results.check(len(tiles) == 8, "tiles/found", f"{len(tiles)} instances of {TILE_CELL} in {args.def_file}, 8 expected")
        low, high = ROWS_TILE_BUMPS
        for name in sorted(tiles, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            box = tiles[name]
            over = [bump for bump in bumps if box[0] <= bump["x"] <= box[2] and box[1] <= bump["y"] <= box[3]]
            for net in nets:
                count = sum(1 for bump in over if bump["net"] == net)
                results.check(low <= count <= high, f"tiles/{name}_{net}",
                              f"{count} {net} bumps over {name} at ({box[0]:g}, {box[1]:g}), {low} to {high} wanted")

    # PICTURE
    try:
        check_picture(results, args.picture, die, bumps, args.pitch, args.first, args.pad, args.power)
    except (ImportError, OSError, RuntimeError, ValueError) as error:
        results.check(False, "picture/read", f"{args.picture}: {error}")

    counts = ", ".join(f"{sum(1 for bump in bumps if bump['net'] == net)} {net}" for net in nets)
    summary = f"{len(bumps)} bumps ({counts}) on a {args.pitch:g} um pitch, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um"
    if results.failed:
        print(f"check-bumps: {results.failed} of {results.passed + results.failed} checks failed; {summary}")
        sys.exit(1)
    print(f"check-bumps: {results.passed} checks passed; {summary}")


if __name__ == "__main__":
    main()
