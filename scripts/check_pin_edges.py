#!/usr/bin/env python3
# ===========================================================================
# check_pin_edges.py : signal pins on the die edge, free of obstructions
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Geometry in database units
# ---------------------------------------------------------------------------

def polygon_edges(points):
    edges = []
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if x1 != x2 and y1 != y2:
            raise CheckError(f"die edge ({x1} {y1}) ({x2} {y2}) is not axis-parallel")
        edges.append((x1, y1, x2, y2))
    return edges


def inside(points, x, y):
    crossings = 0
    for x1, y1, x2, y2 in polygon_edges(points):
        if x1 == x2 and min(y1, y2) <= y < max(y1, y2) and x < x1:
            crossings += 1
    return crossings % 2 == 1


def edge_gap(rect, edge):
    """Gap from a rectangle inside the die to one edge, with the strip between
    them, or None where the edge does not face the rectangle."""
    x1, y1, x2, y2 = rect
    ex1, ey1, ex2, ey2 = edge
    if ey1 == ey2:
        if x1 < min(ex1, ex2) or x2 > max(ex1, ex2):
            return None
        if ey1 >= y2:
            return ey1 - y2, (x1, y2, x2, ey1)
        if ey1 <= y1:
            return y1 - ey1, (x1, ey1, x2, y1)
        return None
    if y1 < min(ey1, ey2) or y2 > max(ey1, ey2):
        return None
    if ex1 >= x2:
        return ex1 - x2, (x2, y1, ex1, y2)
    if ex1 <= x1:
        return x1 - ex1, (ex1, y1, x1, y2)
    return None


def nearest_edge(points, rect):
    """Gap to the nearest facing die edge and the strip up to it."""
    best = None
    for edge in polygon_edges(points):
        found = edge_gap(rect, edge)
        if found and (best is None or found[0] < best[0]):
            best = found
    return best


def clip_area(polygon, rect):
    """Area of a simple polygon inside an axis-parallel rectangle."""
    x1, y1, x2, y2 = rect
    if x1 >= x2 or y1 >= y2:
        return 0.0
    sides = [
        (lambda p: p[0] >= x1, lambda a, b: (x1, a[1] + (b[1] - a[1]) * (x1 - a[0]) / (b[0] - a[0]))),
        (lambda p: p[0] <= x2, lambda a, b: (x2, a[1] + (b[1] - a[1]) * (x2 - a[0]) / (b[0] - a[0]))),
        (lambda p: p[1] >= y1, lambda a, b: (a[0] + (b[0] - a[0]) * (y1 - a[1]) / (b[1] - a[1]), y1)),
        (lambda p: p[1] <= y2, lambda a, b: (a[0] + (b[0] - a[0]) * (y2 - a[1]) / (b[1] - a[1]), y2)),
    ]
    points = [(float(x), float(y)) for x, y in polygon]
    for keep, cut in sides:
        result = []
        for index, current in enumerate(points):
            previous = points[index - 1]
            if keep(current):
                if not keep(previous):
                    result.append(cut(previous, current))
                result.append(current)
            elif keep(previous):
                result.append(cut(previous, current))
        points = result
        if not points:
            return 0.0
    area = 0.0
    for index, (xa, ya) in enumerate(points):
        xb, yb = points[(index + 1) % len(points)]
        area += xa * yb - xb * ya
    return abs(area) / 2.0


def rect_polygon(rect):
    x1, y1, x2, y2 = rect
    return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS section")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    signal_pins = {}
    for entry in re.split(r"^\s*-\s+", pins.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if (use and use.group(1) in ("POWER", "GROUND")) or re.search(r"\+\s*SPECIAL\b", entry):
            continue
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry):
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if layers and not place:
                raise CheckError(f"{path}: pin {name} has a shape but no placement")
            for layer, *corners in layers:
                ox, oy, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                if orient not in ORIENTATIONS:
                    raise CheckError(f"{path}: pin {name} has orientation {orient}")
                a = ORIENTATIONS[orient](int(corners[0]), int(corners[1]))
                b = ORIENTATIONS[orient](int(corners[2]), int(corners[3]))
                shapes.append((layer, (ox + min(a[0], b[0]), oy + min(a[1], b[1]),
                                       ox + max(a[0], b[0]), oy + max(a[1], b[1]))))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        signal_pins[name] = shapes
    return int(units.group(1)), points, signal_pins


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

def lef_shapes(body, units, origin):
    """Rectangles and polygons by layer, in database units."""
    shapes = []
    layer = None
    for statement in re.split(r";", body):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise CheckError(f"{words[0]} before any LAYER")
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            values = [round(float(w) * units) for w in numbers]
            if len(values) % 2 or len(values) < 4:
                raise CheckError(f"unreadable {words[0]}: {' '.join(words)}")
            points = [(values[i] + origin[0], values[i + 1] + origin[1]) for i in range(0, len(values), 2)]
            if words[0] == "RECT":
                (x1, y1), (x2, y2) = points
                points = rect_polygon((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            shapes.append((layer, points))
        elif words[0] == "ITERATE" or words[0] == "VIA":
            raise CheckError(f"{words[0]} shapes are not read")
    return shapes


def read_lef(path, units, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {design}")
    body = macro.group(1)
    origin_match = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    origin = (0, 0)
    if origin_match:
        origin = (round(float(origin_match.group(1)) * units), round(float(origin_match.group(2)) * units))
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            shapes += lef_shapes(port, units, origin)
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = lef_shapes(obstructions.group(1), units, origin) if obstructions else []
    return pins, blocked


# ---------------------------------------------------------------------------
# GDS pins
# ---------------------------------------------------------------------------

def read_gds_pins(gds, lyt, design, units):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"GDS given, but klayout.db can't be imported: {error}")
    pin_layers = {name: (int(layer), int(datatype)) for name, layer, datatype in
                  re.findall(r"'(\w+)\.PIN\s*:\s*(\d+)/(\d+)'", lyt.read_text())}
    if not pin_layers:
        raise CheckError(f"{lyt}: no pin layers in its layer map")
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(design)
    if top is None:
        raise CheckError(f"{gds}: no cell {design}")
    found = {}
    for name, (layer, datatype) in pin_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        boxes = set()
        for shape in top.shapes(index).each():
            box = shape.bbox()
            boxes.add(tuple(round(value * layout.dbu * units) for value in (box.left, box.bottom, box.right, box.top)))
        found[name] = boxes
    return found


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def touches(points, rect):
    found = nearest_edge(points, rect)
    return found is not None and found[0] == 0, found


def main():
    parser = argparse.ArgumentParser(description="Check that every signal pin touches its die edge.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF")
    parser.add_argument("--lef", type=Path, required=True, help="LEF abstract of the block")
    parser.add_argument("--design", required=True, help="block name, the GDS top cell")
    parser.add_argument("--macro", help="the LEF macro, if its views name it apart from the block")
    parser.add_argument("--gds", type=Path, help="merged GDS, checked for the DEF's pin shapes")
    parser.add_argument("--lyt", type=Path, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--show", type=int, default=20, help="failures listed per check")
    arguments = parser.parse_args()

    failures = {}

    def fail(check, text):
        failures.setdefault(check, []).append(text)

    try:
        units, die, def_pins = read_def(arguments.def_file)
        lef_pins, blocked = read_lef(arguments.lef, units, arguments.macro or arguments.design)
        gds_pins = None
        if arguments.gds:
            if not arguments.lyt:
                raise CheckError("--gds needs --lyt")
            gds_pins = read_gds_pins(arguments.gds, arguments.lyt, arguments.design, units)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_pin_edges: FAIL, input not read: {error}")
        return 2

    if not def_pins:
        print("check_pin_edges: FAIL, the DEF has no signal pins")
        return 1
    micron = float(units)

    # DEF pins on the die edge
    for name, shapes in sorted(def_pins.items()):
        for layer, rect in shapes:
            ok, found = touches(die, rect)
            if not inside(die, (rect[0] + rect[2]) / 2.0, (rect[1] + rect[3]) / 2.0):
                fail("def", f"{name} {layer} lies outside the die")
            elif not ok:
                gap = "no facing edge" if found is None else f"{found[0] / micron:.3f} um from its edge"
                fail("def", f"{name} {layer} {gap}")

    # Abstract pins on the edge, with no obstruction over them or their strip
    for name in sorted(set(def_pins) - set(lef_pins)):
        fail("lef", f"{name} is in the DEF but not in the abstract")
    for name, shapes in sorted(lef_pins.items()):
        for layer, points in shapes:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            rect = (min(xs), min(ys), max(xs), max(ys))
            ok, found = touches(die, rect)
            if not ok:
                gap = "no facing edge" if found is None else f"{found[0] / micron:.3f} um from its edge"
                fail("lef", f"{name} {layer} {gap}")
            regions = [("pin", rect)]
            if found is not None and found[0] > 0:
                regions.append(("strip to the edge", found[1]))
            for what, region in regions:
                covered = sum(clip_area(shape, region) for shape_layer, shape in blocked if shape_layer == layer)
                if covered > 0:
                    fail("obs", f"{name} {layer}: {covered / micron / micron:.5f} um2 of OBS over the {what}")

    # GDS pin shapes on the die edge
    if gds_pins is not None:
        for name, shapes in sorted(def_pins.items()):
            for layer, rect in shapes:
                matches = [box for box in gds_pins.get(layer, set())
                           if box[0] < rect[2] and rect[0] < box[2] and box[1] < rect[3] and rect[1] < box[3]]
                if not matches:
                    fail("gds", f"{name} {layer}: no pin shape over the DEF pin in the GDS")
                    continue
                for box in matches:
                    ok, found = touches(die, box)
                    if not ok:
                        gap = "no facing edge" if found is None else f"{found[0] / micron:.3f} um from its edge"
                        fail("gds", f"{name} {layer} {gap}")

    checks = [("def", "DEF signal pins touch the die edge"),
              ("lef", "abstract pins touch the die edge"),
              ("obs", "no abstract OBS over a pin or its strip to the edge")]
    if gds_pins is not None:
        checks.append(("gds", "GDS pin shapes touch the die edge"))
    pin_count = sum(len(shapes) for shapes in def_pins.values())
    print(f"check_pin_edges: {len(def_pins)} signal pins ({pin_count} shapes), "
          f"{len(lef_pins)} in the abstract, die of {len(die)} corners")
    for check, title in checks:
        items = failures.get(check, [])
        print(f"  {'PASS' if not items else 'FAIL'}  {title}: {len(items)} failures")
        for text in items[:arguments.show]:
            print(f"        {text}")
        if len(items) > arguments.show:
            print(f"        ... {len(items) - arguments.show} more")
    if not arguments.gds:
        print("  note: no GDS given, its pins were not checked")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
