#!/usr/bin/env python3
# ===========================================================================
# slack_differences.py : estimated less routed slack over shared endpoints
# ===========================================================================

import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, value = line.rsplit(None, 1)
            if value == "missing":
                sys.exit(f"slack_differences: {name} has no slack in {path}")
            slacks[name] = float(value)
    if not slacks:
        sys.exit(f"slack_differences: no endpoints in {path}")
    return slacks


def summary(label, differences):
    return (f"{label:<28}{len(differences):>6}{statistics.mean(differences):>8.1f}"
            f"{statistics.stdev(differences):>7.1f}{min(differences):>8.1f}{max(differences):>8.1f}")


def main():
    parser = argparse.ArgumentParser(description="estimate less routed slack, in ps, per endpoint group")
    parser.add_argument("--routed", required=True, help="final.txt of the slack correlation check")
    parser.add_argument("--estimate", required=True, nargs="+", help="endpoint slack files of estimates")
    parser.add_argument("--group", action="append", default=[], help="name prefix of an endpoint group")
    parser.add_argument("--endpoint", action="append", default=[], help="endpoint to list by itself")
    args = parser.parse_args()

    routed = read_slacks(args.routed)
    print(f"{'':<28}{'count':>6}{'mean':>8}{'sd':>7}{'min':>8}{'max':>8}")
    for path in args.estimate:
        estimate = read_slacks(path)
        missing = [name for name in routed if name not in estimate]
        if missing:
            sys.exit(f"slack_differences: {path} lacks {len(missing)} endpoints, first {missing[0]}")
        difference = {name: estimate[name] - routed[name] for name in routed}
        print(path)
        print(summary("  all", list(difference.values())))
        for prefix in args.group:
            inside = [value for name, value in difference.items() if name.startswith(prefix)]
            outside = [value for name, value in difference.items() if not name.startswith(prefix)]
            if len(inside) < 2 or len(outside) < 2:
                sys.exit(f"slack_differences: group {prefix} splits the endpoints {len(inside)} to {len(outside)}")
            print(summary(f"  {prefix}", inside))
            print(summary(f"  not {prefix}", outside))
        for name in args.endpoint:
            if name not in difference:
                sys.exit(f"slack_differences: {name} is not among the routed endpoints")
            print(f"  {name}: estimate {estimate[name]:.1f}, routed {routed[name]:.1f}, difference {difference[name]:+.1f}")


if __name__ == "__main__":
    main()
