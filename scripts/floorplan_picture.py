#!/usr/bin/env python3
# ===========================================================================
# floorplan_picture.py : floorplan picture with units, macros and pins
# ===========================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------------------
# Units, macros and port groups
# ---------------------------------------------------------------------------

# Instance prefix, legend name, colour
UNITS = [
    ("u_svd",    "SVD engine",      0x4e79a7),
    ("u_corr",   "correlator",      0xf28e2b),
    ("u_tapsel", "tap select",      0xe15759),
    ("u_sort",   "sorter",          0x17becf),
    ("u_cap",    "capacity unit",   0x59a14f),
    ("g_fifo",   "sample FIFOs",    0xedc948),
    ("u_regs",   "registers",       0xb07aa1),
    ("u_result", "result unit",     0xff9da7),
    ("u_hstore", "matrix store",    0x9c755f),
    ("u_ctrl",   "control",         0x6b2e8f),
    ("u_vstore", "vector store",    0xbcbd22),
]
OTHER_UNIT   = ("other", "clock tree and other", 0xcfcfcf)
SKIP_CLASSES = ("SPACER", "WELLTAP")

MACRO_LABELS = [
    (r"u_hstore\.g_bank\[(\d+)\]\.", lambda match: "matrix store bank " + match.group(1)),
    (r"u_hstore\.g_macro\[(\d+)\]\.", lambda match: "matrix store macro " + match.group(1)),
    (r"u_vstore\.g_bank\[0\]\.",     lambda match: "vector store U"),
    (r"u_vstore\.g_bank\[1\]\.",     lambda match: "vector store V"),
    (r"g_fifo\[(\d+)\]\.",           lambda match: "sample FIFO " + match.group(1)),
]

# Port pattern, group key, label, colour. The first match wins.
PORT_GROUPS = [
    (r"(clk|rst)_\w+",     None,       None,                  0x000000),
    (r"rx(\d)_\w+",        "rx{0}",    "rx{0} samples",       0x1b7a1b),
    (r"sync_\w+",          "sync",     "synchronizer report", 0x7b3294),
    (r"res_\w+",           "res",      "result port",         0xc0392b),
    (r"reg_\w+",           "reg",      "register port",       0x1f5fbf),
    (r"scan_\w+",          "scan",     "scan",                0x7f6000),
]

INK        = 0x202020
TEXT_PIXEL = 13
PIN_PIXEL  = 9

# ---------------------------------------------------------------------------
# LEF and DEF reading
# ---------------------------------------------------------------------------


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    sizes[name] = {"width": 0.0, "height": 0.0, "class": ""}
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name]["width"] = float(words[1])
                    sizes[name]["height"] = float(words[3])
                elif name and words[0] == "CLASS":
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not sizes:
        raise SystemExit("no MACRO with a SIZE in " + " ".join(paths))
    return sizes


def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    design = {"dbu": 1000.0, "die": [], "components": [], "pins": []}
    section = None
    body = []
    done = set()
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif stripped.startswith("COMPONENTS ") or stripped.startswith("PINS "):
                    section = stripped.split()[0]
                    body = []
                elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                    if {"COMPONENTS", "PINS"} <= done:
                        break
            elif stripped == "END " + section:
                if section == "COMPONENTS":
                    design["components"] = parse_components(body)
                else:
                    design["pins"] = parse_pins(body)
                done.add(section)
                section = None
            else:
                body.append(line)
    if len(design["die"]) < 2:
        raise SystemExit("no DIEAREA in " + path)
    if not design["components"]:
        raise SystemExit("no placed COMPONENTS in " + path)
    if len(design["die"]) == 2:
        (x0, y0), (x1, y1) = design["die"]
        design["die"] = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design


def parse_components(lines):
    components = []
    for words in statements(lines):
        if len(words) < 3 or words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                components.append({
                    "name": words[1].replace("\\", ""),
                    "master": words[2],
                    "x": int(words[index + 2]),
                    "y": int(words[index + 3]),
                    "orient": words[index + 5],
                })
                break
    return components


def parse_pins(lines):
    pins = []
    for words in statements(lines):
        if len(words) < 2 or words[0] != "-":
            continue
        if "POWER" in words or "GROUND" in words:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 3 < len(words):
                pins.append({"name": words[1].replace("\\", ""),
                             "x": int(words[index + 2]), "y": int(words[index + 3])})
                break
        else:
            raise SystemExit("pin %s has no location" % words[1])
    return pins


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------


def unit_of(name):
    top = name.split(".")[0]
    for index, (prefix, _, _) in enumerate(UNITS):
        if top == prefix or (prefix == "g_fifo" and top.startswith("g_fifo[")):
            return index
    return len(UNITS)


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.match(pattern, name)
        if match:
            return label(match)
    return name.split(".")[0]


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, key, label, colour in PORT_GROUPS:
        match = re.fullmatch(pattern, base)
        if match:
            if key is None:
                return base, base, colour
            return key.format(*match.groups()), label.format(*match.groups()), colour
    return "other", "other", INK


def footprint(component, sizes, dbu):
    size = sizes[component["master"]]
    width = round(size["width"] * dbu)
    height = round(size["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(component["x"], component["y"], component["x"] + width, component["y"] + height)


# Nearest die edge and its outward normal
def die_edge(die, x, y):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    sign = -1 if area < 0 else 1
    best = None
    for index, ((x0, y0), (x1, y1)) in enumerate(zip(die, die[1:] + die[:1])):
        nearest_x = min(max(x, min(x0, x1)), max(x0, x1))
        nearest_y = min(max(y, min(y0, y1)), max(y0, y1))
        distance = abs(x - nearest_x) + abs(y - nearest_y)
        if best is None or distance < best[0]:
            length = max(abs(x1 - x0), abs(y1 - y0))
            normal = (sign * (y1 - y0) // length, -sign * (x1 - x0) // length)
            best = (distance, index, normal, (nearest_x, nearest_y))
    return best[1], best[2], best[3]


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------


class Picture:

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("floorplan")
        self.styles = []

    def layer(self, colour, frame=1):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, colour, frame))
        return self.top.shapes(index)

    def render(self, out, width, view_box):
        view = lay.LayoutView()
        for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("grid-show-ruler", "false"), ("text-visible", "true"),
                           ("apply-text-trans", "true"), ("text-font", "2"),
                           ("text-lazy-rendering", "false"), ("text-point-mode", "false")]:
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        for number, colour, frame in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % number
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.width = frame
            view.insert_layer(view.end_layers(), node)
        height = round(width * view_box.height() / view_box.width())
        view.save_image_with_options(out, width, height, 2, 1, 0, view_box, False)
        return height


def text(shapes, string, x, y, size, halign=0, valign=1, rotate=False):
    label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, round(x), round(y)))
    label.size = round(size)
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


# The view marks every text origin with a dot. A label aligned on one side
# is padded with a space and its origin covered by a background square.
def side_text(shapes, masks, string, x, y, size, halign, mask_size):
    pad = 0.6 * size if halign == 0 else -0.6 * size
    text(shapes, " " + string if halign == 0 else string + " ", x - pad, y, size, halign, 1)
    masks.append(db.Box(round(x - pad - mask_size), round(y - mask_size),
                        round(x - pad + mask_size), round(y + mask_size)))


# Rough advance and line pitch of the stroke font, in text sizes
def text_width(string, size):
    return 0.88 * size * len(string)


def line_pitch(size):
    return 1.45 * size


def outline(shapes, box, width):
    region = db.Region(box)
    shapes.insert(region - region.sized(-round(width)))


# Largest size, up to the limit, at which the words fit the box in lines,
# across or along it. Leading words are dropped while the label would be
# too small to read.
def fit_label(words, box, limit):
    for first in range(len(words)):
        best = fit_lines(words[first:], box, limit)
        if best[0] >= 0.75 * limit:
            break
    return best


def fit_lines(words, box, limit):
    best = (0.0, [" ".join(words)], False)
    for count in range(1, min(3, len(words)) + 1):
        lines = split_words(words, count)
        for rotate in (False, True):
            along = box.height() if rotate else box.width()
            across = box.width() if rotate else box.height()
            longest = max(len(line) for line in lines)
            size = min(limit, 0.95 * along / text_width("x" * longest, 1.0),
                       0.85 * across / line_pitch(len(lines)))
            if size > best[0] + 0.05 * limit:
                best = (size, lines, rotate)
    return best


def split_words(words, count):
    if count == 1:
        return [" ".join(words)]
    best = None
    for cut in range(1, len(words) - count + 2):
        lines = [" ".join(words[:cut])] + split_words(words[cut:], count - 1)
        if best is None or max(map(len, lines)) < max(map(len, best)):
            best = lines
    return best


# Glyph extents of the stroke font around a text origin centred vertically,
# in text sizes, with room for the widest lower-case letters
GLYPH_ADVANCE = 0.9
GLYPH_TOP     = 0.45
GLYPH_BOTTOM  = 0.95


# Box of a pin label whose origin sits on its near side, the padding space
# and the origin's mask included
def label_box(string, size, mask_size, x, y, halign):
    width = 2 * mask_size + GLYPH_ADVANCE * size * (len(string) + 1)
    left = x if halign == 0 else x - width
    return db.Box(round(left), round(y - GLYPH_BOTTOM * size),
                  round(left + width), round(y + GLYPH_TOP * size))


def label_text(shapes, masks, string, box, size, halign, mask_size):
    y = box.top - GLYPH_TOP * size
    if halign == 0:
        x = box.left + mask_size
        text(shapes, " " + string, x, y, size, 0, 1)
    else:
        x = box.right - mask_size
        text(shapes, string + " ", x, y, size, 2, 1)
    masks.append(db.Box(round(x - mask_size), round(y - mask_size),
                        round(x + mask_size), round(y + mask_size)))


def nearest_on_box(box, point):
    return db.Point(min(max(point.x, box.left), box.right), min(max(point.y, box.bottom), box.top))


# Tries places along the run's edge and outwards from it, cheapest first.
# A label must stay inside the view and off the die, keep a clear gap to
# every pin mark, label and leader line, and a leader to a label away from
# its pins may cross none of them. Near its own pin a leader may pass over
# marks, since at a notch's inner corner the pins of both edges meet. Places
# in front of another group of pins are tried last, to keep them for its
# label.
def place_label(box, along, outward, step, tips, obstacles, die_region, view, text_size,
                start_radius, fronts):
    for avoid in (fronts, db.Region()):
        found = try_places(box, along, outward, step, tips, obstacles, die_region, view,
                           text_size, start_radius, avoid)
        if found[0] is not None:
            return found
    return None, None


def try_places(box, along, outward, step, tips, obstacles, die_region, view, text_size,
               start_radius, avoid):
    gap = round(0.5 * text_size)
    reach = 1.0 * text_size
    reach_box = db.Box(
        min(point.x for point in tips), min(point.y for point in tips),
        max(point.x for point in tips), max(point.y for point in tips))
    moves = []
    for shift in range(-80, 81):
        for out_step in range(0, 61):
            moved = box.moved(along[0] * shift * step + outward[0] * out_step * step,
                              along[1] * shift * step + outward[1] * out_step * step)
            apart = max(0, moved.left - reach_box.right, reach_box.left - moved.right) + \
                max(0, moved.bottom - reach_box.top, reach_box.bottom - moved.top)
            moves.append((2.0 * apart / step + 0.25 * (abs(shift) + out_step), shift, out_step,
                          moved))
    moves.sort(key=lambda move: move[:3])
    for _, shift, out_step, moved in moves:
        if not (view.contains(moved.p1) and view.contains(moved.p2)):
            continue
        if not db.Region(moved.enlarged(gap, gap)).interacting(die_region).is_empty():
            continue
        if not db.Region(moved).overlapping(avoid).is_empty():
            continue
        clearance = db.Region(moved.enlarged(gap, gap))
        if not clearance.interacting(obstacles["marks"]).is_empty() or \
                not clearance.interacting(obstacles["labels"]).is_empty() or \
                not clearance.interacting(obstacles["leaders"]).is_empty():
            continue
        if min(point.distance(nearest_on_box(moved, point)) for point in tips) <= reach:
            return moved, None
        tip = min(tips, key=lambda point: point.distance(moved.center()))
        end = nearest_on_box(moved, tip)
        leader = db.Path([tip, end], max(1, round(0.05 * text_size)))
        trace = db.Region(leader)
        own = db.Region(db.Box(tip, tip).enlarged(round(start_radius), round(start_radius)))
        if not (trace - own).interacting(obstacles["marks"]).is_empty() or \
                not trace.interacting(obstacles["labels"]).is_empty() or \
                not trace.interacting(obstacles["leaders"]).is_empty() or \
                not trace.interacting(die_region).is_empty():
            continue
        return moved, leader
    return None, None


def draw(design, sizes, args):
    dbu = design["dbu"]
    die = design["die"]
    die_polygon = db.Polygon([db.Point(x, y) for x, y in die])
    die_region = db.Region(die_polygon)
    die_box = die_region.bbox()

    # Pins by interface, in runs along one edge
    runs = {}
    for pin in design["pins"]:
        key, label, colour = port_group(pin["name"])
        edge, normal, point = die_edge(die, pin["x"], pin["y"])
        run = runs.setdefault((key, edge), {"label": label, "colour": colour, "normal": normal,
                                            "points": []})
        run["points"].append(point)

    # Scale from the room that the west labels take
    west_label = max([len(run["label"]) for run in runs.values() if run["normal"][0] < 0] or [0])
    margin_pixels = 0.88 * TEXT_PIXEL * west_label + PIN_PIXEL + 2.5 * TEXT_PIXEL
    scale = (args.width - margin_pixels - PIN_PIXEL - TEXT_PIXEL) / die_box.width()
    text_size = TEXT_PIXEL / scale
    pin_length = PIN_PIXEL / scale
    line_width = 0.8 / scale

    # Layers are drawn in the order made, the last on top. Cells get a wide
    # frame to close the gaps of the left-out fill.
    picture = Picture(dbu)
    other_layer = picture.layer(OTHER_UNIT[2], 2)
    cell_layers = [picture.layer(colour, 2) for _, _, colour in UNITS]
    macro_layer = picture.layer(INK)
    macro_text = picture.layer(INK, 2)
    pin_layers = {}
    leader_layers = {}
    for run in runs.values():
        if run["colour"] not in pin_layers:
            pin_layers[run["colour"]] = picture.layer(run["colour"], 2)
            leader_layers[run["colour"]] = picture.layer(run["colour"], 1)
    legend_layer = picture.layer(INK, 2)

    # Cells by unit
    counts = [0] * (len(UNITS) + 1)
    macros = []
    for component in design["components"]:
        size = sizes.get(component["master"])
        if size is None:
            raise SystemExit("no LEF size for " + component["master"])
        if size["class"].startswith("BLOCK"):
            macros.append(component)
            continue
        if any(word in size["class"] for word in SKIP_CLASSES):
            continue
        unit = unit_of(component["name"])
        counts[unit] += 1
        (cell_layers + [other_layer])[unit].insert(footprint(component, sizes, dbu))

    outline(macro_layer, die_polygon, line_width)

    # Macros, outlined and named
    for component in macros:
        box = footprint(component, sizes, dbu)
        outline(macro_layer, box, line_width)
        size, lines, rotate = fit_label(macro_label(component["name"]).split(" "), box, text_size)
        centre = box.center()
        for index, line in enumerate(lines):
            shift = (index - (len(lines) - 1) / 2.0) * line_pitch(size)
            if rotate:
                text(macro_text, line, centre.x + shift, centre.y, size, 1, 1, rotate=True)
            else:
                text(macro_text, line, centre.x, centre.y - shift, size, 1, 1)

    # Pin marks first, so that every label can keep clear of all of them
    left = die_box.left - margin_pixels / scale
    right = left + args.width / scale
    view = db.Box(round(left), die_box.bottom - round(8 * text_size), round(right),
                  die_box.top + round(2 * text_size))
    half = max(round(0.12 * dbu), round(0.6 / scale))
    mask_size = 2.0 / scale
    masks = []
    placed = []
    obstacles = {"marks": db.Region(), "labels": db.Region(), "leaders": db.Region()}
    for run in runs.values():
        nx, ny = run["normal"]
        run["tips"] = []
        for x, y in run["points"]:
            if nx:
                mark = db.Box(x, y - half, x + nx * round(pin_length), y + half)
            else:
                mark = db.Box(x - half, y, x + half, y + ny * round(pin_length))
            pin_layers[run["colour"]].insert(mark)
            obstacles["marks"].insert(mark)
            placed.append(mark)
            run["tips"].append(db.Point(round(x + nx * pin_length), round(y + ny * pin_length)))

    # The title's line is kept clear too
    title_size = 1.2 * text_size
    title_y = die_box.top + 1.7 * text_size
    title_width = GLYPH_ADVANCE * title_size * len(args.title)
    obstacles["labels"].insert(db.Box(round((left + right - title_width) / 2),
                                      round(title_y - GLYPH_BOTTOM * title_size),
                                      round((left + right + title_width) / 2),
                                      round(title_y + GLYPH_TOP * title_size)))

    # One label a run, led back to its pins if moved. The narrowest runs go
    # first, because a lone pin has the fewest places beside it. A run that
    # finds no room is moved to the front and every label placed again.
    def natural_box(run):
        nx, ny = run["normal"]
        position = 1 if nx else 0
        middle = (min(point[position] for point in run["points"]) +
                  max(point[position] for point in run["points"])) / 2.0
        edge = run["points"][0][1 - position]
        gap = pin_length + 0.5 * text_size
        if nx:
            return label_box(run["label"], text_size, mask_size, edge + nx * gap, middle,
                             2 if nx < 0 else 0)
        box = label_box(run["label"], text_size, mask_size, 0, 0, 0)
        y = edge + ny * gap + (-box.height() if ny < 0 else 0)
        return box.moved(round(middle - box.width() / 2.0), round(y - box.bottom))

    # Room in front of each group of pins, deep enough for its label
    depth = round(pin_length + 2.5 * text_size)
    for run in runs.values():
        nx, ny = run["normal"]
        run["front"] = db.Region()
        if len(run["points"]) > 1:
            xs = [x for x, _ in run["points"]] + [x + nx * depth for x, _ in run["points"]]
            ys = [y for _, y in run["points"]] + [y + ny * depth for _, y in run["points"]]
            run["front"].insert(db.Box(min(xs), min(ys), max(xs), max(ys)))

    def fronts_except(own):
        region = db.Region()
        for run in runs.values():
            if run is not own:
                region += run["front"]
        return region

    order = sorted(runs.values(), key=lambda run: (len(run["points"]), run["label"]))
    title_box = obstacles["labels"].dup()
    for attempt in range(len(order) ** 2 + 1):
        obstacles["labels"] = title_box.dup()
        obstacles["leaders"] = db.Region()
        labels = []
        for run in order:
            nx, ny = run["normal"]
            box, leader = place_label(natural_box(run), (abs(ny), abs(nx)), (nx, ny),
                                      round(0.25 * text_size), run["tips"], obstacles,
                                      die_region, view, text_size, pin_length + 0.5 * text_size,
                                      fronts_except(run))
            if box is None:
                break
            obstacles["labels"].insert(box)
            if leader is not None:
                obstacles["leaders"].insert(leader)
            labels.append((run, box, leader))
        if len(labels) == len(order):
            break
        if run is order[0]:
            raise SystemExit("no room for the pin label %s" % run["label"])
        order.remove(run)
        order.insert(0, run)
    else:
        raise SystemExit("no arrangement of the pin labels found")

    for run, box, leader in labels:
        placed.append(box)
        if leader is not None:
            leader_layers[run["colour"]].insert(leader)
        label_text(pin_layers[run["colour"]], masks, run["label"], box, text_size,
                   2 if run["normal"][0] < 0 else 0, mask_size)

    # Title and legend
    top = die_box.top + 2.8 * text_size
    text(legend_layer, args.title, (left + right) / 2.0, title_y, title_size, 1, 1)

    entries = [(name + " (" + prefix + ")", colour, counts[index])
               for index, (prefix, name, colour) in enumerate(UNITS)]
    entries.append((OTHER_UNIT[1], OTHER_UNIT[2], counts[-1]))
    entries.append(("SRAM macro", None, len(macros)))
    columns = 3
    rows = -(-len(entries) // columns)
    column_width = (right - left - text_size) / columns
    row_height = 1.7 * text_size
    legend_top = min(box.bottom for box in placed + [die_box]) - 1.6 * text_size
    for index, (name, colour, count) in enumerate(entries):
        column, row = divmod(index, rows)
        x = left + text_size + column * column_width
        y = legend_top - row * row_height
        swatch = db.Box(round(x), round(y - 0.45 * text_size), round(x + 1.4 * text_size),
                        round(y + 0.45 * text_size))
        if colour is None:
            outline(macro_layer, swatch, line_width)
        else:
            picture.layer(colour).insert(swatch)
        entry = "%s %s" % (name, format(count, ","))
        side_text(legend_layer, masks, entry, x + 2.4 * text_size, y, text_size, 0, mask_size)

    bottom = legend_top - (rows - 1) * row_height - 1.3 * text_size
    picture.layer(0xffffff).insert(db.Region(masks))
    view_box = db.DBox(left / dbu, bottom / dbu, right / dbu, top / dbu)
    height = picture.render(args.out, args.width, view_box)
    return counts, len(macros), len(design["pins"]), height


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a DEF, coloured by unit")
    parser.add_argument("--def", dest="def_file", default="build/bft/final/bft.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", default="build/picture/floorplan.png")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="bft floorplan")
    args = parser.parse_args()

    if not args.lef:
        raise SystemExit("no LEF files given or found")
    os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    counts, macro_count, pin_count, height = draw(design, sizes, args)

    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        raise SystemExit("no picture written to " + args.out)
    print("%s: %d x %d px, %d cells drawn, %d macros, %d pins" %
          (args.out, args.width, height, sum(counts), macro_count, pin_count))
    for (prefix, _, _), count in zip(UNITS + [OTHER_UNIT], counts):
        print("  %-9s %7d" % (prefix, count))


if __name__ == "__main__":
    sys.exit(main())
