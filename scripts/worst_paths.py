#!/usr/bin/env python3
# ===========================================================================
# worst_paths.py : worst paths of the sign-off timing reports
# ===========================================================================

import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (\S+(?: \S+)?)\s*$"
                  r"(.*?)^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.S | re.M)

# A pin or port of the data path: "... ^ name (cell)" or "... v name (in)"
POINT = re.compile(r"^.*\s[\^v] (\S+) \(")

# Scan data and enable pins of the scan flops
SCAN_PINS = ("SI", "SE")


def endpoint_pin(body):
    """Last pin of the data arrival, which is the endpoint's pin."""
    arrival = body.split("data arrival time", 1)[0]
    pins = [match.group(1) for match in map(POINT.match, arrival.splitlines()) if match]
    return pins[-1] if pins else None


def paths(report):
    found = []
    for match in PATH.finditer(report.read_text()):
        start, end, group, body, slack, _ = match.groups()
        pin = endpoint_pin(body)
        if pin is None:
            sys.exit(f"worst_paths: no data pins in the path to {end} in {report}")
        found.append((float(slack), start, end, group, pin))
    return sorted(found)


def pin_class(pin):
    if "/" in pin and pin.rsplit("/", 1)[1] in SCAN_PINS:
        return "scan"
    return "functional"


def print_paths(found, count):
    for slack, start, end, group, _ in found[:count]:
        print(f"  {slack * 1000:8.1f} ps  {group:<12} {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of a sign-off run")
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="the run's timing folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--split-hold", action="store_true",
                        help="list hold paths to scan pins (SI, SE) apart from the others")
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
            if check == "hold" and args.split_hold:
                # The report holds a few paths per group, so a class can be
                # missing from it while the timer has many such endpoints.
                for label in ("scan", "functional"):
                    chosen = [path for path in found if pin_class(path[4]) == label]
                    print(f"{mode} {corner} {check}, {label} pins ({len(chosen)} of {len(found)} reported paths)")
                    print_paths(chosen, args.count)
                continue
            print(f"{mode} {corner} {check}")
            print_paths(found, args.count)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
