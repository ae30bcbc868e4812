#!/usr/bin/env python3
# ===========================================================================
# margin_rule.py : stage margins by the written rule, over several layouts
# ===========================================================================
#
# Pools the estimate-minus-routed setup slack differences that the
# slack_correlation check wrote for each layout (its work folder holds the
# routed slack of the 200 worst endpoints and each stage's estimate of them)
# and applies the rule of the margin files: mean + 3 SD or the worst
# difference, whichever is larger, rounded up to 5 ps. For placement and the
# clock tree the worst difference is the worst optimistic one; for global
# route it is the worst of either sign.

import argparse
import math
import pathlib
import statistics
import sys

STAGES = (("place", "place_routed.txt", "optimistic"),
          ("cts", "cts_routed.txt", "optimistic"),
          ("groute", "groute.txt", "either"))


def read(path):
    values = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line {line!r}")
        values[words[0]] = float(words[1])
    if not values:
        raise ValueError(f"{path}: no endpoint")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=pathlib.Path,
                        help="slack_correlation work folders, one a layout")
    args = parser.parse_args()

    pooled = {stage: [] for stage, _, _ in STAGES}
    try:
        for folder in args.folders:
            final = read(folder / "final.txt")
            for stage, name, _ in STAGES:
                estimate = read(folder / name)
                missing = set(final) - set(estimate)
                if missing:
                    raise ValueError(f"{folder / name}: {len(missing)} endpoints missing")
                pooled[stage].extend(estimate[end] - final[end] for end in final)
    except (OSError, ValueError) as error:
        print(f"margin_rule: {error}", file=sys.stderr)
        sys.exit(1)

    print(f"{len(args.folders)} layouts, estimate - routed in ps")
    print(f"{'stage':8s} {'count':>5s} {'mean':>7s} {'sd':>6s} {'min':>7s} {'max':>7s} "
          f"{'mean+3sd':>8s} {'worst':>7s} {'rule':>5s}")
    for stage, _, sense in STAGES:
        values = pooled[stage]
        mean = statistics.fmean(values)
        spread = statistics.stdev(values)
        worst = max(values) if sense == "optimistic" else max(values, key=abs)
        rule = 5 * math.ceil(max(mean + 3 * spread, abs(worst)) / 5)
        print(f"{stage:8s} {len(values):5d} {mean:+7.1f} {spread:6.1f} {min(values):+7.1f} {max(values):+7.1f} "
              f"{mean + 3 * spread:8.1f} {worst:+7.1f} {rule:5d}")


if __name__ == "__main__":
    main()
