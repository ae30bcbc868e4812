#!/usr/bin/env python3
# ===========================================================================
# gds.py : final layout streamed with the cells' own GDS
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--lyt", type=Path, required=True, help="KLayout technology file")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", type=Path, nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--abstract", default="", help="regular expression of cells that have no GDS and stay as LEF abstracts")
    parser.add_argument("--out", type=Path, required=True, help="GDS to write")
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(str(arguments.lyt.resolve()))
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with only a warning. Every
    # LEF is named here by its full path instead.
    options.lefdef_config.lef_files = [str(path.resolve()) for path in arguments.lef]

    # Every cell starts as its LEF view, FOREIGN or not, so that a macro
    # without GDS keeps its pins as an abstract.
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.top_cell()
    masters = set()
    for path in arguments.lef:
        masters |= set(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(), flags=re.M))
    placed = {layout.cell(index).name for index in top.called_cells()} & masters

    # Cells read again from GDS replace their LEF views, shapes and all.
    found = set()
    for path in arguments.gds:
        source = db.Layout()
        source.read(str(path))
        names = {cell.name for cell in source.each_cell()}
        found |= names & placed
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(str(path), merge)

    missing = sorted(placed - found)
    allowed = re.compile(arguments.abstract) if arguments.abstract else None
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if refused:
        sys.exit(f"gds: no layout for {len(refused)} cells, first {refused[0]}")

    # Macros without GDS are written as empty cells, which the sign-off takes
    # as black boxes whose pins it draws itself. A LEF abstract left in the
    # cell counts as the macro's own metal, and the SRAM abstract's signal
    # pins sit 24 nm from its own M4 supply straps, under the 40 nm spacing.
    for name in missing:
        layout.cell(name).clear()

    # The GDS files hold the whole library. Cells that the design does not
    # place are dropped, and the design's cell stays the only top cell.
    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index != top.cell_index():
            layout.prune_cell(index, -1)
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds: {len(layout.top_cells())} top cells after the merge")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.out))
    print(f"gds: {top.name}, {len(placed)} cells placed, {len(missing)} left empty as black boxes: {' '.join(missing)}")


if __name__ == "__main__":
    main()
