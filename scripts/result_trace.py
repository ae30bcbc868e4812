#!/usr/bin/env python3
# ===========================================================================
# result_trace.py : tables from result port traces of several layouts
# ===========================================================================

import argparse
import re
import statistics
import sys

# ---------------------------------------------------------------------------
# Trace reader
# ---------------------------------------------------------------------------

def fail(message):
    sys.exit(f"result_trace: {message}")


def read_line(trace, line, section, path_name, where):
    if line.startswith("== "):
        section = line[3:]
        if section.startswith("path "):
            path_name = section[5:]
            trace["paths"][path_name] = {"steps": []}
            section = "path"
        return section, path_name
    fields = line.split()
    key = fields[0]
    if section is None and key == "die":
        trace["die"] = [float(value) for value in fields[1:5]]
    elif section == "pins" and key == "pin":
        trace["pins"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
    elif section == "pins" and key == "pins_stats":
        trace["place"]["pins"] = [float(value) for value in fields[1:]]
    elif section == "path":
        current = trace["paths"][path_name]
        if key in ("startpoint", "endpoint"):
            current[key] = fields[1]
        elif key in ("slack", "start_arrival", "end_arrival", "hops_um", "straight_um", "detour_um"):
            current[key] = float(fields[1])
        elif key == "capture_clock_late_early":
            current["capture_late"], current["capture_early"] = float(fields[1]), float(fields[2])
        elif key == "step" and fields[1] == "pin":
            return section, path_name
        elif re.fullmatch(r"\d+", key) and len(fields) == 10:
            current["steps"].append({
                "pin": fields[1], "cell": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                "incr": float(fields[5]), "fanout": fields[6], "hop": float(fields[7]),
                "net": fields[8], "hold": fields[9] == "hold"})
        else:
            fail(f"{where}: unparsed path line: {line}")
    elif section == "placement" and key == "place" and len(fields) == 11:
        trace["place"][fields[1]] = [float(value) for value in fields[2:]]
    elif section == "placement" and key == "cone_hold_cells":
        trace["cone_hold"] = int(fields[1])
    elif section == "wide nets" and key == "wide":
        trace["wide"].append({"driver": fields[1], "cell": fields[2], "fanout": int(fields[3]),
                              "routed": float(fields[4]), "x": float(fields[5]), "y": float(fields[6]),
                              "box": [float(value) for value in fields[7:11]]})
    elif section == "endpoints" and key == "end":
        trace["ends"].append({"rank": int(fields[1]), "slack": float(fields[2]),
                              "endpoint": fields[3], "start": fields[4]})
    elif section == "targets" and key == "target" and len(fields) == 10:
        trace["targets"].append({
            "slack": float(fields[1]), "late": float(fields[2]), "early": float(fields[3]),
            "start": float(fields[4]), "end": float(fields[5]), "levels": int(fields[6]),
            "pin": fields[7], "x": float(fields[8]), "y": float(fields[9])})
    else:
        fail(f"{where}: unparsed line in section {section}: {line}")
    return section, path_name


def read_trace(path, port):
    trace = {"pins": {}, "paths": {}, "place": {}, "wide": [], "ends": [], "targets": []}
    section = None
    path_name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if not line or line.startswith("#"):
                continue
            try:
                section, path_name = read_line(trace, line, section, path_name, where)
            except (ValueError, IndexError, KeyError):
                fail(f"{where}: unreadable line: {line}")
    needed = {"worst": ("slack", "startpoint"),
              port: ("slack", "endpoint", "start_arrival", "end_arrival", "capture_early", "hops_um", "straight_um")}
    for name, keys in needed.items():
        if name not in trace["paths"] or not trace["paths"][name]["steps"]:
            fail(f"{path}: no path section '{name}'")
        for key in keys:
            if key not in trace["paths"][name]:
                fail(f"{path}: path '{name}' has no {key}")
    for group in ("pins", "unit_cells", "unit_registers", "target_registers", "cone"):
        if group not in trace["place"]:
            fail(f"{path}: no placement of {group}")
    if not trace["ends"] or not trace["targets"] or not trace["pins"]:
        fail(f"{path}: endpoints, targets or pins missing")
    return trace


# Port places from the PINS section of a DEF, in um
def read_def_pins(path, pattern):
    units = None
    text = []
    with open(path) as handle:
        inside = False
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if re.match(r"PINS \d+", line):
                inside = True
                continue
            if inside and line.startswith("END PINS"):
                break
            if inside:
                text.append(line.strip())
    if units is None or not text:
        fail(f"{path}: no units or no PINS section")
    pins = {}
    for entry in " ".join(text).split(" ;"):
        match = re.match(r"-\s+(\S+)", entry.strip())
        if not match:
            continue
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        if not re.fullmatch(pattern, name):
            continue
        box = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not box or not place:
            fail(f"{path}: {name} has no layer box or place")
        if place.group(3) != "N":
            fail(f"{path}: {name} is oriented {place.group(3)}, only N is read")
        x1, y1, x2, y2 = (int(value) for value in box.groups())
        px, py = int(place.group(1)), int(place.group(2))
        pins[name] = ((px + (x1 + x2) / 2) / units, (py + (y1 + y2) / 2) / units)
    if not pins:
        fail(f"{path}: no pin matches {pattern}")
    return pins


def check_pins_against_def(label, trace, def_path, tolerance=0.01):
    pins = read_def_pins(def_path, r"res_.*")
    names = sorted(trace["pins"])
    if sorted(pins) != names:
        only_def = sorted(set(pins) - set(names))
        only_db = sorted(set(names) - set(pins))
        fail(f"{label}: pins only in the DEF {only_def}, only in the database {only_db}")
    for name in names:
        _, x, y = trace["pins"][name]
        dx, dy = pins[name]
        if abs(dx - x) > tolerance or abs(dy - y) > tolerance:
            fail(f"{label}: {name} at ({dx:.2f}, {dy:.2f}) in the DEF, ({x:.2f}, {y:.2f}) in the database")
    return len(names)


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def path_summary(path, budget):
    steps = path["steps"]
    data = path["end_arrival"] - path["start_arrival"]
    hold = sum(step["incr"] for step in steps if step["hold"])
    levels = sum(1 for step in steps[1:] if step["fanout"] != "-")
    reference = path["start_arrival"] - budget
    return {"data": data, "hold": hold, "levels": levels, "reference": reference,
            "clock": path["capture_early"] - reference}


def cell_rows(path):
    rows = []
    previous = None
    for step in path["steps"]:
        if step["fanout"] == "-" and previous is not None:
            previous["wire"] = step["hop"]
            previous["arc_in"] = step["incr"]
            continue
        instance = step["pin"].rsplit("/", 1)[0] if "/" in step["pin"] else step["pin"]
        row = {"instance": instance, "cell": step["cell"], "x": step["x"], "y": step["y"],
               "delay": step["incr"], "fanout": step["fanout"], "net": step["net"], "wire": 0.0,
               "arc_in": 0.0, "hold": step["hold"]}
        rows.append(row)
        previous = row
    # An endpoint's data pin has no output, so it is the last row
    last = path["steps"][-1]
    if last["fanout"] == "-":
        rows.append({"instance": last["pin"], "cell": last["cell"], "x": last["x"], "y": last["y"],
                     "delay": 0.0, "fanout": "-", "net": "-", "wire": 0.0, "arc_in": 0.0, "hold": False})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traces", nargs="+", help="LABEL=TRACE for each layout")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LABEL=DEF to check the pins")
    parser.add_argument("--port", default="res_ready")
    parser.add_argument("--budget", type=float, default=470.0, help="the port's input delay, ps")
    parser.add_argument("--base", help="label whose targets the others are compared with bit by bit")
    parser.add_argument("--ends", type=int, default=20)
    parser.add_argument("--wide", type=int, default=6, help="widest nets of the cone listed per layout")
    args = parser.parse_args()

    traces = {}
    for item in args.traces:
        label, _, path = item.partition("=")
        if not path:
            fail(f"{item}: expected LABEL=TRACE")
        traces[label] = read_trace(path, args.port)
    for item in args.defs:
        label, _, path = item.partition("=")
        if label not in traces:
            fail(f"--def {item}: no trace labelled {label}")
        count = check_pins_against_def(label, traces[label], path)
        print(f"{label}: {count} result pins equal in the DEF and the database")
    print()

    # Path summary
    rows = []
    for label, trace in traces.items():
        path = trace["paths"][args.port]
        summary = path_summary(path, args.budget)
        worst = trace["paths"]["worst"]
        rows.append([label, f"{worst['slack']:.1f}", worst["startpoint"].split("/")[0][:28],
                     f"{path['slack']:.1f}", path["endpoint"].split("/")[0],
                     f"{summary['data']:.1f}", f"{summary['hold']:.1f}", summary["levels"],
                     f"{summary['reference']:.1f}", f"{path['capture_early']:.1f}",
                     f"{summary['clock']:.1f}", f"{path['hops_um']:.1f}", f"{path['straight_um']:.1f}",
                     f"{path['hops_um'] - path['straight_um']:.1f}"])
    print("Worst paths (ps, um)\n")
    print(table(["layout", "worst", "worst start", f"{args.port}", "endpoint", "port to D", "hold cells",
                 "levels", "reference", "capture", "clock", "wire sum", "straight", "detour"], rows))
    print()

    # Cell by cell
    for label, trace in traces.items():
        path = trace["paths"][args.port]
        print(f"{label}: {args.port} to {path['endpoint']} ({path['slack']:.1f} ps)\n")
        rows = []
        for row in cell_rows(path):
            rows.append([row["instance"], row["cell"].replace("_ASAP7_75t", ""), f"{row['x']:.2f}",
                         f"{row['y']:.2f}", f"{row['delay'] + row['arc_in']:.1f}", row["fanout"],
                         f"{row['wire']:.1f}", row["net"]])
        print(table(["instance", "cell", "x", "y", "delay", "fanout", "to next", "net"], rows))
        print()

    # Placement
    for label, trace in traces.items():
        pin_x, pin_y = trace["place"]["pins"][5:7]
        print(f"{label}: placement against the result pins (centroid {pin_x:.2f}, {pin_y:.2f})\n")
        rows = []
        names = {"pins": "result pins", "unit_cells": "u_result cells", "unit_registers": "u_result registers",
                 "target_registers": "res_data registers", "cone": f"{args.port} cone to res_data"}
        for group, name in names.items():
            count, x1, y1, x2, y2, cx, cy, rms, mean = trace["place"][group]
            rows.append([name, int(count), f"{x1:.1f} to {x2:.1f}", f"{y1:.1f} to {y2:.1f}",
                         f"{cx:.1f}, {cy:.1f}", f"{rms:.1f}",
                         f"{abs(cx - pin_x) + abs(cy - pin_y):.1f}"])
        print(table(["group", "cells", "x", "y", "centroid", "rms spread", "to pins"], rows))
        print(f"hold cells in the cone: {trace['cone_hold']}\n")

    # Select tree
    for label, trace in traces.items():
        nets = sorted(trace["wide"], key=lambda net: -net["fanout"])[:args.wide]
        if not nets:
            fail(f"{label}: no net of the cone has the fanout of a wide net")
        rows = [[net["driver"], net["cell"].replace("_ASAP7_75t", ""), net["fanout"], f"{net['routed']:.1f}",
                 f"{net['x']:.1f}, {net['y']:.1f}", f"{net['box'][0]:.1f} to {net['box'][2]:.1f}",
                 f"{net['box'][1]:.1f} to {net['box'][3]:.1f}"] for net in nets]
        print(f"{label}: widest nets of the cone\n")
        print(table(["driver", "cell", "fanout", "routed", "driver at", "loads x", "loads y"], rows))
        print()

    # Endpoints
    rows = []
    labels = list(traces)
    for rank in range(args.ends):
        row = [rank + 1]
        for label in labels:
            ends = traces[label]["ends"]
            if rank >= len(ends):
                fail(f"{label}: fewer than {args.ends} endpoints")
            end = ends[rank]
            name = end["endpoint"].split("/")[0].replace("$_DFFE_PP_", "").replace("$_DFF_P_", "")
            mark = "" if end["start"] == args.port else " *"
            row.append(f"{end['slack']:.1f} {name}{mark}")
        rows.append(row)
    print(f"Top {args.ends} setup endpoints (ps; * not from {args.port})\n")
    print(table(["rank"] + labels, rows))
    print()

    # Targets
    rows = []
    for label, trace in traces.items():
        slacks = [target["slack"] for target in trace["targets"]]
        data = [target["end"] - target["start"] for target in trace["targets"]]
        early = [target["early"] for target in trace["targets"]]
        levels = [target["levels"] for target in trace["targets"]]
        from_port = sum(1 for end in trace["ends"][:args.ends] if end["start"] == args.port)
        rows.append([label, len(slacks), f"{min(slacks):.1f}", f"{statistics.mean(slacks):.1f}",
                     f"{statistics.median(slacks):.1f}", sum(1 for value in slacks if value < 80),
                     sum(1 for value in slacks if value < 100), f"{statistics.mean(data):.1f}",
                     f"{statistics.mean(early):.1f}", f"{statistics.mean(levels):.1f} ({max(levels)})",
                     from_port])
    print(f"res_data registers from {args.port} (ps)\n")
    print(table(["layout", "registers", "worst", "mean", "median", "below 80", "below 100",
                 "mean port to D", "mean capture", "levels (most)", f"top {args.ends} from port"], rows))
    print()

    if args.base:
        if args.base not in traces:
            fail(f"--base {args.base}: no such trace")
        base = {target["pin"]: target for target in traces[args.base]["targets"]}
        rows = []
        for label, trace in traces.items():
            if label == args.base:
                continue
            slack = []
            data = []
            clock = []
            for target in trace["targets"]:
                if target["pin"] not in base:
                    fail(f"{label}: {target['pin']} not in {args.base}")
                other = base[target["pin"]]
                slack.append(other["slack"] - target["slack"])
                data.append((other["end"] - other["start"]) - (target["end"] - target["start"]))
                clock.append((other["early"] - other["start"]) - (target["early"] - target["start"]))
            rows.append([label, f"{statistics.mean(slack):.1f}", f"{min(slack):.1f} to {max(slack):.1f}",
                         f"{statistics.mean(data):.1f}", f"{statistics.mean(clock):.1f}",
                         sum(1 for value in slack if value < 0)])
        print(f"{args.base} less each layout, bit by bit over the res_data registers (ps)\n")
        print(table(["layout", "slack", "slack range", "port to D", "clock", f"bits where {args.base} loses"], rows))
        print()


if __name__ == "__main__":
    main()
