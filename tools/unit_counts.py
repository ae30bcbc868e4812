#!/usr/bin/env python3
# ===========================================================================
# unit_counts.py : cells, flops and scan estimate by unit
# ===========================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def base_module(name):
    """Module name without the variant suffix that synthesis adds."""
    name = name.lstrip("\\")
    name = re.sub(r"\$\w*$", "", name)
    return re.sub(r"__[0-9a-f]{6,}$", "", name)


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^module\s+(\\\S+|[\w$]+)", line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append(match.group(1))
    return modules


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*cell\s*\(\s*(\S+?)\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"^\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def flatten(modules, name, memo):
    """Leaf cells below a module, by cell type."""
    if name in memo:
        return memo[name]
    total = Counter()
    for child in modules[name]:
        if child in modules:
            total += flatten(modules, child, memo)
        else:
            total[child] += 1
    memo[name] = total
    return total


def main():
    parser = argparse.ArgumentParser(description="Count cells by unit in a hierarchical netlist.")
    parser.add_argument("--netlist", required=True, help="hierarchical netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="cell Liberty for areas")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    top = next((name for name in modules if base_module(name) == arguments.top), None)
    if top is None:
        sys.exit(f"unit_counts: no module {arguments.top} in {arguments.netlist}")
    areas = read_areas(arguments.liberty)
    memo = {}

    # Cells directly in the top count as its own unit.
    units = defaultdict(Counter)
    units[f"{arguments.top} (top level)"] = Counter(
        child for child in modules[top] if child not in modules)
    for child in modules[top]:
        if child in modules:
            units[base_module(child)] += flatten(modules, child, memo)

    unknown = sorted({cell for counts in units.values() for cell in counts
                      if cell not in areas and cell not in arguments.macros})
    if unknown:
        sys.exit(f"unit_counts: cells without a Liberty area: {' '.join(unknown)}")

    rows = []
    for unit, counts in sorted(units.items()):
        macros = sum(number for cell, number in counts.items() if cell in arguments.macros)
        cells = sum(counts.values()) - macros
        flops = sum(number for cell, number in counts.items() if cell.startswith(("DFF", "SDF")))
        buffers = sum(number for cell, number in counts.items() if cell.startswith(("BUF", "TIE")))
        area = sum(areas[cell] * number for cell, number in counts.items() if cell in areas)
        # Scan swaps each DFFHQNxN for SDFHxN of the same flavour, one for one.
        scan_area = 0.0
        for cell, number in counts.items():
            match = re.fullmatch(r"DFFHQNx(\d)_(ASAP7_75t_\w+)", cell)
            if match:
                twin = f"SDFHx{match.group(1)}_{match.group(2)}"
                scan_area += (areas[twin] - areas[cell]) * number
        rows.append((unit, cells, cells - buffers, flops, macros, area, area + scan_area))

    total = [sum(row[index] for row in rows) for index in range(1, 7)]
    width = max(len(row[0]) for row in rows + [("total",)])
    lines = [f"{'unit':<{width}}  {'cells':>7}  {'logic':>7}  {'flops':>6}  {'macros':>6}"
             f"  {'area_um2':>9}  {'scan_area_um2':>13}"]
    for unit, *values in rows + [("total", *total)]:
        cells, logic, flops, macros, area, scan_area = values
        lines.append(f"{unit:<{width}}  {cells:>7}  {logic:>7}  {flops:>6}  {macros:>6}"
                     f"  {area:>9.1f}  {scan_area:>13.1f}")
    vt = Counter()
    for counts in units.values():
        for cell, number in counts.items():
            if cell.endswith("_SL"):
                vt["SLVT"] += number
            elif cell.endswith("_L"):
                vt["LVT"] += number
    share = 100.0 * vt["SLVT"] / max(1, vt["SLVT"] + vt["LVT"])
    lines.append("")
    lines.append(f"SLVT share: {vt['SLVT']} of {vt['SLVT'] + vt['LVT']} cells ({share:.1f}%)")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
