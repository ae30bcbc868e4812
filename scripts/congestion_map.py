#!/usr/bin/env python3
# ===========================================================================
# congestion_map.py : route guide demand map of a global route
# ===========================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy

# Signal track pitches of the kit's routing layers, in um
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_die(def_path):
    with open(def_path) as handle:
        text = handle.read(2_000_000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not area:
        raise ValueError(f"{def_path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    return units, points


def read_guides(path):
    guides = []
    with open(path) as handle:
        inside = False
        for line in handle:
            line = line.strip()
            if line == "(":
                inside = True
            elif line == ")":
                inside = False
            elif inside:
                fields = line.split()
                if len(fields) == 5 and fields[4] in PITCH:
                    guides.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not guides:
        raise ValueError(f"{path}: no route guide on M2 to M7")
    return guides


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(value):
    # Blue through green and yellow to red at 100%, dark red above
    stops = [(0.0, (20, 20, 60)), (0.5, (30, 160, 60)), (0.8, (230, 220, 40)), (1.0, (230, 40, 30)),
             (1.3, (120, 0, 0))]
    value = max(0.0, min(value, 1.3))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Route guide demand against track supply, by area")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--adjust", nargs="*", default=[], help="LAYER SHARE pairs held back from routing")
    parser.add_argument("--bin", type=float, default=5.0, help="map cell in um")
    parser.add_argument("--area", nargs="*", default=[], help="NAME=x1,y1,x2,y2 areas to report, in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=4, help="pixels a map cell")
    args = parser.parse_args()

    units, points = read_die(args.def_path)
    width = max(x for x, _ in points) / units
    height = max(y for _, y in points) / units
    adjust = dict(zip(args.adjust[0::2], map(float, args.adjust[1::2])))
    columns = int(numpy.ceil(width / args.bin))
    rows = int(numpy.ceil(height / args.bin))
    demand = numpy.zeros((rows, columns))
    supply = numpy.zeros((rows, columns))

    # Supply: the tracks of every layer that cross a map cell, less the share held back
    for layer, pitch in PITCH.items():
        supply += args.bin / pitch * (1.0 - adjust.get(layer, 0.0))

    # Demand: each guide takes one track of its layer along its length
    for x1, y1, x2, y2, layer in read_guides(args.guide):
        x1, y1, x2, y2 = x1 / units, y1 / units, x2 / units, y2 / units
        c1, c2 = int(x1 // args.bin), min(int((x2 - 1e-9) // args.bin), columns - 1)
        r1, r2 = int(y1 // args.bin), min(int((y2 - 1e-9) // args.bin), rows - 1)
        for row in range(r1, r2 + 1):
            for column in range(c1, c2 + 1):
                box_x = min(x2, (column + 1) * args.bin) - max(x1, column * args.bin)
                box_y = min(y2, (row + 1) * args.bin) - max(y1, row * args.bin)
                length = box_x if layer in HORIZONTAL else box_y
                demand[row, column] += max(length, 0.0) / args.bin

    usage = numpy.divide(demand, supply)
    inside = numpy.zeros_like(usage, dtype=bool)
    for row in range(rows):
        for column in range(columns):
            x = (column + 0.5) * args.bin
            y = (row + 0.5) * args.bin
            inside[row, column] = point_in(points, x * units, y * units)
    usage[~inside] = 0.0

    pixels = numpy.zeros((rows * args.scale, columns * args.scale, 3), dtype=numpy.uint8)
    for row in range(rows):
        for column in range(columns):
            rgb = colour(usage[row, column]) if inside[row, column] else (0, 0, 0)
            top = (rows - 1 - row) * args.scale
            pixels[top:top + args.scale, column * args.scale:(column + 1) * args.scale] = rgb
    write_png(args.png, pixels)

    values = usage[inside]
    print(f"congestion: {values.size} cells of {args.bin} um, mean {values.mean():.1%}, "
          f"90th percentile {numpy.percentile(values, 90):.1%}, highest {values.max():.1%}")
    order = numpy.dstack(numpy.unravel_index(numpy.argsort(-usage, axis=None), usage.shape))[0]
    for row, column in order[:8]:
        print(f"congestion: hot {usage[row, column]:6.1%} at x {column * args.bin:6.1f} to "
              f"{(column + 1) * args.bin:6.1f}, y {row * args.bin:6.1f} to {(row + 1) * args.bin:6.1f} um")
    for spec in args.area:
        name, box = spec.split("=")
        x1, y1, x2, y2 = map(float, box.split(","))
        picked = usage[int(y1 // args.bin):int(numpy.ceil(y2 / args.bin)),
                       int(x1 // args.bin):int(numpy.ceil(x2 / args.bin))]
        mask = inside[int(y1 // args.bin):int(numpy.ceil(y2 / args.bin)),
                      int(x1 // args.bin):int(numpy.ceil(x2 / args.bin))]
        if not mask.any():
            raise ValueError(f"area {name} holds no map cell inside the die")
        print(f"congestion: area {name:<14} mean {picked[mask].mean():6.1%}, highest {picked[mask].max():6.1%}")
    return 0


def point_in(points, x, y):
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y):
            cross = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if x < cross:
                inside = not inside
    return inside


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"congestion: FAIL {error}", file=sys.stderr)
        sys.exit(1)
