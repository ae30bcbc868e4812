#!/usr/bin/env python3
# ===========================================================================
# compare_views.py : tables of model against block port timing
# ===========================================================================

import argparse
import csv
import sys
from pathlib import Path

FIGURES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
}


def read_table(path):
    rows = {}
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"group", "clock", "figure", "value_ps", "paths"}
        if set(reader.fieldnames or []) != expected:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {sorted(expected)}")
        for row in reader:
            value = None if row["value_ps"] == "none" else float(row["value_ps"])
            rows[(row["group"], row["figure"])] = (row["clock"], value, int(row["paths"]))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Tabulate model against block port timing.")
    parser.add_argument("--dir", type=Path, required=True, help="folder with model_CORNER.tsv and block_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=3.0, help="difference in ps above which a row is marked")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText tables to write")
    arguments = parser.parse_args()

    lines = []
    misses = []
    over = []
    for corner in arguments.corners:
        try:
            model = read_table(arguments.dir / f"model_{corner}.tsv")
            block = read_table(arguments.dir / f"block_{corner}.tsv")
        except (OSError, ValueError, KeyError) as error:
            print(f"compare_views: FAIL, {error}")
            return 2
        if set(model) != set(block):
            print(f"compare_views: FAIL, {corner}: the two sides list different groups")
            return 2

        rows = []
        for key in model:
            group, figure = key
            clock, model_value, _ = model[key]
            _, block_value, _ = block[key]
            if model_value is None and block_value is None:
                rows.append((group, clock, FIGURES[figure], "none", "none", "no path"))
                continue
            if model_value is None or block_value is None:
                misses.append(f"{corner} {group} {figure}: model {model_value}, block {block_value}")
                rows.append((group, clock, FIGURES[figure], "none" if model_value is None else f"{model_value:.1f}",
                             "none" if block_value is None else f"{block_value:.1f}", "missing"))
                continue
            difference = model_value - block_value
            if abs(difference) > arguments.limit:
                over.append(f"{corner} {group} {figure}: {difference:+.1f} ps")
            rows.append((group, clock, FIGURES[figure], f"{model_value:.1f}", f"{block_value:.1f}", f"{difference:+.1f}"))

        header = ("Port group", "Clock", "Figure", "Model (ps)", "Block (ps)", "Model - block (ps)")
        widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines.append(f".. table:: Corner {corner}")
        lines.append("")
        lines.append("   " + rule)
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        lines.append("   " + rule)
        for row in rows:
            lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines.append("   " + rule)
        lines.append("")

    arguments.out.write_text("\n".join(lines))
    print(f"compare_views: tables written to {arguments.out}")
    for text in over:
        print(f"  over {arguments.limit:g} ps: {text}")
    for text in misses:
        print(f"  missing on one side: {text}")
    if misses:
        print(f"compare_views: FAIL, {len(misses)} figures exist on one side only")
        return 1
    if over:
        print(f"compare_views: FAIL, {len(over)} differences over {arguments.limit:g} ps")
        return 1
    print(f"compare_views: 0 differences over {arguments.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
