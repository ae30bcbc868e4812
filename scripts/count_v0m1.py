#!/usr/bin/env python3
# ===========================================================================
# count_v0m1.py : V0 cuts whose M1 width match is lost
# ===========================================================================

import argparse
import sys

import klayout.db as db

V0 = (18, 0)
M1 = (19, 0)


def fail(message):
    print(f"count_v0m1: {message}", file=sys.stderr)
    sys.exit(2)


def find_layer(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        fail(f"no layer {pair[0]}/{pair[1]} in the layout")
    return index


def flat(region):
    region.merged_semantics = False
    return region


def describe(layout, v0_layer, region, label, limit):
    top = layout.top_cell()
    dbu = layout.dbu
    boxes = sorted((polygon.bbox() for polygon in region.each()), key=lambda box: (box.left, box.bottom))
    for box in boxes[:limit]:
        masters = set()
        iterator = top.begin_shapes_rec_overlapping(v0_layer, box)
        while not iterator.at_end():
            masters.add(layout.cell(iterator.cell_index()).name)
            iterator.next()
        print(f"count_v0m1:   {label} ({box.left * dbu:.4f}, {box.bottom * dbu:.4f}) "
              f"({box.right * dbu:.4f}, {box.top * dbu:.4f}) in {' '.join(sorted(masters))}")


def main():
    parser = argparse.ArgumentParser(description="Count V0 cuts that routed M1 has widened.")
    parser.add_argument("gds", help="merged GDS of the block")
    parser.add_argument("--list", type=int, default=10, help="locations to print")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(str(error))
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {arguments.gds}")
    top = layout.top_cell()
    v0_layer = find_layer(layout, V0)
    m1_layer = find_layer(layout, M1)

    # Routed and cell metal
    # The top cell holds the router's M1 wires and patches and the grid's
    # rails, and the via cells hold the M1 enclosures. Every other child is
    # a placed cell with its own M1 and V0.
    placed = [index for index in top.each_child_cell()
              if not layout.cell(index).name.upper().startswith("VIA")]
    iterator = top.begin_shapes_rec(m1_layer)
    iterator.unselect_cells(placed)
    routed = db.Region(iterator)
    metal = db.Region(top.begin_shapes_rec(m1_layer))
    cuts = flat(db.Region(top.begin_shapes_rec(v0_layer)))
    if cuts.is_empty():
        fail("no V0 in the layout")
    if routed.is_empty():
        fail("no routed M1 in the layout")
    shapes = cuts.count()
    rectangles = flat(cuts.rectangles()).count()
    if rectangles != shapes:
        fail(f"{shapes - rectangles} V0 shapes are not rectangles")

    # Width match
    # A side of a cut matches where M1 ends exactly on it, so the strip two
    # database units wide across that edge sticks out of M1. A cut must
    # match on its left and right sides or on its bottom and top. Cuts
    # that no routed M1 touches keep their cell's own match.
    near = flat(cuts.interacting(routed))
    strips = flat(near.edges().extended(0, 0, 1, 1, False))
    covered = flat(strips.inside(metal))
    across = flat(covered.with_bbox_width(2, False))
    along = flat(covered.with_bbox_height(2, False))
    widened = flat(flat(near.interacting(across)).interacting(along))
    enclosed = flat(near.interacting(covered, 4))

    # Report
    print(f"count_v0m1: {arguments.gds}")
    print(f"count_v0m1: {shapes} V0 cuts, {near.count()} under routed M1")
    print(f"count_v0m1: {widened.count()} with no width match, "
          f"{enclosed.count()} of them under M1 on all four sides")
    describe(layout, v0_layer, enclosed, "four sides", arguments.list)
    describe(layout, v0_layer, widened, "no match", arguments.list)
    print(f"count_v0m1: count {widened.count()}")
    return 1 if widened.count() else 0


if __name__ == "__main__":
    sys.exit(main())
