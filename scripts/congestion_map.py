#!/usr/bin/env python3
"""Congestion map of a global route, from the gcell table that scripts/congestion_map.tcl writes.

Each gcell's use is the tracks taken by wires and blockages over the router's tracks, summed over the signal layers
of one direction. The picture has two panels, the horizontal layers above (on a tall die, left of) the vertical layers, with the
hard blocks in grey (their layers are blocked, so they read 100%) and a colour scale from 0 to 100% at the bottom.
The report gives, for the gcells clear of the hard blocks, how many are at or above 80, 90 and 100%, the same in
bands across the die's long side, and the gcells at or above 90% by 20 um squares, so that a reader can find them in
the picture.
"""
import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def fail(message):
    print(f"congestion-map: {message}")
    sys.exit(1)


def read_table(path):
    die = gcell = None
    layers, blocks = [], []
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            if words[0] == "rows":
                break
            if words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words[0] == "gcell":
                gcell = (int(words[1]), int(words[2]), float(words[3]), float(words[4]))
            elif words[0] == "layer":
                layers.append((words[1], words[2]))
            elif words[0] == "block":
                blocks.append((words[1], [float(value) for value in words[2:6]]))
            else:
                fail(f"{path}: a line that is not understood: {line.strip()[:80]}")
        else:
            fail(f"{path}: no gcell rows")
        if die is None or gcell is None or not layers:
            fail(f"{path}: the die, gcell or layer lines are missing")
        nx, ny = gcell[0], gcell[1]
        values = np.loadtxt(table, ndmin=2)
    if values.shape != (ny, nx * len(layers) * 2):
        fail(f"{path}: {values.shape[0]} rows of {values.shape[1]} values, wanted {ny} of {nx * len(layers) * 2}")
    values = values.reshape(ny, nx, len(layers), 2)
    return die, gcell, layers, blocks, values[..., 0], values[..., 1]


def use_of(capacity, usage, layers, direction):
    index = [number for number, (_, kind) in enumerate(layers) if kind == direction]
    if not index:
        fail(f"no {direction} layer")
    tracks = capacity[..., index].sum(axis=2)
    taken = usage[..., index].sum(axis=2)
    return np.where(tracks > 0, taken / np.maximum(tracks, 1e-9), 1.0), [layers[number][0] for number in index]


# Colour scale: blue at 0, green at 0.5, yellow at 0.8, red at 1 and above
SCALE = [(0.0, (40, 60, 160)), (0.5, (60, 170, 80)), (0.8, (240, 210, 40)), (1.0, (210, 30, 30))]


def colours(use):
    use = np.clip(use, 0.0, 1.0)
    out = np.zeros(use.shape + (3,))
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        part = (use >= low) & (use <= high)
        share = ((use - low) / (high - low))[..., None]
        out[part] = (np.array(low_colour) * (1 - share) + np.array(high_colour) * share)[part]
    return out.astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="gcell table from scripts/congestion_map.tcl")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--area", type=float, default=20.0, help="side of the squares that the report counts by, um")
    parser.add_argument("--along", choices=("x", "y"), help="axis of the report's bands; the die's longer side if not given")
    parser.add_argument("--band", type=float, default=100.0, help="width of the report's bands, um")
    args = parser.parse_args()

    die, (nx, ny, step_x, step_y), layers, blocks, capacity, usage = read_table(args.table)
    if args.along is None:
        args.along = "x" if die[2] - die[0] >= die[3] - die[1] else "y"
    if not blocks:
        fail("no hard block in the table")
    # Gcell centres; the gcells whose centre lies in a hard block are drawn grey, and those that reach into one or lie
    # beside it are left out of the counts, since the router takes the tracks at a block's edge as blocked
    x = die[0] + (np.arange(nx) + 0.5) * step_x
    y = die[1] + (np.arange(ny) + 0.5) * step_y
    blocked = np.zeros((ny, nx), dtype=bool)
    touching = np.zeros((ny, nx), dtype=bool)
    for _, (x0, y0, x1, y1) in blocks:
        blocked |= ((y[:, None] > y0) & (y[:, None] < y1)) & ((x[None, :] > x0) & (x[None, :] < x1))
        touching |= ((y[:, None] + 1.5 * step_y > y0) & (y[:, None] - 1.5 * step_y < y1)) \
            & ((x[None, :] + 1.5 * step_x > x0) & (x[None, :] - 1.5 * step_x < x1))
    free = ~touching

    panels, lines = [], []
    lines.append(f"Congestion of the global route, {nx} x {ny} gcells of {step_x:.3f} x {step_y:.3f} um, "
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; counts leave out the gcells in or beside "
                 f"any of the {len(blocks)} hard blocks")
    lines.append("use = tracks taken by wires and blockages / the router's tracks, summed over the layers of a direction")
    for direction in ("horizontal", "vertical"):
        use, names = use_of(capacity, usage, layers, direction)
        outside = use[free]
        lines.append(f"{direction} ({' '.join(names)}): clear of the hard blocks, mean {outside.mean() * 100:.1f}%, "
                     f"max {outside.max() * 100:.1f}%; gcells at or above 80% {np.count_nonzero(outside >= 0.8)}, "
                     f"90% {np.count_nonzero(outside >= 0.9)}, 100% {np.count_nonzero(outside >= 1.0)} of {outside.size}")
        # Bands across the die's long side
        along = x if args.along == "x" else y
        for start in np.arange(die[0 if args.along == "x" else 1], die[2 if args.along == "x" else 3], args.band):
            inside = free & ((along[None, :] if args.along == "x" else along[:, None]) >= start) \
                & ((along[None, :] if args.along == "x" else along[:, None]) < start + args.band)
            part = use[inside]
            if part.size:
                lines.append(f"  {args.along} {start:.0f} to {start + args.band:.0f} um: mean {part.mean() * 100:.1f}%, "
                             f"max {part.max() * 100:.1f}%, at or above 80% {np.count_nonzero(part >= 0.8)}, "
                             f"90% {np.count_nonzero(part >= 0.9)} of {part.size} gcells")
        # Hot gcells by square, largest count first
        hot = (use >= 0.9) & free
        squares = {}
        for row, column in zip(*np.nonzero(hot)):
            key = (int(x[column] // args.area), int(y[row] // args.area))
            squares[key] = squares.get(key, 0) + 1
        for (sx, sy), count in sorted(squares.items(), key=lambda item: (-item[1], item[0]))[:8]:
            lines.append(f"  {count} gcells at or above 90% in x {sx * args.area:.0f} to {(sx + 1) * args.area:.0f}, "
                         f"y {sy * args.area:.0f} to {(sy + 1) * args.area:.0f} um")
        pixels = colours(use)
        pixels[blocked] = (150, 150, 150)
        panels.append(pixels[::-1])         # north up
    lines.append(f"picture: horizontal layers {'above' if nx >= ny else 'left'}, vertical "
                 f"{'below' if nx >= ny else 'right'}, north up; hard blocks grey; colour from blue (0%) through green "
                 f"(50%) and yellow (80%) to red (100%), with the scale at the bottom")

    # A wide die takes its panels one above the other, a tall one side by side
    if nx >= ny:
        gap = np.full((4, nx, 3), 255, dtype=np.uint8)
        body = np.concatenate([panels[0], gap, panels[1]])
    else:
        gap = np.full((ny, 4, 3), 255, dtype=np.uint8)
        body = np.concatenate([panels[0], gap, panels[1]], axis=1)
    width = body.shape[1]
    space = np.full((4, width, 3), 255, dtype=np.uint8)
    bar = np.repeat(colours(np.linspace(0, 1, width))[None, :, :], 8, axis=0)
    ticks = np.full((4, width, 3), 255, dtype=np.uint8)
    for share in (0.0, 0.5, 0.8, 1.0):
        column = min(width - 1, int(share * (width - 1)))
        ticks[:, max(0, column - 1):column + 1] = 0
    image = np.concatenate([body, space, bar, ticks])
    image = np.repeat(np.repeat(image, args.scale, axis=0), args.scale, axis=1)
    Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    write_png(args.png, image)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
