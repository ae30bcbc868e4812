#!/usr/bin/env python3
# ===========================================================================
# check_utilization.py : frozen outline and its starting utilization
# ===========================================================================

import argparse
import pathlib
import re
import sys

KEY = "utilization"


def item(ok, name, text):
    print(f"{'ok  ' if ok else 'FAIL'} {name:<18} {text}")
    return ok


def finish(ok, figure):
    print(f"{KEY}: {'PASS' if ok else 'FAIL'} {figure}")
    sys.exit(0 if ok else 1)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:1] == ["CLASS"] and len(words) >= 2:
                classes[macro] = words[1].rstrip(";")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, classes


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale,
                     (y + max(count_y - 1, 0) * step_y) / scale))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)}, {len(components)} read")
    return points, rows, components


def polygon_area(points):
    area = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2.0


def main():
    parser = argparse.ArgumentParser(
        description="the layout's die is the frozen outline, and the netlist's cell, spare, tap and macro "
                    "area fills at most the utilization that the outline was derived at")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tap", nargs="+", default=[], help="tap and endcap masters")
    parser.add_argument("--fill", nargs="+", default=[], help="fill masters, left out")
    parser.add_argument("--spare-prefix", default="spare_", help="instance names of spare cells")
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--outline", nargs="+", required=True,
                        help="the frozen die polygon as x,y pairs in um, from the origin")
    parser.add_argument("--derived-at", type=float, required=True,
                        help="the starting utilization in percent that the outline was derived at")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percentage points above it")
    parser.add_argument("--basis", default="the outline was derived at",
                        help="what the starting utilization is, as the result line states it")
    args = parser.parse_args()
    try:
        frozen = [tuple(float(value) for value in pair.split(",")) for pair in args.outline]
    except ValueError:
        parser.error("--outline takes x,y pairs")

    for path in [args.def_file, *args.lef]:
        if not pathlib.Path(path).is_file():
            item(False, "inputs", f"{path} is missing")
            finish(False, "inputs missing")
    print(f"info {'layout':<18} {args.def_file}")
    try:
        points, rows, components = read_def(args.def_file)
    except ValueError as error:
        item(False, "def", f"{args.def_file}: {error}")
        finish(False, "layout unreadable")
    sizes, classes = read_lef_sizes(args.lef)
    ok = True

    # Outline and core
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    die_area = polygon_area(points)
    def corners(polygon):
        return sorted((round(x, 3), round(y, 3)) for x, y in polygon)

    same = corners(points) == corners(frozen)
    ok &= item(same, "outline",
               f"{len(points)} vertices, {max(xs) - min(xs):.3f} x {max(ys) - min(ys):.3f} um, "
               f"{die_area:.1f} um2" + (", the frozen outline" if same else
                                         f", not the frozen outline {' '.join(args.outline)}"))
    if not rows:
        item(False, "core", "no rows")
        finish(False, "no rows")

    # The core is the die moved in by one margin on every edge. The rows
    # give the margin on each side, and the four must agree.
    margins = [min(row[0] for row in rows) - min(xs), min(row[1] for row in rows) - min(ys),
               max(xs) - max(row[2] for row in rows),
               max(ys) - max(row[3] for row in rows) - args.row_height]
    margin = margins[0]
    uniform = max(margins) - min(margins) < 1e-6
    perimeter = sum(abs(x2 - x1) + abs(y2 - y1)
                    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    core_area = die_area - perimeter * margin + 4.0 * margin * margin
    ok &= item(uniform, "core",
               f"margin {', '.join(f'{value:.3f}' for value in margins)} um (west, south, east, north), "
               f"L core {core_area:.1f} um2")

    # Areas by class
    unknown = sorted({master for _, master in components if master not in sizes})
    ok &= item(not unknown, "masters",
               f"{len(components)} components, {len(unknown)} masters without a LEF size"
               + (f" ({', '.join(unknown[:5])})" if unknown else ""))
    taps = set(args.tap)
    fill = set(args.fill)
    totals = {"cells": [0, 0.0], "spares": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0]}
    left_out = 0
    for name, master in components:
        if master not in sizes:
            continue
        if master in fill:
            left_out += 1
            continue
        if classes.get(master) == "BLOCK":
            kind = "macros"
        elif master in taps:
            kind = "taps"
        elif name.startswith(args.spare_prefix):
            kind = "spares"
        else:
            kind = "cells"
        totals[kind][0] += 1
        totals[kind][1] += sizes[master]
    for kind, (count, area) in totals.items():
        print(f"info {kind:<18} {count:6d} instances, {area:10.1f} um2")
    print(f"info {'fill':<18} {left_out:6d} instances left out")
    used = sum(area for _, area in totals.values())

    utilization = 100.0 * used / core_area
    limit = args.derived_at + args.tolerance
    ok &= item(utilization <= limit, "utilization",
               f"{used:.1f} um2 over {core_area:.1f} um2 = {utilization:.2f} %, at most {limit:.1f} "
               f"({args.basis} {args.derived_at:.1f})")
    finish(ok, f"{utilization:.2f} % of the L core in the frozen outline (at most {limit:.1f})")


if __name__ == "__main__":
    main()
