#!/usr/bin/env python3
# ===========================================================================
# pin_copy.py : signal pin table from a placed DEF
# ===========================================================================
"""Write the signal pins of a DEF (name, layer, centre and size in um) as a
table that a level's pins.tcl places again, so that a layout can take
another layout's pins exactly."""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    units = None
    pins = []
    in_pins = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("PINS "):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            start = PIN_START.match(line)
            if start:
                current = {"name": start.group(1), "special": "SPECIAL" in start.group(3),
                           "layers": [], "place": None, "line": number}
                pins.append(current)
                continue
            if current is None:
                raise ValueError(f"{path}:{number}: pin section line before any pin: {line.strip()}")
            for match in LAYER.finditer(line):
                current["layers"].append((match.group(1), *map(int, match.group(2, 3, 4, 5))))
            placed = PLACED.search(line)
            if placed:
                current["place"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
    if units is None or not pins:
        raise ValueError(f"{path}: no UNITS or no PINS section")
    return units, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--note", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, pins = read_pins(args.def_file)
    rows = []
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["layers"]) != 1 or pin["place"] is None:
            sys.exit(f"pin_copy: {pin['name']} (line {pin['line']}) has {len(pin['layers'])} shapes, "
                     f"place {pin['place']}: only one placed shape a pin is copied")
        layer, x1, y1, x2, y2 = pin["layers"][0]
        x, y, orient = pin["place"]
        if orient != "N":
            sys.exit(f"pin_copy: {pin['name']} placed {orient}, only N is copied")
        rows.append((pin["name"], layer, (x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units,
                     (x2 - x1) / units, (y2 - y1) / units))

    with open(args.out, "w") as handle:
        handle.write("# Signal pins: name, layer, centre x and y, width and height in um\n")
        handle.write(f"# Written by scripts/pin_copy.py{' from ' + args.note if args.note else ''}\n")
        for row in rows:
            handle.write("%-16s %-3s %10.4f %10.4f %7.4f %7.4f\n" % row)
    print(f"pin_copy: {len(rows)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
