#!/usr/bin/env python3
# ===========================================================================
# revision_dont_use.py : cells barred from a revision's patch synthesis
# ===========================================================================
"""Every cell of the libraries except the masters of the base's spare
gates, the plain flop that stands for the spare scan flop, the clock gates
and the tie cells. The base's DEF gives the spares."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--flop", required=True, help="plain flop that stands for the spare scan flop")
    parser.add_argument("--keep", nargs="*", default=[], help="clock gate and tie cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    spares = set()
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and match.group(1).replace("\\", "").startswith(args.prefix):
                    spares.add(match.group(2))
    if not spares:
        sys.exit(f"revision_dont_use: no instance in {args.def_file} starts with {args.prefix}")

    allowed = {master for master in spares if not master.startswith("TIE") and not master.startswith("SDF")}
    allowed |= {args.flop, *args.keep}
    cells = []
    for path in args.liberty:
        with open(path) as handle:
            cells += re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", handle.read(), re.MULTILINE)
    missing = sorted(allowed - set(cells))
    if missing:
        sys.exit(f"revision_dont_use: {' '.join(missing)} not in the libraries")

    with open(args.out, "w") as handle:
        for cell in sorted(set(cells) - allowed):
            handle.write(cell + "\n")
    print(f"revision_dont_use: synthesis may use {' '.join(sorted(allowed))}")


if __name__ == "__main__":
    main()
