#!/usr/bin/env python3
# ===========================================================================
# check_spare_cells.py : spare cells of a final layout against their record
# ===========================================================================

import argparse
import collections
import pathlib
import re
import sys

KEY = "spare_cells"

Component = collections.namedtuple("Component", "master status x y orient")


class Unreadable(Exception):
    pass


def finish(ok, text):
    print(f"{KEY}: {'PASS' if ok else 'FAIL'} {text}")
    sys.exit(0 if ok else 1)


def parse_component(words, path, line_number):
    # - name master [+ SOURCE ...] [+ PLACED|FIXED|COVER ( x y ) orient] ... ;
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{path}:{line_number}: cannot parse component '{' '.join(words)[:80]}'")
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise Unreadable(f"{path}:{line_number}: cannot parse the place of {name}")
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                raise Unreadable(f"{path}:{line_number}: cannot parse the place of {name}") from None
            status, orient = words[index + 1], place[4]
    return name, Component(master, status, x, y, orient)


def read_def(path):
    """Design name, database units and the COMPONENTS section of a DEF. The
    file is read only up to the end of that section."""
    design, units, declared = None, None, None
    components = {}
    statement, start = [], 0
    inside = False
    with open(path, errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) < 4 or not words[3].isdigit() or int(words[3]) == 0:
                        raise Unreadable(f"{path}:{line_number}: cannot parse '{line.strip()}'")
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    if len(words) < 2 or not words[1].isdigit():
                        raise Unreadable(f"{path}:{line_number}: cannot parse '{line.strip()}'")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise Unreadable(f"{path}:{start}: component without its closing ';'")
                break
            if not statement:
                start = line_number
            statement += words
            if statement[-1].endswith(";"):
                statement[-1] = statement[-1][:-1]
                if not statement[-1]:
                    statement.pop()
                name, component = parse_component(statement, path, start)
                if name in components:
                    raise Unreadable(f"{path}:{start}: component {name} given twice")
                components[name] = component
                statement = []
        else:
            if inside:
                raise Unreadable(f"{path}: ends inside COMPONENTS")
    if design is None or units is None:
        raise Unreadable(f"{path}: no DESIGN or UNITS line")
    if declared is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return design, units, components


def spares_of(components, prefix):
    # Escaped names (\[) are compared as written and matched without escapes
    return {name: component for name, component in components.items()
            if name.replace("\\", "").startswith(prefix)}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def place_text(component, units):
    if component.x is None:
        return component.status
    return f"{component.status} ({component.x / units:.3f} {component.y / units:.3f}) {component.orient}"


def main():
    parser = argparse.ArgumentParser(
        description="every spare cell of the spare stage's record is in the final DEF with the same master, "
                    "location, orientation and placement status, and no spare is missing or added")
    parser.add_argument("--record", required=True, help="the DEF that the placement stage writes after the "
                                                        "spare stage (place/<design>_spares.def)")
    parser.add_argument("--final", required=True, help="the final DEF")
    parser.add_argument("--prefix", default="spare_", help="instance names of spare cells")
    parser.add_argument("--limit", type=int, default=20, help="failing instances printed")
    args = parser.parse_args()

    layouts = {}
    for label, path in (("record", args.record), ("final", args.final)):
        if not pathlib.Path(path).is_file():
            finish(False, f"{label} {path} is missing")
        try:
            layouts[label] = read_def(path)
        except (Unreadable, OSError, UnicodeError) as error:
            finish(False, f"{label} unreadable: {error}")
    record_design, record_units, record_components = layouts["record"]
    final_design, final_units, final_components = layouts["final"]
    if record_design != final_design:
        finish(False, f"design {final_design} in the final DEF, {record_design} in the record")

    record = spares_of(record_components, args.prefix)
    final = spares_of(final_components, args.prefix)
    print(f"info record {args.record}: {len(record)} spares of {len(record_components)} components")
    print(f"info final  {args.final}: {len(final)} spares of {len(final_components)} components")
    if not record:
        finish(False, f"no instance named {args.prefix}* in the record {args.record}")
    masters = collections.Counter(component.master for component in record.values())
    print("info masters " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))

    # Faults by instance, in name order
    faults = []
    counts = collections.Counter()
    for name in sorted(record, key=natural):
        placed = record[name]
        if name not in final:
            faults.append(f"missing  {name} ({placed.master}, {place_text(placed, record_units)})")
            counts["missing"] += 1
            continue
        now = final[name]
        if now.master != placed.master:
            faults.append(f"master   {name} {placed.master} -> {now.master}")
            counts["master"] += 1
        same_place = (placed.x is not None and now.x is not None
                      and placed.x * final_units == now.x * record_units
                      and placed.y * final_units == now.y * record_units
                      and placed.orient == now.orient)
        if not same_place or placed.status != now.status:
            faults.append(f"place    {name} {place_text(placed, record_units)} -> {place_text(now, final_units)}")
            counts["place"] += 1
    for name in sorted(set(final) - set(record), key=natural):
        faults.append(f"added    {name} ({final[name].master}, {place_text(final[name], final_units)})")
        counts["added"] += 1

    for line in faults[:args.limit]:
        print(f"FAIL {line}")
    if len(faults) > args.limit:
        print(f"FAIL ... {len(faults) - args.limit} more faults")
    if faults:
        finish(False, f"{len(record)} spares: {counts['master']} master, {counts['place']} place, "
                      f"{counts['missing']} missing, {counts['added']} added")
    finish(True, f"{len(record)} spares, masters and places as placed")


if __name__ == "__main__":
    main()
