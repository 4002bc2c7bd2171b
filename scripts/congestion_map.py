#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy as np

from layout_reader import read_def, read_lef


def track_density(path, layers):
    # tracks of each layer across its preferred direction, per database unit,
    # summed over the layer's track patterns
    density = {}
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", open(path).read(), re.M):
        if layer in layers and (axis == "Y") == (layers[layer] == "horizontal"):
            density[layer] = density.get(layer, 0.0) + 1.0 / int(step)
    missing = sorted(set(layers) - set(density))
    if missing:
        sys.exit(f"{path}: no tracks for {' '.join(missing)}")
    return density


def read_guides(path):
    guides = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5:
            guides.append((*map(int, fields[:4]), fields[4]))
    if not guides:
        sys.exit(f"{path}: no global route guides")
    return guides


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def colour(ratio):
    # blue below half the tracks, through green and yellow to orange at all of
    # them, and red beyond
    if ratio > 1.0:
        return (220, 30, 30)
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 160, 60)), (0.8, (230, 210, 40)), (1.0, (240, 140, 30))]
    ratio = max(ratio, 0.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(a + share * (b - a) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--horizontal", nargs="+", required=True)
    parser.add_argument("--vertical", nargs="+", required=True)
    parser.add_argument("--macro-layers", nargs="+", required=True)
    parser.add_argument("--adjustment", type=float, required=True)
    parser.add_argument("--scale", type=int, default=6)
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    layout = read_def(arguments.layout, wires=False)
    layers = {name: "horizontal" for name in arguments.horizontal} | {name: "vertical" for name in arguments.vertical}
    density = track_density(arguments.layout, layers)
    guides = read_guides(arguments.guides)

    # gcell grid from the smallest guide box
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in guides if x2 > x1 and y2 > y1)
    units = layout.units
    x0, y0, x1, y1 = (round(value * units) for value in layout.die)
    columns = -(-(x1 - x0) // gcell)
    rows = -(-(y1 - y0) // gcell)

    # edge usage: a span crosses the edge between each pair of its gcells
    usage = {"horizontal": np.zeros((rows, columns)), "vertical": np.zeros((rows, columns))}
    for gx1, gy1, gx2, gy2, layer in guides:
        direction = layers.get(layer)
        if direction is None:
            continue
        c1, c2 = (gx1 - x0) // gcell, (gx2 - x0 - 1) // gcell
        r1, r2 = (gy1 - y0) // gcell, (gy2 - y0 - 1) // gcell
        if direction == "horizontal" and c2 > c1:
            usage[direction][r1:r2 + 1, c1:c2] += 1
        elif direction == "vertical" and r2 > r1:
            usage[direction][r1:r2, c1:c2 + 1] += 1

    # capacity of each edge, less the layers that the macros block
    blocked = np.zeros((rows, columns))
    macros = []
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None or not master.is_block or component.x is None:
            continue
        width, height = master.width, master.height
        if component.orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = [round(component.x * units), round(component.y * units),
               round((component.x + width) * units), round((component.y + height) * units)]
        macros.append(box)
        # share of each gcell that the macro covers
        lows_y = y0 + gcell * np.arange(rows)
        lows_x = x0 + gcell * np.arange(columns)
        cover_y = np.clip(np.minimum(lows_y + gcell, box[3]) - np.maximum(lows_y, box[1]), 0, gcell) / gcell
        cover_x = np.clip(np.minimum(lows_x + gcell, box[2]) - np.maximum(lows_x, box[0]), 0, gcell) / gcell
        blocked = np.maximum(blocked, cover_y[:, None] * cover_x[None, :])
    ratio = np.zeros((rows, columns))
    for direction in ("horizontal", "vertical"):
        free = sum(gcell * density[layer] for layer, kind in layers.items() if kind == direction and layer not in arguments.macro_layers)
        shared = sum(gcell * density[layer] for layer, kind in layers.items() if kind == direction and layer in arguments.macro_layers)
        capacity = np.floor((free + shared * (1.0 - blocked)) * (1.0 - arguments.adjustment))
        ratio = np.maximum(ratio, usage[direction] / np.maximum(capacity, 1.0))

    # picture, north up, macros outlined
    scale = arguments.scale
    pixels = np.zeros((rows * scale, columns * scale, 3))
    for row in range(rows):
        for column in range(columns):
            top = (rows - 1 - row) * scale
            pixels[top:top + scale, column * scale:(column + 1) * scale] = colour(ratio[row, column])
    for box in macros:
        left, right = (box[0] - x0) * scale // gcell, (box[2] - x0) * scale // gcell
        bottom, top = (rows * scale) - (box[1] - y0) * scale // gcell, (rows * scale) - (box[3] - y0) * scale // gcell
        pixels[max(top, 0):bottom, [max(left, 0), min(right, columns * scale - 1)]] = 255
        pixels[[max(top, 0), min(bottom, rows * scale) - 1], max(left, 0):right] = 255
    write_png(arguments.image, pixels)

    full = int((ratio >= 1.0).sum())
    over = int((ratio > 1.0).sum())
    print(f"{arguments.image}: {columns} x {rows} gcells of {gcell / units:.2f} um, highest use {ratio.max():.2f} "
          f"of the tracks left after {arguments.adjustment:.0%} kept back, {full} gcells with every track used, "
          f"{over} over")


if __name__ == "__main__":
    main()
