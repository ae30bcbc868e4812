#!/usr/bin/env python3
# ===========================================================================
# check_dropin.py : a level's abstract against the slot it replaces
# ===========================================================================

import argparse
import collections
import decimal
import pathlib
import sys

KEY = "check-dropin"

Pin = collections.namedtuple("Pin", "direction use shape ports line")


class Unreadable(Exception):
    pass


def finish(ok, text):
    print(f"{KEY}: {'PASS' if ok else 'FAIL'} {text}")
    sys.exit(0 if ok else 1)


def tokens(path):
    """(word, line) pairs, comments removed and every ';' a word of its own."""
    found = []
    with open(path, errors="strict") as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                found.append((word, line_number))
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.at = 0

    def peek(self):
        if self.at >= len(self.words):
            raise Unreadable(f"{self.path}: ends inside a section")
        return self.words[self.at]

    def take(self):
        word = self.peek()
        self.at += 1
        return word

    def statement(self):
        """The words up to the next ';', which is consumed."""
        words = []
        while True:
            word, line = self.take()
            if word == ";":
                if not words:
                    self.unparsed(line, [";"])
                return words
            words.append(word)

    def unparsed(self, line, words):
        raise Unreadable(f"{self.path}:{line}: unparsed '{' '.join(words)[:80]}'")

    def number(self, word, line):
        try:
            value = decimal.Decimal(word)
        except decimal.InvalidOperation:
            raise Unreadable(f"{self.path}:{line}: '{word}' is not a number") from None
        if not value.is_finite():
            raise Unreadable(f"{self.path}:{line}: '{word}' is not a number")
        return value

    def expect_end(self, name):
        word, line = self.take()
        if word != "END":
            self.unparsed(line, [word])
        closing, line = self.take()
        if closing != name:
            raise Unreadable(f"{self.path}:{line}: END {closing} where END {name} was expected")

    def geometry(self, closing):
        """LAYER, RECT and POLYGON statements up to END; a list of shapes
        (layer, kind, coordinates)."""
        shapes = []
        layer = None
        while True:
            word, line = self.peek()
            if word == "END":
                self.take()
                if closing is not None:
                    name, line = self.take()
                    if name != closing:
                        raise Unreadable(f"{self.path}:{line}: END {name} where END {closing} was expected")
                return shapes
            words = self.statement()
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                count = len(values)
                if layer is None or (words[0] == "RECT" and count != 4) \
                        or (words[0] == "POLYGON" and (count < 6 or count % 2)):
                    self.unparsed(line, words)
                shapes.append((layer, words[0], tuple(self.number(value, line) for value in values)))
            else:
                self.unparsed(line, words)

    def pin(self, name, start):
        direction = use = shape = None
        ports = []
        while True:
            word, line = self.peek()
            if word == "END":
                self.expect_end(name)
                return Pin(direction, use, shape, tuple(sorted(tuple(sorted(port)) for port in ports)), start)
            if word == "PORT":
                self.take()
                if self.peek()[0] == ";":
                    self.take()
                ports.append(self.geometry(None))
                continue
            words = self.statement()
            if words[0] == "DIRECTION" and len(words) == 2:
                direction = words[1]
            elif words[0] == "USE" and len(words) == 2:
                use = words[1]
            elif words[0] == "SHAPE" and len(words) == 2:
                shape = words[1]
            else:
                self.unparsed(line, words)

    def macro(self, name):
        macro = {"name": name, "pins": {}, "obs": [], "fields": {}}
        while True:
            word, line = self.peek()
            if word == "END":
                self.expect_end(name)
                return macro
            if word == "PIN":
                self.take()
                pin_name, line = self.take()
                if pin_name in macro["pins"]:
                    raise Unreadable(f"{self.path}:{line}: PIN {pin_name} given twice")
                macro["pins"][pin_name] = self.pin(pin_name, line)
                continue
            if word == "OBS":
                self.take()
                macro["obs"].extend(self.geometry(None))
                continue
            words = self.statement()
            key = words[0]
            if key in macro["fields"]:
                raise Unreadable(f"{self.path}:{line}: {key} given twice in MACRO {name}")
            if key == "CLASS" and len(words) >= 2:
                macro["fields"][key] = " ".join(words[1:])
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["fields"][key] = (self.number(words[1], line), self.number(words[3], line))
            elif key == "ORIGIN" and len(words) == 3:
                macro["fields"][key] = (self.number(words[1], line), self.number(words[2], line))
            elif key == "FOREIGN" and len(words) in (2, 4, 5):
                # The foreign cell is the macro itself, whose name differs by design
                cell = "(own name)" if words[1] == name else words[1]
                place = tuple(self.number(value, line) for value in words[2:4])
                macro["fields"][key] = (cell, place, tuple(words[4:]))
            elif key in ("SYMMETRY", "SITE") and len(words) >= 2:
                macro["fields"][key] = " ".join(words[1:])
            else:
                self.unparsed(line, words)


def read_lef(path):
    """Database units and the one MACRO of an abstract."""
    reader = Reader(path)
    units = None
    macros = []
    while reader.at < len(reader.words):
        word, line = reader.peek()
        if word == "MACRO":
            reader.take()
            name, line = reader.take()
            macros.append(reader.macro(name))
        elif word == "UNITS":
            reader.take()
            while reader.peek()[0] != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    units = reader.number(words[2], line)
                else:
                    reader.unparsed(line, words)
            reader.expect_end("UNITS")
        elif word == "END":
            reader.take()
            closing, line = reader.take()
            if closing != "LIBRARY":
                reader.unparsed(line, ["END", closing])
        else:
            words = reader.statement()
            if words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                reader.unparsed(line, words)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} MACROs, one expected")
    macro = macros[0]
    if not macro["pins"]:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no PIN")
    for key in ("CLASS", "SIZE"):
        if key not in macro["fields"]:
            raise Unreadable(f"{path}: MACRO {macro['name']} has no {key}")
    # LEF takes a missing ORIGIN as 0 0
    macro["fields"].setdefault("ORIGIN", (decimal.Decimal(0), decimal.Decimal(0)))
    macro["units"] = units
    return macro


# ---------------------------------------------------------------------------
# Text of what differs
# ---------------------------------------------------------------------------

def number_text(value):
    return format(value.normalize(), "f")


def shape_text(shape):
    layer, kind, values = shape
    if kind == "POLYGON" and len(values) > 16:
        return f"{layer} POLYGON of {len(values) // 2} points"
    return f"{layer} {kind} {' '.join(number_text(value) for value in values)}"


def field_text(key, value):
    if key == "SIZE":
        return f"{number_text(value[0])} BY {number_text(value[1])}"
    if key == "ORIGIN":
        return " ".join(number_text(item) for item in value)
    if key == "FOREIGN":
        cell, place, orient = value
        return " ".join([cell] + [number_text(item) for item in place] + list(orient))
    return str(value)


def change_text(old, new):
    """One shape that became another. Long polygons give their first
    differing point."""
    if old[1] == new[1] == "POLYGON" and old[0] == new[0] and max(len(old[2]), len(new[2])) > 16:
        for index in range(0, min(len(old[2]), len(new[2])), 2):
            if old[2][index:index + 2] != new[2][index:index + 2]:
                break
        else:
            index = min(len(old[2]), len(new[2]))
        point = index // 2 + 1

        def at(values):
            if index >= len(values):
                return "(none)"
            return f"({number_text(values[index])} {number_text(values[index + 1])})"
        return (f"{old[0]} POLYGON of {len(old[2]) // 2} -> {len(new[2]) // 2} points, "
                f"point {point} {at(old[2])} -> {at(new[2])}")
    return f"{shape_text(old)} -> {shape_text(new)}"


def ports_text(ports):
    shapes = [shape for port in ports for shape in port]
    if not shapes:
        return "no shape"
    if len(shapes) <= 2:
        return ", ".join(shape_text(shape) for shape in shapes)
    return f"{len(shapes)} shapes in {len(ports)} ports"


def port_difference(slot_ports, level_ports):
    if len(slot_ports) != len(level_ports):
        return f"{len(slot_ports)} ports -> {len(level_ports)} ports"
    slot_shapes = collections.Counter(shape for port in slot_ports for shape in port)
    level_shapes = collections.Counter(shape for port in level_ports for shape in port)
    gone = sorted((slot_shapes - level_shapes).elements())
    new = sorted((level_shapes - slot_shapes).elements())
    if len(gone) == 1 and len(new) == 1:
        return change_text(gone[0], new[0])
    if gone or new:
        first = shape_text(gone[0]) if gone else shape_text(new[0])
        return f"{len(gone)} shapes only in the slot, {len(new)} only in the level, first {first}"
    return "shapes regrouped into other ports"


def compare(slot, level):
    """Lines of difference, each with its kind."""
    lines = []
    if slot["units"] != level["units"]:
        lines.append(("units", f"DATABASE MICRONS {slot['units']} -> {level['units']}"))
    for key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
        slot_value = slot["fields"].get(key)
        level_value = level["fields"].get(key)
        if slot_value != level_value:
            slot_text = "(none)" if slot_value is None else field_text(key, slot_value)
            level_text = "(none)" if level_value is None else field_text(key, level_value)
            lines.append((key.lower(), f"{slot_text} -> {level_text}"))

    for name in sorted(slot["pins"]):
        reference = slot["pins"][name]
        if name not in level["pins"]:
            lines.append(("missing", f"pin {name} ({reference.direction} {reference.use}, "
                                     f"{ports_text(reference.ports)})"))
            continue
        pin = level["pins"][name]
        for field in ("direction", "use", "shape"):
            if getattr(reference, field) != getattr(pin, field):
                lines.append((field, f"pin {name} {getattr(reference, field)} -> {getattr(pin, field)}"))
        if reference.ports != pin.ports:
            lines.append(("geometry", f"pin {name} {port_difference(reference.ports, pin.ports)}"))
    for name in sorted(set(level["pins"]) - set(slot["pins"])):
        pin = level["pins"][name]
        lines.append(("extra", f"pin {name} ({pin.direction} {pin.use}, {ports_text(pin.ports)})"))

    # The obstructions give the outline, with its notch, layer by layer
    slot_obs = collections.Counter(slot["obs"])
    level_obs = collections.Counter(level["obs"])
    for layer in sorted({shape[0] for shape in slot_obs + level_obs}):
        gone = sorted(shape for shape in (slot_obs - level_obs).elements() if shape[0] == layer)
        new = sorted(shape for shape in (level_obs - slot_obs).elements() if shape[0] == layer)
        if gone or new:
            if len(gone) == 1 and len(new) == 1:
                text = change_text(gone[0], new[0])
            else:
                text = f"{len(gone)} shapes only in the slot, {len(new)} only in the level"
            lines.append(("outline", f"OBS {text}" if text.startswith(layer) else f"OBS {layer} {text}"))
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="a level's abstract has the outline and pins of the abstract whose slot it takes: "
                    "CLASS, SIZE, ORIGIN, FOREIGN, SYMMETRY, SITE, the obstructions layer by layer, and every "
                    "pin's direction, use, layers and rectangles, exactly; the MACRO names may differ")
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--slot", required=True, help="the abstract whose slot it takes")
    args = parser.parse_args()

    macros = {}
    for label, path in (("slot", args.slot), ("level", args.lef)):
        if not pathlib.Path(path).is_file():
            finish(False, f"{label} abstract {path} is missing")
        try:
            macros[label] = read_lef(path)
        except (Unreadable, OSError, UnicodeError) as error:
            finish(False, f"{label} abstract unreadable: {error}")
    slot, level = macros["slot"], macros["level"]
    print(f"info slot  {args.slot}: MACRO {slot['name']}, {len(slot['pins'])} pins, {len(slot['obs'])} obstructions")
    print(f"info level {args.lef}: MACRO {level['name']}, {len(level['pins'])} pins, {len(level['obs'])} obstructions")

    lines = compare(slot, level)
    for kind, text in lines:
        print(f"FAIL {kind:<9} {text}")
    if lines:
        counts = collections.Counter(kind for kind, _ in lines)
        plural = "" if len(lines) == 1 else "s"
        finish(False, f"{len(lines)} difference{plural} from {slot['name']}'s slot: "
                      + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    size = field_text("SIZE", slot["fields"]["SIZE"])
    shapes = sum(len(port) for pin in slot["pins"].values() for port in pin.ports)
    finish(True, f"{level['name']} stands in {slot['name']}'s slot: SIZE {size}, {len(slot['pins'])} pins with "
                 f"{shapes} shapes and {len(slot['obs'])} obstructions equal")


if __name__ == "__main__":
    main()
