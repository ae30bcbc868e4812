#!/usr/bin/env python3
# ===========================================================================
# worst_paths.py : worst paths of the sign-off timing reports
# ===========================================================================

import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (\S+(?: \S+)?)\s*$"
                  r".*?^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.S | re.M)


def paths(report):
    found = []
    for match in PATH.finditer(report.read_text()):
        start, end, group, slack, _ = match.groups()
        found.append((float(slack), start, end, group))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of a sign-off run")
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="the run's timing folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    failed = False
    for mode in ("func", "shift"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            report = args.timing / mode / corner / f"{check}.rpt"
            if not report.is_file():
                print(f"worst_paths: {report} is missing", file=sys.stderr)
                failed = True
                continue
            found = paths(report)
            if not found:
                print(f"worst_paths: no path in {report}", file=sys.stderr)
                failed = True
                continue
            print(f"{mode} {corner} {check}")
            for slack, start, end, group in found[:args.count]:
                print(f"  {slack * 1000:8.1f} ps  {group:<12} {start} -> {end}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
