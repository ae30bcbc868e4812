#!/usr/bin/env python3
# ===========================================================================
# scan_enable_difference.py : scan enable hold, tree estimate against extraction
# ===========================================================================

import argparse
import concurrent.futures
import math
import os
import pathlib
import shlex
import subprocess
import sys


def pick_spef(layout, level, design, corner, pattern):
    """The named extraction, else the sign-off's if it is not older than the final database, else the
    finishing stage's."""
    if pattern:
        path = pathlib.Path(pattern.replace("CORNER", corner))
        return path if path.is_file() else None
    built = (layout / level / "final" / f"{design}.odb").stat().st_mtime
    for path in (layout / "signoff" / level / "parasitics" / f"{corner}.spef",
                 layout / level / "final" / f"{design}_{corner}.spef"):
        if path.is_file() and path.stat().st_mtime >= built:
            return path
    return None


def run_session(args, database, spef, corner, out):
    """Hold slack of every test-enable pin in one session on one database and corner."""
    out.unlink(missing_ok=True)
    environment = dict(os.environ, STAGE_INPUT=str(database), SCAN_ENABLE_SDC=args.sdc,
                       SCAN_ENABLE_SPEF=str(spef) if spef else "", SCAN_ENABLE_CORNER=corner,
                       SCAN_ENABLE_OUT=str(out), SCAN_ENABLE_PORT=args.port,
                       SCAN_ENABLE_FLOP_CELLS=args.flop_cells, SCAN_ENABLE_GATE_CELLS=args.gate_cells,
                       LIB_FILES=args.libs[corner], THREADS="1")
    script = pathlib.Path(__file__).with_suffix(".tcl")
    log_path = out.with_suffix(".log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(args.tool) + [str(script)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment, timeout=args.timeout)
    if result.returncode != 0 or not out.is_file():
        raise RuntimeError(f"exit {result.returncode}, see {log_path}")

    pins = {}
    for number, line in enumerate(out.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] != "pin" or fields[2] not in ("flop", "gate"):
            raise RuntimeError(f"{out} line {number} not understood: {line}")
        if fields[4] == "-":
            raise RuntimeError(f"{out}: {fields[1]} has no hold path from the port")
        try:
            pins[fields[1]] = (fields[2], float(fields[4]))
        except ValueError:
            raise RuntimeError(f"{out} line {number} not understood: {line}") from None
    if not pins:
        raise RuntimeError(f"{out}: no test-enable pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description="scan enable hold of the clock tree stage against extraction")
    parser.add_argument("--layouts", nargs="+", required=True, metavar="NAME=FOLDER",
                        help="build folders with the tree stage's database and a final extraction")
    parser.add_argument("--spef", nargs="*", default=[], metavar="NAME=PATTERN",
                        help="extraction of a layout's final database, CORNER standing for the corner's name")
    parser.add_argument("--design", default="bft")
    parser.add_argument("--level", help="the level's build folder and sign-off name, if not the design's")
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--libs", nargs="+", required=True, metavar="CORNER=FILES",
                        help="each corner's Liberty files, space separated")
    parser.add_argument("--port", required=True)
    parser.add_argument("--flop-cells", default="SDF*")
    parser.add_argument("--gate-cells", default="ICG*")
    parser.add_argument("--below", type=float, required=True,
                        help="estimated slack in ps under which a pin counts")
    parser.add_argument("--floor", type=float, required=True, help="ps kept above the sign-off's zero")
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    args.libs = dict(entry.partition("=")[::2] for entry in args.libs)
    named_spef = dict(entry.partition("=")[::2] for entry in args.spef)
    corners = list(args.libs)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Sessions
    jobs = {}
    failed = []
    for entry in args.layouts:
        name, _, folder = entry.partition("=")
        layout = pathlib.Path(folder)
        level = args.level or args.design
        tree = layout / level / "cts" / f"{args.design}.odb"
        final = layout / level / "final" / f"{args.design}.odb"
        if not tree.is_file() or not final.is_file():
            failed.append(f"{name}: no tree or final database in {layout}")
            continue
        for corner in corners:
            spef = pick_spef(layout, level, args.design, corner, named_spef.get(name))
            if spef is None:
                failed.append(f"{name} {corner}: " + (f"no {named_spef[name]} for the corner" if name in named_spef
                              else "no extraction as new as the final database"))
                continue
            jobs[(name, corner, "estimate")] = (tree, None, work / f"{name}_{corner}_cts.txt")
            jobs[(name, corner, "extracted")] = (final, spef, work / f"{name}_{corner}_final.txt")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, database, spef, key[1], out): key
                   for key, (database, spef, out) in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            try:
                results[key] = future.result()
            except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
                failed.append(f"{key[0]} {key[1]} {key[2]}: {error}")

    # Pins paired by name
    rows = []
    for (name, corner, side), pins in sorted(results.items()):
        if side != "estimate" or (name, corner, "extracted") not in results:
            continue
        extracted = results[(name, corner, "extracted")]
        missing = sorted(set(pins) ^ set(extracted))
        if missing:
            failed.append(f"{name} {corner}: {len(missing)} pins in one database only, first {missing[0]}")
            continue
        spef = jobs[(name, corner, "extracted")][1]
        counted = [(pin, pins[pin][1], extracted[pin][1]) for pin in pins if pins[pin][1] < args.below]
        print(f"{name:8s} {corner}: {len(pins)} pins, {len(counted)} estimated below {args.below:g} ps, "
              f"extraction {spef}")
        worst_estimate = min(pins, key=lambda pin: pins[pin][1])
        worst_extracted = min(extracted, key=lambda pin: extracted[pin][1])
        print(f"{'':8s}     worst estimate {pins[worst_estimate][1]:+7.1f} ps at {worst_estimate}")
        print(f"{'':8s}     worst extracted {extracted[worst_extracted][1]:+7.1f} ps at {worst_extracted} "
              f"(estimate {pins[worst_extracted][1]:+.1f})")
        if not counted:
            continue
        pin, estimate, final = max(counted, key=lambda row: row[1] - row[2])
        rows.append((name, corner, pin, estimate, final, estimate - final))

    if rows:
        print()
        print(f"{'layout':8s} {'corner':6s} {'estimate':>8s} {'extracted':>9s} {'difference':>10s}  pin")
        for name, corner, pin, estimate, final, difference in rows:
            print(f"{name:8s} {corner:6s} {estimate:+8.1f} {final:+9.1f} {difference:+10.1f}  {pin}")
    for text in failed:
        print(f"FAIL {text}")
    if failed:
        print(f"scan_enable_difference: FAIL, {len(failed)} failed")
        sys.exit(1)
    if not rows:
        print(f"scan_enable_difference: FAIL, no pin estimated below {args.below:g} ps")
        sys.exit(1)

    worst = max(rows, key=lambda row: row[5])
    target = math.ceil(args.floor + max(0.0, worst[5]))
    print(f"scan_enable_difference: worst difference {worst[5]:+.1f} ps ({worst[0]} {worst[1]}, {worst[2]}), "
          f"target {args.floor:g} + {max(0.0, worst[5]):.1f} rounded up = {target} ps")


if __name__ == "__main__":
    main()
