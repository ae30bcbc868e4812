#!/usr/bin/env python3
# ===========================================================================
# check_slvt_share.py : share of SLVT cells in a netlist
# ===========================================================================

import argparse
import collections
import pathlib
import re
import sys

KEY = "slvt_share"
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def item(ok, name, text):
    print(f"{'ok  ' if ok else 'FAIL'} {name:<14} {text}")
    return ok


def finish(ok, figure):
    print(f"{KEY}: {'PASS' if ok else 'FAIL'} {figure}")
    sys.exit(0 if ok else 1)


def read_list(path):
    return {line.strip() for line in pathlib.Path(path).read_text().splitlines() if line.strip()}


def masters_of(path):
    text = pathlib.Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError("no COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(masters) != int(section.group(1)):
            raise ValueError(f"COMPONENTS declares {section.group(1)}, {len(masters)} read")
        return masters
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text)
            if match.group(1) not in VERILOG_WORDS]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF")
    parser.add_argument("--netlist", required=True, help="Verilog netlist or DEF")
    parser.add_argument("--slvt", required=True, help="list of SLVT cells")
    parser.add_argument("--lvt", required=True, help="list of LVT cells")
    parser.add_argument("--physical", nargs="*", default=[], help="fill and tap masters, left out")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=35.0, help="percent")
    args = parser.parse_args()

    for path in [args.netlist, args.slvt, args.lvt]:
        if not pathlib.Path(path).is_file():
            item(False, "inputs", f"{path} is missing")
            finish(False, "inputs missing")
    print(f"info {'netlist':<14} {args.netlist}")
    try:
        masters = masters_of(args.netlist)
    except ValueError as error:
        item(False, "netlist", f"{args.netlist}: {error}")
        finish(False, "netlist unreadable")
    slvt = read_list(args.slvt)
    lvt = read_list(args.lvt)

    # Fill and taps of either flavour have no function and are not counted.
    physical = set(args.physical) | {re.sub(r"_L$", "_SL", name) for name in args.physical}
    counts = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if master in physical:
            counts["physical"] += 1
        elif master in args.macros:
            counts["macros"] += 1
        elif master in slvt:
            counts["slvt"] += 1
        elif master in lvt:
            counts["lvt"] += 1
        else:
            unknown[master] += 1
    ok = item(not unknown, "masters",
              f"{len(masters)} instances, {sum(unknown.values())} cells in neither Vt list"
              + (f" ({', '.join(sorted(unknown)[:5])})" if unknown else ""))
    print(f"info {'left out':<14} {counts['physical']} fill and tap cells, {counts['macros']} macros")

    cells = counts["slvt"] + counts["lvt"]
    if cells == 0:
        item(False, "cells", "no standard cells counted")
        finish(False, "no cells")
    share = 100.0 * counts["slvt"] / cells
    ok &= item(share <= args.limit, "slvt share",
               f"{counts['slvt']} SLVT of {cells} cells = {share:.2f} %, limit {args.limit:.0f} %")
    finish(ok, f"{share:.2f} % SLVT ({counts['slvt']} of {cells} cells, limit {args.limit:.0f} %)")


if __name__ == "__main__":
    main()
