#!/usr/bin/env python3
# ===========================================================================
# check_slack_correlation.py : stage estimates against routed, extracted slack
# ===========================================================================

import argparse
import math
import os
import pathlib
import re
import shlex
import statistics
import subprocess
import sys

KEY = "slack_correlation"
MARGIN = re.compile(r"^\s*set\s+(\w+)_setup_margin\s+(\S+)", re.M)
PATCH_PIN = re.compile(r"^timing\s+round\s+\d+\s+(\S+)", re.M)


FAILED = []


def item(ok, name, text):
    print(f"{'ok  ' if ok else 'FAIL'} {name:<44} {text}")
    if not ok:
        FAILED.append(name)
    return ok


def finish(ok, figure):
    print(f"{KEY}: {'PASS' if ok else 'FAIL'} {figure}")
    sys.exit(0 if ok else 1)


def run_stage(args, stage, database, work, endpoints=None, label=None):
    label = label or stage
    out = work / f"{label}.txt"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, SLACK_STAGE=stage, SLACK_DB=database, SLACK_OUT=str(out),
                       SLACK_COUNT=str(args.count), SLACK_SPEF=args.final_spef or "",
                       SLACK_ENDPOINTS=str(endpoints or ""))
    script = pathlib.Path(__file__).with_suffix(".tcl")
    log_path = work / f"{label}.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(args.tool) + [str(script)], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"no end after {args.timeout} s, see {log_path}"
    if result.returncode != 0 or not out.is_file():
        return None, f"exit {result.returncode}, see {log_path}"
    slacks = {}
    for line in out.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, value = line.rsplit(None, 1)
        slacks[name] = None if value == "missing" else float(value)
    return slacks, str(out)


def main():
    parser = argparse.ArgumentParser(description="setup slack of the worst routed endpoints at each stage")
    parser.add_argument("--final-db", required=True)
    parser.add_argument("--final-spef", required=True)
    parser.add_argument("--groute-db", required=True)
    parser.add_argument("--cts-db")
    parser.add_argument("--place-db")
    parser.add_argument("--margins", nargs="+", required=True, help="Tcl files that set <stage>_setup_margin")
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--patch-report", help="a metal revision's stage report, whose timed patch pins are left out")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stages = [("place", args.place_db), ("cts", args.cts_db), ("groute", args.groute_db)]
    for path in [args.final_db, args.final_spef, args.groute_db, *args.margins]:
        if not pathlib.Path(path).is_file():
            item(False, "inputs", f"{path} is missing")
            finish(False, "inputs missing")

    margins = {}
    for path in args.margins:
        margins.update((stage, float(value)) for stage, value in MARGIN.findall(pathlib.Path(path).read_text()))
    if "groute" not in margins:
        item(False, "margins", f"no groute_setup_margin in {' '.join(args.margins)}")
        finish(False, "no global-route margin")
    print(f"info {'margins':<44} " + ", ".join(f"{stage} {value:g} ps" for stage, value in margins.items()))

    # Routed, extracted endpoints
    final, where = run_stage(args, "final", args.final_db, work)
    if final is None or len(final) < args.count:
        item(False, "final", where if final is None else f"{len(final)} endpoints, {args.count} asked")
        finish(False, "routed timing unavailable")
    print(f"info {'final':<44} {len(final)} worst endpoints of {args.final_db}, "
          f"{min(final.values()):.1f} to {max(final.values()):.1f} ps")

    # A metal revision's patch pins were tied in the base's stages, so they
    # have no estimate to compare. The revision stage times them itself.
    if args.patch_report:
        if not pathlib.Path(args.patch_report).is_file():
            item(False, "inputs", f"{args.patch_report} is missing")
            finish(False, "inputs missing")
        patch_pins = set(PATCH_PIN.findall(pathlib.Path(args.patch_report).read_text()))
        if not patch_pins:
            item(False, "patch", f"no timed patch pin in {args.patch_report}")
            finish(False, "patch pins unavailable")
        for name in sorted(patch_pins & final.keys()):
            print(f"info {name:<44} patch pin, routed {final.pop(name):8.1f} ps, timed by the revision stage")

    # Each earlier stage on the same endpoints
    estimates = {}
    ok = True
    for stage, database in stages:
        if not database:
            continue
        if not pathlib.Path(database).is_file():
            ok &= item(stage != "groute", stage, f"{database} is missing")
            continue
        slacks, where = run_stage(args, stage, database, work, work / "final.txt")
        if slacks is None:
            ok &= item(False, stage, where)
            continue
        estimates[stage] = slacks
    if "groute" not in estimates:
        finish(False, "global-route timing unavailable")

    # The placement and clock-tree estimates again, on the routed netlist.
    # Between a stage and routing the later repairs resize cells on paths
    # that meet their own margins, and this leaves that out, so what is
    # left is the error of the estimate alone, which the stage margin must
    # cover.
    on_routed = {}
    for stage in ("place", "cts"):
        slacks, where = run_stage(args, stage, args.final_db, work, work / "final.txt", f"{stage}_routed")
        if slacks is None:
            ok &= item(False, f"{stage} on routed", where)
            continue
        on_routed[stage] = slacks

    # Per endpoint: estimate minus routed. Positive means the estimate was
    # optimistic.
    groute = estimates["groute"]
    limit = margins["groute"]
    worst_name, worst = None, 0.0
    for name, routed in final.items():
        estimate = groute.get(name)
        if estimate is None:
            ok &= item(False, name, f"routed {routed:8.1f} ps, no global-route slack")
            continue
        difference = estimate - routed
        if abs(difference) > abs(worst) or worst_name is None:
            worst_name, worst = name, difference
        ok &= item(abs(difference) <= limit, name,
                   f"routed {routed:8.1f} ps, global route {estimate:8.1f} ps, difference {difference:+7.1f} ps")

    # Miscorrelation of every stage, for the margins. Positive differences
    # are optimistic estimates. The placement and clock-tree margins must
    # cover those of their estimates on the routed netlist.
    print(f"info {'miscorrelation, estimate - routed':<44} endpoints, mean, sd, min, max, mean+3sd, max |d|, margin (ps)")
    table = ["estimate          endpoints   mean ps   sd ps   min ps   max ps  mean+3sd  max |d|  margin ps"]
    rows = [(stage, f"{stage} stage", slacks) for stage, slacks in estimates.items()]
    rows += [(stage, f"{stage} routed", slacks) for stage, slacks in on_routed.items()]
    for stage, label, slacks in rows:
        differences = [slacks[name] - routed for name, routed in final.items() if slacks.get(name) is not None]
        unbounded = len(differences)
        differences = [value for value in differences if math.isfinite(value)]
        unbounded -= len(differences)
        if unbounded:
            ok &= item(False, label, f"{unbounded} endpoints without a finite estimate")
        if len(differences) < 2:
            ok &= item(False, label, f"{len(differences)} endpoints timed")
            continue
        mean = statistics.mean(differences)
        spread = statistics.stdev(differences)
        line = (f"{label:<17} {len(differences):9d} {mean:9.1f} {spread:7.1f} {min(differences):8.1f} "
                f"{max(differences):8.1f} {mean + 3 * spread:9.1f} {max(abs(value) for value in differences):8.1f} "
                f"{margins.get(stage, float('nan')):10.1f}")
        table.append(line)
        print(f"info {'miscorrelation ' + label:<44} " + line[18:].strip())
        if label.endswith("routed"):
            if stage not in margins:
                ok &= item(False, label, "no setup margin")
            else:
                ok &= item(max(differences) <= margins[stage], f"margin {stage}",
                           f"{margins[stage]:g} ps against the largest optimistic difference "
                           f"{max(differences):+.1f} ps on the routed netlist")
    (work / "miscorrelation.txt").write_text("\n".join(table) + "\n")

    finish(ok, f"largest difference {worst:+.1f} ps at {worst_name} (global-route margin {limit:g} ps, "
               f"{len(final)} endpoints), {len(FAILED)} failed")


if __name__ == "__main__":
    main()
