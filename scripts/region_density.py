#!/usr/bin/env python3
# ===========================================================================
# region_density.py : placed cell area by region and unit
# ===========================================================================

import argparse
import collections
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
                    name = None
    if not sizes:
        raise ValueError("no MACRO SIZE in the LEF files")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section or not rows:
        raise ValueError(f"{path}: no ROW or COMPONENTS section")
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    return rows, components


def main():
    parser = argparse.ArgumentParser(description="Placed cell area by region and unit")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--region", action="append", required=True,
                        help="NAME=x1,y1,x2,y2 in um; a name may be given several boxes")
    parser.add_argument("--skip", nargs="*", default=[], help="masters left out (taps, fill)")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    rows, components = read_def(args.def_path)
    regions = collections.defaultdict(list)
    for spec in args.region:
        name, box = spec.split("=")
        regions[name].append(tuple(map(float, box.split(","))))

    def region_of(x, y):
        for name, boxes in regions.items():
            for x1, y1, x2, y2 in boxes:
                if x1 <= x < x2 and y1 <= y < y2:
                    return name
        return "other"

    row_height = 0.27
    row_area = collections.Counter()
    for x, y, length in rows:
        for name, boxes in regions.items():
            for x1, y1, x2, y2 in boxes:
                if y1 <= y + row_height / 2 < y2:
                    row_area[name] += max(0.0, min(x + length, x2) - max(x, x1)) * row_height

    area = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for name, master, x, y, _ in components:
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if height > 2.0 or master in args.skip:
            continue
        home = region_of(x + width / 2, y + height / 2)
        unit = re.split(r"[./]", name, maxsplit=1)[0] if re.match(r"u_|g_fifo", name) else "other"
        unit = re.sub(r"\\?\[\d+\\?\]$", "", unit)
        area[home] += width * height
        by_unit[home][unit] += width * height

    for name in sorted(regions):
        density = area[name] / row_area[name] if row_area[name] else float("nan")
        print(f"region_density: {name:<11} {area[name]:8.0f} um2 of cells in {row_area[name]:8.0f} um2 "
              f"of rows, density {density:.2f}")
        units = ", ".join(f"{unit} {value:.0f}" for unit, value in by_unit[name].most_common(8))
        print(f"region_density: {name:<11} units {units}")
    if area["other"]:
        print(f"region_density: outside the regions {area['other']:.0f} um2")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"region_density: FAIL {error}", file=sys.stderr)
        sys.exit(1)
