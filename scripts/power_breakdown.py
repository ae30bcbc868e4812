#!/usr/bin/env python3
# ===========================================================================
# power_breakdown.py : power of a sign-off run by group, by unit and by
#                      register clocking, with the macros' enable duty
# ===========================================================================
#
# Reads the sign-off's own per-instance power table (power/instances.tsv)
# and the workload's activity (activity/activity.tcl) from a sign-off run
# folder, and the stated macro power from the limits. Prints reStructuredText
# tables. Nothing here judges the design: it only sorts the sign-off's
# figures so that power measures can be chosen and their saving estimated.
#
# Register enable duty: for a register whose clock pin is gated, the share of
# core clock edges that reach it; for one on a free clock, the share of edges
# in which its output changes, which is a lower bound of how often it loads.

import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_macro|clk_\w+_trunk)")


def fail(text):
    print(f"power_breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    with path.open() as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity line in {path}")
    return activity


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return "(top level)"
    head = parts[0]
    if head.startswith("g_fifo"):
        return "u_fifo (x4)"
    if head.startswith("u_rst"):
        return "reset synchronizers"
    return head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=pathlib.Path, help="the sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--limits", required=True, type=pathlib.Path, help="the limits file with [power] macro_mw")
    parser.add_argument("--clock", default="clk_core", help="the clock that duties are shares of")
    parser.add_argument("--clock-nets", type=pathlib.Path,
                        help="a file listing the clock-tree buffer instances, one a line; "
                             "without it, buffers and inverters at the top level whose input is "
                             "a clock count as the tree")
    args = parser.parse_args()

    table = args.run / "power" / "instances.tsv"
    report = args.run / "report.json"
    activity_file = args.run / "activity" / "activity.tcl"
    for path in (table, report, activity_file, args.limits):
        if not path.is_file():
            fail(f"{path} is missing")

    activity = read_activity(activity_file)
    if args.clock not in activity:
        fail(f"no activity for the clock {args.clock}")
    clock_rate = activity[args.clock][0]
    roots = [rate for name, (rate, _) in activity.items() if name.startswith("clk_") and "." not in name and rate > 0]
    figures = json.loads(report.read_text())["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    limits = tomllib.loads(args.limits.read_text())
    stated = limits.get("power", {}).get("macro_mw", {})

    units = collections.defaultdict(lambda: collections.Counter())
    macros = []
    registers = collections.defaultdict(lambda: collections.Counter())
    gates = collections.Counter()
    rows = 0
    with table.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {table}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {table}: {line.strip()}")
            instance, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            rows += 1
            unit = unit_of(instance)
            if cell in stated or cell.startswith("fake"):
                kind = "macro"
                extra = stated.get(cell, 0.0)
                enable = None
                for pin in ("ce_in", "wen_in", "ren_in"):
                    if f"{instance}.{pin}" in activity:
                        enable = (enable or []) + [(pin, activity[f"{instance}.{pin}"][1])]
                clocks = [(pin, activity[f"{instance}.{pin}"][0]) for pin in ("clk", "wclk", "rclk")
                          if f"{instance}.{pin}" in activity]
                macros.append((instance, cell, total, extra, enable, clocks))
            elif SEQUENTIAL.match(cell):
                kind = "register"
                clk = activity.get(f"{instance}.CLK")
                if clk is None:
                    fail(f"no clock-pin activity for {instance}")
                out = activity.get(f"{instance}.QN") or activity.get(f"{instance}.Q")
                own = next((rate for rate in roots if abs(clk[0] - rate) <= 0.02 * rate), None)
                gated = own is None
                group = registers[(unit, "gated" if gated else "free")]
                group["count"] += 1
                group["mw"] += total
                group["output_edges"] += (out[0] if out else 0.0) * clock_rate / (own or clock_rate)
                group["clock_edges"] += clock_rate if own else clk[0]
            elif CLOCK_GATE.match(cell):
                kind = "clock gate"
                gates[unit] += 1
            elif CLOCK_TREE.match(instance.split(".")[-1]):
                kind = "clock tree"
            elif cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                kind = "fill"
            else:
                kind = "logic"
            bucket = units[unit]
            bucket[kind] += total
            bucket["all"] += total
            bucket["leakage"] += leakage

    if rows == 0:
        fail(f"no instance in {table}")

    stated_total = sum(macro[3] for macro in macros)
    total = sum(bucket["all"] for bucket in units.values()) + stated_total
    print(f"Run folder: {args.run}; {rows} instances; stated macro power {stated_total:.2f} mW")
    print(f"Sum of instances plus stated macro power: {total:.2f} mW; sign-off power_mw {figures['power_mw']:.2f} mW")
    print()
    print("Groups (sign-off figures, mW)")
    print()
    for key in ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
                "combinational_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"):
        if key in figures:
            print(f"  {key:26s} {figures[key]['value'] if isinstance(figures[key], dict) else figures[key]:8.3f}")
    print()
    print("Units (mW; the macros without their stated power)")
    print()
    print(f"  {'unit':24s} {'all':>8s} {'macros':>8s} {'registers':>9s} {'gates':>7s} {'tree':>7s} "
          f"{'logic':>8s} {'leakage':>8s}")
    for unit, bucket in sorted(units.items(), key=lambda item: -item[1]["all"]):
        print(f"  {unit:24s} {bucket['all']:8.3f} {bucket['macro']:8.3f} {bucket['register']:9.3f} "
              f"{bucket['clock gate']:7.3f} {bucket['clock tree']:7.3f} {bucket['logic']:8.3f} {bucket['leakage']:8.3f}")
    tree = sum(bucket["clock tree"] for bucket in units.values())
    gate = sum(bucket["clock gate"] for bucket in units.values())
    print(f"\n  clock tree buffers {tree:.3f} mW, clock gates {gate:.3f} mW")
    print()
    print("Macros (mW; enable duty = share of time the enable is high)")
    print()
    for instance, cell, power, extra, enable, clocks in macros:
        duty = ", ".join(f"{pin} {value * 100:.2f}%" for pin, value in (enable or []))
        edges = ", ".join(f"{pin} {rate / clock_rate * 100:.1f}% of {args.clock} edges" for pin, rate in clocks)
        print(f"  {instance:40s} {cell:18s} {power:6.3f} + {extra:.1f} stated; {duty}; {edges}")
    print()
    print(f"Registers by unit (edges as a share of their own clock's, or of {args.clock}'s behind a gate)")
    print()
    print(f"  {'unit':24s} {'clock':6s} {'count':>6s} {'mW':>7s} {'clock duty':>10s} {'output duty':>11s}")
    for (unit, clocking), group in sorted(registers.items(), key=lambda item: -item[1]["mw"]):
        count = group["count"]
        print(f"  {unit:24s} {clocking:6s} {count:6d} {group['mw']:7.3f} "
              f"{group['clock_edges'] / count / clock_rate * 100:9.1f}% "
              f"{group['output_edges'] / count / clock_rate * 100:10.2f}%")
    print()
    print("Clock gates by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(gates.items())))


if __name__ == "__main__":
    main()
