#!/usr/bin/env python3
# ===========================================================================
# view_rename.py : copy a GDS or SPEF with its top cell renamed
# ===========================================================================

import argparse
import re
import sys


def rename_gds(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(old)
    if cell is None:
        raise ValueError(f"{source}: no cell {old}")
    if layout.cell(new) is not None:
        raise ValueError(f"{source}: already holds a cell {new}")
    cell.name = new
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)


def rename_spef(source, target, old, new):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(rf'^\*DESIGN "{re.escape(old)}"$', f'*DESIGN "{new}"', text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"{source}: no *DESIGN \"{old}\" line")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Copy a view with its top cell renamed")
    parser.add_argument("kind", choices=["gds", "spef"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from", dest="old", required=True)
    parser.add_argument("--to", dest="new", required=True)
    args = parser.parse_args()
    if args.kind == "gds":
        rename_gds(args.source, args.target, args.old, args.new)
    else:
        rename_spef(args.source, args.target, args.old, args.new)
    print(f"view_rename: {args.target}, top cell {args.old} renamed {args.new}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"view_rename: FAIL {error}", file=sys.stderr)
        sys.exit(1)
