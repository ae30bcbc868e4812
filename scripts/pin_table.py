#!/usr/bin/env python3
# ===========================================================================
# pin_table.py : signal pin table from the final DEF
# ===========================================================================

import argparse
import pathlib
import re
import sys
import textwrap

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DELAY = re.compile(r"^set_(input|output)_delay\s.*-clock\s+\[get_clocks\s+\{(\S+)\}\]")
PORTS = re.compile(r"\[get_ports\s+\{([^}]*)\}\]\s*$")
CLOCK = re.compile(r"^create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{(\S+)\}\]")


def fail(text):
    sys.exit(f"pin_table: {text}")


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def(path):
    """Units, die outline and signal pins, reading no further than the pins."""
    units = None
    outline = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                if line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    outline = list(zip(values[0::2], values[1::2]))
                if re.match(r"^PINS\s+\d+", line):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            match = PIN_START.match(line)
            if match:
                current = {"name": match.group(1).replace("\\", ""), "text": match.group(2)}
                pins.append(current)
                continue
            if current is None:
                fail(f"line outside a pin in the PINS section: {line.strip()}")
            current["text"] += " " + line.strip()
    if units is None or outline is None or not inside:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    signals = []
    for pin in pins:
        text = pin["text"]
        if "+ SPECIAL" in text or re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
        shapes = LAYER.findall(text)
        place = PLACED.findall(text)
        if not direction or len(shapes) != 1 or len(place) != 1:
            fail(f"pin {pin['name']} has {len(shapes)} shapes and {len(place)} placements, one each expected")
        layer, *box = shapes[0]
        x1, y1, x2, y2 = (int(value) for value in box)
        origin_x, origin_y, orientation = place[0]
        if orientation != "N":
            fail(f"pin {pin['name']} is placed {orientation}, only N is read")
        box = (int(origin_x) + x1, int(origin_y) + y1, int(origin_x) + x2, int(origin_y) + y2)
        signals.append({"name": pin["name"], "direction": direction.group(1).lower(),
                        "layer": layer, "box": box})
    return units, outline, signals


def edge_of(box, outline, reach):
    """Side of the outline edge nearest the pin shape, and the gap to it."""
    x1, y1, x2, y2 = box
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    best = None
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if ya == yb and min(xa, xb) <= x1 and x2 <= max(xa, xb):
            gap = max(0, y1 - ya, ya - y2)
            if ya == min(ys):
                side = "south"
            elif ya == max(ys):
                side = "north"
            else:
                side = "notch south"
        elif xa == xb and min(ya, yb) <= y1 and y2 <= max(ya, yb):
            gap = max(0, x1 - xa, xa - x2)
            if xa == min(xs):
                side = "west"
            elif xa == max(xs):
                side = "east"
            else:
                side = "notch west"
        else:
            continue
        if best is None or gap < best[1]:
            best = (side, gap)
    if best is None or best[1] > reach:
        return None
    return best


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

def read_sdc(path):
    """Clock of each constrained port, and the ports that carry a clock."""
    clock_of = {}
    clock_ports = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = CLOCK.match(line)
        if match:
            clock_ports[match.group(2)] = match.group(1)
            continue
        match = DELAY.match(line)
        if not match:
            continue
        ports = PORTS.search(line)
        if not ports:
            fail(f"no port in {path}: {line}")
        edge = "falling" if "-clock_fall" in line else "rising"
        for port in ports.group(1).split():
            clock_of.setdefault(port, set()).add((match.group(2), edge))
    return clock_of, clock_ports


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="signal pin table of a block as reStructuredText")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--sdc", required=True, help="functional constraints as written on the final layout")
    parser.add_argument("--design", required=True)
    parser.add_argument("--label", required=True, help="run that made the DEF, named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, outline, pins = read_def(args.def_file)
    clock_of, clock_ports = read_sdc(args.sdc)

    rows = []
    for pin in sorted(pins, key=lambda pin: natural(pin["name"])):
        found = edge_of(pin["box"], outline, units)
        if found is None:
            fail(f"pin {pin['name']} lies more than 1 um from every edge of the die outline")
        side, gap = found
        x1, y1, x2, y2 = (value / units for value in pin["box"])
        if pin["name"] in clock_ports:
            clock, edge = f"``{clock_ports[pin['name']]}`` source", ""
        elif pin["name"] in clock_of:
            timed = sorted(clock_of[pin["name"]])
            clock = ", ".join(name for name, _ in timed)
            edge = ", ".join(sorted({edge for _, edge in timed}))
        else:
            clock, edge = "none", ""
        rows.append([f"``{pin['name']}``", pin["direction"], clock, edge, pin["layer"], side,
                     f"{(x1 + x2) / 2:.3f}", f"{(y1 + y2) / 2:.3f}", f"{gap / units:.3f}"])

    header = ["Pin", "Dir", "Clock", "Edge", "Layer", "Side", "x (um)", "y (um)", "Inset (um)"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    sides = {}
    for row in rows:
        sides[row[5]] = sides.get(row[5], 0) + 1
    lines = [
        ".. " + "=" * 75,
        ".. pin_table.rst : signal pins of the final layout",
        ".. " + "=" * 75,
        "",
        f".. Generated by scripts/pin_table.py from {args.def_file} and",
        f".. {args.sdc}. Edit the script, not this file.",
        "",
        "=" * len(f"Signal pins of {args.design}"),
        f"Signal pins of {args.design}",
        "=" * len(f"Signal pins of {args.design}"),
        "",
    ]
    lines += textwrap.wrap(
        f"The table is generated by ``scripts/pin_table.py`` from the final DEF ``{args.def_file}`` "
        f"of the {args.label}, with the clock of each port taken from the functional constraints "
        f"as written on that layout (``{args.sdc}``). Positions are the centre of the pin shape in "
        "microns from the die's southwest corner. Side names the nearest edge of the outline, and "
        "Inset the gap between that edge and the pin shape's outer end. Edge is the clock edge that "
        "the port's budget counts from. Pins per side: "
        + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())) + ".", 76)
    lines += [
        "",
        "The table lists every signal pin.",
        "",
        rule,
        line(header),
        rule,
    ]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"pin_table: {len(rows)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
