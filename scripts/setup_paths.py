#!/usr/bin/env python3
# ===========================================================================
# setup_paths.py : worst setup paths by unit and by cause
# ===========================================================================
"""Summarize the paths that scripts/setup_paths.tcl wrote.

Each path is split into its launch clock latency, capture clock latency,
cell delays and wire delays, and given one cause:

  gate enable   the endpoint is a clock gate's enable
  clock skew    the clock cost exceeds --skew-limit
  wire          wire delay exceeds --wire-share of the data path
  fanout        a stage of the data path drives --fanout-limit pins or more
  logic depth   none of these

The clock cost is launch minus capture latency, as derated, less the
reconvergence credit. The derate column is what the late and early derates
add to the two latencies before that credit. The timer's early and late
arrivals also differ by slew, so the credit can exceed the derate.
"""

import argparse
import re
import sys
from collections import defaultdict


# Columns: fanout, cap, slew, delay, time. Output pins fill all five, input
# pins the last three, and a capture clock pin may give the time alone.
ROW = re.compile(r"^\s*(?P<numbers>-?\d+(?:\.\d+)?(?:\s+-?\d+(?:\.\d+)?)*)\s+(?P<edge>[\^v])\s+"
                 r"(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")


class Row:
    def __init__(self, match):
        numbers = match.group("numbers").split()
        self.time = float(numbers[-1])
        self.delay = float(numbers[-2]) if len(numbers) >= 2 else 0.0
        self.slew = float(numbers[-3]) if len(numbers) >= 3 else 0.0
        self.fanout = int(numbers[0]) if len(numbers) == 5 else None
        self.pin = match.group("pin")
        self.cell = match.group("cell")


def row(line):
    match = ROW.match(line)
    return Row(match) if match else None


TAGGED = re.compile(r"^\s+(?:-?\d+\.\d+\s+)?(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?:[\^v]\s+)?"
                    r"(?P<label>clock .*|input external delay|output external delay|max_delay|"
                    r"library setup time|data required time)\s*$")


def fail(message):
    sys.exit(f"setup_paths: {message}")


def read_blocks(path):
    with open(path) as handle:
        text = handle.read()
    head, _, _ = text.partition("Startpoint:")
    blocks = ["Startpoint:" + body for body in text.split("Startpoint:")[1:]]
    if not blocks:
        fail(f"{path} holds no path")
    return head, blocks


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_svd" and len(parts) > 1 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if parts[0] == "u_svd" and len(parts) > 1 and parts[1].startswith("g_slot"):
        return "u_svd.g_slot"
    if parts[0].startswith("u_") or parts[0].startswith("g_"):
        return re.sub(r"\[\d+\]", "", parts[0])
    return "top"


def parse(block, skew_limit, wire_share, fanout_limit, late, early):
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end_match = re.search(r"Endpoint: (\S+)\s*\((.*?)\)", block)
    if not end_match:
        fail(f"no endpoint in the path from {start}")
    end, end_text = end_match.groups()
    slack_match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack_match:
        fail(f"no slack in the path to {end}")
    slack = float(slack_match.group(1))

    lines = block.splitlines()
    try:
        split = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    except StopIteration:
        fail(f"no data arrival in the path to {end}")
    launch, capture = lines[:split], lines[split + 1:]

    # Launch side: the clock path ends at the startpoint's clock pin, or at
    # the input delay of a port.
    launch_latency = None
    launch_is_clock = True
    cell_delay = wire_delay = 0.0
    depth = 0
    worst_fanout = 0
    worst_slew = 0.0
    end_cell = ""
    for line in launch:
        tagged = TAGGED.match(line)
        if tagged and tagged.group("label") == "input external delay":
            launch_latency = float(tagged.group("time")) - float(tagged.group("delay"))
            launch_is_clock = False
            continue
        point = row(line)
        if not point:
            continue
        if launch_latency is None:
            if point.pin.startswith(start + "/"):
                launch_latency = point.time
            continue
        if point.pin == start:
            continue
        worst_slew = max(worst_slew, point.slew)
        if point.fanout is not None:
            cell_delay += point.delay
            depth += 1
            worst_fanout = max(worst_fanout, point.fanout)
        else:
            wire_delay += point.delay
        end_cell = point.cell
    if launch_latency is None:
        fail(f"no launch clock pin in the path to {end}")

    # Capture side
    period = None
    capture_latency = None
    last_time = None
    uncertainty = crpr = setup = 0.0
    crossing = False
    after_uncertainty = False
    for line in capture:
        tagged = TAGGED.match(line)
        if tagged:
            label = tagged.group("label")
            if label.startswith("clock ") and "edge" in label:
                period = float(tagged.group("time"))
            elif label == "max_delay":
                # A crossing bound, timed without clock latency
                period = float(tagged.group("time"))
                capture_latency = period
                crossing = True
            elif label == "clock uncertainty":
                uncertainty = float(tagged.group("delay"))
                after_uncertainty = True
            elif label == "clock reconvergence pessimism":
                crpr = float(tagged.group("delay"))
            elif label.startswith("library setup"):
                setup = float(tagged.group("delay"))
            elif label == "output external delay" and capture_latency is None:
                capture_latency = last_time if last_time is not None else period
            if label.startswith("clock") and "latency" in label and period is not None:
                last_time = float(tagged.group("time"))
            continue
        point = row(line)
        if point and period is not None:
            last_time = point.time
            if capture_latency is None and point.pin.startswith(end + "/"):
                # With ideal clocks the clock pin is printed after the
                # uncertainty, which is not part of its latency.
                capture_latency = last_time - (uncertainty if after_uncertainty else 0.0)
    if period is None:
        fail(f"no capture edge in the path to {end}")
    if capture_latency is None:
        fail(f"no capture clock pin in the path to {end}")
    capture_latency -= period

    if crossing:
        kind = "crossing"
    elif "clock gating" in end_text:
        kind = "gate enable"
    elif "output port" in end_text:
        kind = "output"
    elif re.match(r"fakeram|fakeregfile", end_cell):
        kind = "macro"
    else:
        kind = "register"
    # The clock cost is what the clock paths take from the period: launch
    # minus capture latency, as derated, less the reconvergence credit. The
    # derate column is the share of the two latencies that the late and
    # early derates add before that credit. A port's launch is the SDC's
    # reference arrival and a crossing bound has no latency, so they carry
    # no derate.
    clock = launch_latency - capture_latency - crpr
    derate = capture_latency * (1 / early - 1)
    if launch_is_clock:
        derate += launch_latency * (1 - 1 / late)
    data = cell_delay + wire_delay
    if kind == "gate enable":
        cause = "gate enable"
    elif clock > skew_limit:
        cause = "clock skew"
    elif data > 0 and wire_delay / data > wire_share:
        cause = "wire"
    elif worst_fanout >= fanout_limit:
        cause = "fanout"
    else:
        cause = "logic depth"
    return {
        "start": start, "end": end, "slack": slack, "kind": kind, "unit": unit_of(end),
        "start_unit": unit_of(start), "depth": depth, "cells": cell_delay, "wires": wire_delay,
        "fanout": worst_fanout, "slew": worst_slew, "launch": launch_latency,
        "capture": capture_latency, "clock": clock, "derate": derate, "crpr": crpr,
        "setup": setup, "uncertainty": uncertainty, "cause": cause,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("paths")
    parser.add_argument("--skew-limit", type=float, default=60.0, help="clock cost (ps)")
    parser.add_argument("--wire-share", type=float, default=0.3)
    parser.add_argument("--fanout-limit", type=int, default=16)
    parser.add_argument("--late", type=float, default=1.05, help="late derate of the clock paths")
    parser.add_argument("--early", type=float, default=0.95, help="early derate of the clock paths")
    parser.add_argument("--below", type=float, default=None,
                        help="summarize only paths with less slack than this (ps)")
    parser.add_argument("--list", type=int, default=15, help="paths listed one a line")
    args = parser.parse_args()

    head, blocks = read_blocks(args.paths)
    paths = [parse(block, args.skew_limit, args.wire_share, args.fanout_limit, args.late, args.early)
             for block in blocks]
    if args.below is not None:
        paths = [path for path in paths if path["slack"] < args.below]

    print(head.rstrip())
    print()
    print(f"paths summarized: {len(paths)}"
          + (f" (slack below {args.below:.1f} ps)" if args.below is not None else ""))
    print()

    for key, title in (("unit", "endpoint unit"), ("cause", "cause")):
        groups = defaultdict(list)
        for path in paths:
            groups[path[key]].append(path)
        print(f"{'by ' + title:<22} {'paths':>5} {'worst':>7} {'depth':>5} {'cells':>7} {'wires':>6} "
              f"{'clock':>6} {'derate':>6} {'crpr':>5}")
        for name, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
            count = len(members)
            mean = lambda field: sum(p[field] for p in members) / count
            print(f"{name:<22} {count:>5} {min(p['slack'] for p in members):>7.1f} {mean('depth'):>5.1f} "
                  f"{mean('cells'):>7.1f} {mean('wires'):>6.1f} {mean('clock'):>6.1f} {mean('derate'):>6.1f} "
                  f"{mean('crpr'):>5.1f}")
        print()

    print(f"{'slack':>7} {'cause':<12} {'depth':>5} {'cells':>6} {'wires':>6} {'fo':>3} {'clock':>6} "
          f"{'derate':>6} {'crpr':>5} {'setup':>5}  startpoint -> endpoint")
    for path in paths[:args.list]:
        print(f"{path['slack']:>7.1f} {path['cause']:<12} {path['depth']:>5} {path['cells']:>6.1f} "
              f"{path['wires']:>6.1f} {path['fanout']:>3} {path['clock']:>6.1f} {path['derate']:>6.1f} "
              f"{path['crpr']:>5.1f} {abs(path['setup']):>5.1f}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
