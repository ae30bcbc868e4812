#!/usr/bin/env python3
# ===========================================================================
# revision_design.py : design description of a patched source copy
# ===========================================================================
"""Rewrite design.json so that every file that the patched copy holds is
read from the copy, and everything else from the repository."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--plusargs", help="file of further bench runs, one line each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copy = os.path.join(args.src, path)
        return copy if os.path.exists(copy) else path

    design["files"] = [moved(path) for path in design["files"]]
    bench = design.get("bench", {})
    bench["files"] = [moved(path) for path in bench.get("files", [])]
    if args.plusargs:
        with open(args.plusargs) as handle:
            extra = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        bench["plusargs"] = bench.get("plusargs", []) + extra
    if "model" in design:
        design["model"] = moved(design["model"])

    missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
    if missing:
        sys.exit("revision_design: missing " + " ".join(missing))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
