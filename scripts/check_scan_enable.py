#!/usr/bin/env python3
# ===========================================================================
# check_scan_enable.py : scan enable timing at every corner
# ===========================================================================

import argparse
import fnmatch
import os
import pathlib
import re
import shlex
import subprocess
import sys

KEY = "scan_enable"
KINDS = {"flop": "flop SE", "gate": "clock-gate SE", "port": "output port", "other": "other pin"}
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

FAILED = []


def item(ok, name, text):
    print(f"{'ok  ' if ok else 'FAIL'} {name:<28} {text}")
    if not ok:
        FAILED.append(name)
    return ok


def finish(ok, figure):
    print(f"{KEY}: {'PASS' if ok else 'FAIL'} {figure}")
    sys.exit(0 if ok else 1)


def netlist_counts(path, flop_pattern, gate_pattern):
    """Instances of the scan flops and clock gates, and those without an SE connection."""
    text = pathlib.Path(path).read_text()
    counts = {"flop": 0, "gate": 0}
    unconnected = []
    for match in INSTANCE.finditer(text):
        cell, name = match.groups()
        kind = "flop" if fnmatch.fnmatchcase(cell, flop_pattern) else \
               "gate" if fnmatch.fnmatchcase(cell, gate_pattern) else None
        if kind is None:
            continue
        counts[kind] += 1
        end = text.find(");", match.end())
        if not re.search(r"\.SE\s*\(\s*[^\s)]", text[match.end():end]):
            unconnected.append(name.lstrip("\\"))
    return counts, unconnected


def pick_extraction(patterns, corners, database):
    """The first pattern with a SPEF for every corner, none older than the database."""
    built = pathlib.Path(database).stat().st_mtime
    for pattern in patterns:
        paths = {corner: pathlib.Path(pattern.replace("CORNER", corner)) for corner in corners}
        if all(path.is_file() and path.stat().st_mtime >= built for path in paths.values()):
            return paths
        missing = [str(path) for path in paths.values() if not path.is_file()]
        older = [str(path) for path in paths.values() if path.is_file() and path.stat().st_mtime < built]
        print(f"info {'extraction':<28} passed over {pattern}: "
              + ("missing " + " ".join(missing) if missing else "older than the database " + " ".join(older)))
    return None


def run_corner(args, corner, spef, libraries, work):
    out = work / f"pins_{corner}.txt"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, STAGE_INPUT=args.db, SCAN_ENABLE_SDC=args.sdc, SCAN_ENABLE_SPEF=str(spef),
                       SCAN_ENABLE_CORNER=corner, SCAN_ENABLE_OUT=str(out), SCAN_ENABLE_PORT=args.port,
                       SCAN_ENABLE_FLOP_CELLS=args.flop_cells, SCAN_ENABLE_GATE_CELLS=args.gate_cells,
                       LIB_FILES=libraries)
    script = pathlib.Path(__file__).with_suffix(".tcl")
    log_path = work / f"pins_{corner}.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(args.tool) + [str(script)], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, None, f"no end after {args.timeout} s, see {log_path}"
    if result.returncode != 0 or not out.is_file():
        return None, None, f"exit {result.returncode}, see {log_path}"

    clocks, pins = {}, {}
    for number, line in enumerate(out.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            if fields[0] == "clock" and len(fields) == 5:
                clocks[fields[1]] = tuple(None if value == "-" else float(value) for value in fields[2:])
                continue
            if fields[0] != "pin" or len(fields) != 8 or fields[2] not in KINDS:
                raise ValueError
            name, kind, clock = fields[1:4]
            values = [None if value == "-" else float(value) for value in fields[4:]]
        except ValueError:
            return None, None, f"{out} line {number} not understood: {line}"
        pins[name] = (kind, None if clock == "-" else clock, *values)
    return clocks, pins, str(out)


def main():
    parser = argparse.ArgumentParser(description="scan enable from its port to every test-enable pin")
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--spef-patterns", nargs="+", required=True,
                        help="SPEF paths with CORNER for the corner's name, in order of preference")
    parser.add_argument("--libs", nargs="+", required=True, metavar="CORNER=FILES",
                        help="each corner's Liberty files, space separated")
    parser.add_argument("--port", required=True)
    parser.add_argument("--flop-cells", default="SDF*")
    parser.add_argument("--gate-cells", default="ICG*")
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    libraries = {}
    for entry in args.libs:
        corner, _, files = entry.partition("=")
        libraries[corner] = files.strip()
    for path in [args.db, args.netlist, args.sdc] + [file for files in libraries.values() for file in files.split()]:
        if not pathlib.Path(path).is_file():
            item(False, "inputs", f"{path} is missing")
            finish(False, "inputs missing")
    if not libraries or not all(libraries.values()):
        item(False, "inputs", "a corner has no Liberty files")
        finish(False, "inputs missing")

    # Pins in the netlist
    expected, unconnected = netlist_counts(args.netlist, args.flop_cells, args.gate_cells)
    print(f"info {'netlist':<28} {expected['flop']} {args.flop_cells} and {expected['gate']} "
          f"{args.gate_cells} instances in {args.netlist}")
    ok = item(not unconnected, "netlist SE connections",
              f"{len(unconnected)} instances without an SE connection" +
              (f", first {unconnected[0]}" if unconnected else ""))
    if not expected["flop"] or not expected["gate"]:
        item(False, "netlist", "no scan flop or no clock gate found")
        finish(False, "no test-enable pins in the netlist")

    spefs = pick_extraction(args.spef_patterns, list(libraries), args.db)
    if spefs is None:
        item(False, "extraction", "no SPEF for every corner")
        finish(False, "extraction missing")

    # One session a corner, because latencies mix with several loaded
    worst = {"setup": None, "hold": None}
    for corner, files in libraries.items():
        print(f"info {corner + ' extraction':<28} {spefs[corner]}")
        clocks, pins, where = run_corner(args, corner, spefs[corner], files, work)
        if pins is None:
            ok &= item(False, corner, where)
            continue
        for name, (period, late, early) in clocks.items():
            launch = "no path" if late is None or early is None else f"{late:.1f} ps late, {early:.1f} ps early"
            print(f"info {corner + ' ' + name:<28} period {period:g} ps, {args.port} at its port {launch}")

        for kind in ("flop", "gate", "port", "other"):
            chosen = {name: entry for name, entry in pins.items() if entry[0] == kind}
            if kind in ("port", "other") and not chosen:
                continue
            untimed = [name for name, entry in chosen.items() if entry[2] is None or entry[3] is None]
            timed = {name: entry for name, entry in chosen.items() if name not in untimed}
            label = f"{corner} {KINDS[kind]}"
            count_text = f"{len(timed)} of {len(chosen)} timed"
            if kind in expected:
                count_text += f" ({expected[kind]} in the netlist)"
                ok &= item(len(chosen) == expected[kind], f"{label} count",
                           f"{len(chosen)} pins in the database, {expected[kind]} in the netlist")
            ok &= item(not untimed, f"{label} timed",
                       count_text + (f", first untimed {untimed[0]}" if untimed else ""))
            if not timed:
                ok &= item(False, label, "no pin timed")
                continue
            setup_name = min(timed, key=lambda name: timed[name][2])
            hold_name = min(timed, key=lambda name: timed[name][3])
            setup, hold = timed[setup_name][2], timed[hold_name][3]
            late = max(entry[4] for entry in timed.values())
            early = min(entry[5] for entry in timed.values())
            below = sum(1 for entry in timed.values() if entry[2] < 0 or entry[3] < 0)
            ok &= item(setup >= 0 and hold >= 0, label,
                       f"setup {setup:+8.1f} ps at {setup_name}, hold {hold:+7.1f} ps at {hold_name}, "
                       f"port to pin {early:.1f} to {late:.1f} ps, {below} pins below zero")
            if kind in expected:
                for check, value, name in (("setup", setup, setup_name), ("hold", hold, hold_name)):
                    if worst[check] is None or value < worst[check][0]:
                        worst[check] = (value, corner, name)

    if None in worst.values():
        finish(False, "no corner timed")
    setup, hold = worst["setup"], worst["hold"]
    finish(ok, f"worst setup {setup[0]:+.1f} ps ({setup[1]}, {setup[2]}), worst hold {hold[0]:+.1f} ps "
               f"({hold[1]}, {hold[2]}), {sum(expected.values())} test-enable pins at {len(libraries)} corners, "
               f"{len(FAILED)} failed")


if __name__ == "__main__":
    main()
