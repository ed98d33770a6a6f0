#!/usr/bin/env python3
"""V0 against M1 over the whole die."""

import argparse
import sys
import time

import klayout.db as db

V0 = (18, 0)
M1 = (19, 0)
SHOWN = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="streamed GDS of mammoth_dfe")
    args = parser.parse_args()

    start = time.time()
    print(f"check_v0_width: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    levels = [layout.find_layer(*pair) for pair in (V0, M1)]
    if None in levels:
        sys.exit("check_v0_width: the GDS has no V0 or no M1")

    # Apply the deck's V0.M1.AUX.3 to every window, where sign-off samples only some: M1 must be flush
    # with two opposite sides of each V0. A router wire or via that covers a V0 breaks it.
    store = db.DeepShapeStore()
    v0, m1 = (db.Region(top.begin_shapes_rec(level), store) for level in levels)
    flush = m1.enclosing_check(v0, 1, False, db.Region.Projection, None, None, None, False,
                               db.Region.NoOppositeFilter, db.Region.TwoOppositeSidesAllowed)
    markers = v0.not_interacting(flush.edges())
    markers.flatten()
    print(f"check_v0_width: {v0.count()} V0 shapes checked in {time.time() - start:.0f} s")

    boxes = sorted((polygon.bbox() for polygon in markers.each()), key=lambda box: (box.left, box.bottom))
    for box in boxes[:SHOWN]:
        shapes = top.begin_shapes_rec_touching(levels[0], box)
        cell = shapes.cell().name if not shapes.at_end() else "the top"
        print(f"V0.M1.AUX.3 at {box.center().x * layout.dbu:.3f} {box.center().y * layout.dbu:.3f} um in {cell}")
    if boxes:
        print(f"check_v0_width: {len(boxes)} markers")
        sys.exit(1)
    print("check_v0_width: no marker")


if __name__ == "__main__":
    main()
