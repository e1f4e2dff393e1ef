#!/usr/bin/env python3
# Plant the M3 gap of design review row T13 into a copy of a layout
#
# Copies a layout and draws an M3 line end, 18 x 28 nm, 14 nm north of the first M3 pad of 80 nm or
# more whose top edge lies on the given height, such as the pad of a supply via stack on the
# partition's north edge, so that the gap faces a short edge. Run with the Python that has the
# klayout module.

import argparse
import sys

import klayout.db as db

TAG = "plant gap"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--edge-um", type=float, required=True, help="height of the pad's top edge")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    m3 = layout.find_layer(30, 0)
    if m3 is None:
        print(f"{TAG}: no M3 in {arguments.gds}")
        sys.exit(1)
    edge = round(arguments.edge_um / layout.dbu)
    pads = sorted(
        (box.left, box.right)
        for box in (it.shape().bbox().transformed(it.trans()) for it in top.begin_shapes_rec(m3).each())
        if box.top == edge and box.width() >= round(0.080 / layout.dbu)
    )
    if not pads:
        print(f"{TAG}: no M3 pad of 80 nm or more ends at {arguments.edge_um} um")
        sys.exit(1)
    left, right = pads[0]
    centre = (left + right) // 2
    half = round(0.009 / layout.dbu)
    bottom = edge + round(0.014 / layout.dbu)
    top.shapes(m3).insert(db.Box(centre - half, bottom, centre + half, bottom + round(0.028 / layout.dbu)))
    layout.write(arguments.out)
    print(f"{TAG}: M3 line end 14 nm north of the pad at ({centre * layout.dbu:.3f}, {edge * layout.dbu:.3f}) um, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
