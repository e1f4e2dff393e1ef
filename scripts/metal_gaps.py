#!/usr/bin/env python3
# Metal gaps over a whole layout
#
# Measures, over the whole streamed layout and not in windows, every gap between two shapes of one
# metal layer that is narrower than the smallest spacing that the kit's DRC deck allows on that layer,
# whatever the lengths of the edges that face each other. On M1 to M3 the deck's spacing rules drop
# every marker that touches an edge of 36 nm or less, so that a line end 14 nm from another shape
# passes them; every gap below 18 nm breaks one of those rules, whichever edges face each other. On
# M4 to M9 the smallest figure is that of the spacing across the tracks, and gaps are measured
# between edges that face each other (projection). Corner-to-corner gaps on M1 to M3 are measured
# too (Euclidean), since the deck's corner rule there is 20 nm.
#
# Run with the Python that has the klayout module. Exit 0 only when every named layer has shapes and
# no gap was found; a layer that cannot be found or read fails the check.

import argparse
import sys

import klayout.db as db

TAG = "metal gaps"

# Layer, GDS layer number, smallest spacing in nm, metric
RULES = {
    "M1": (19, 18, "euclidean"),
    "M2": (20, 18, "euclidean"),
    "M3": (30, 18, "euclidean"),
    "M4": (40, 24, "projection"),
    "M5": (50, 24, "projection"),
    "M6": (60, 32, "projection"),
    "M7": (70, 32, "projection"),
    "M8": (80, 40, "projection"),
    "M9": (90, 40, "projection"),
}
METRICS = {"euclidean": db.Metrics.Euclidian, "projection": db.Metrics.Projection}


def fail(message):
    print(f"{TAG}: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(RULES))
    parser.add_argument("--label", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--places", type=int, default=20, help="places printed for each layer")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    print(f"{TAG}: {arguments.label}: {arguments.gds}, top cell {top.name}, whole layout")

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    total = 0
    for name in arguments.layers:
        number, spacing_nm, metric = RULES[name]
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"{name} ({number}/0) is not in {arguments.gds}")
        region = db.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            fail(f"{name} ({number}/0) has no shapes in {arguments.gds}")
        limit = round(spacing_nm * 1e-3 / layout.dbu)
        pairs = region.space_check(limit, False, METRICS[metric])
        places = sorted(
            (pair.distance() * layout.dbu * 1e3, pair.bbox().center().x * layout.dbu, pair.bbox().center().y * layout.dbu)
            for pair in pairs.each()
        )
        total += len(places)
        print(f"{TAG}: {name} below {spacing_nm} nm ({metric}): {len(places)}")
        for distance, x, y in places[: arguments.places]:
            print(f"{TAG}: {name} gap of {distance:.1f} nm at ({x:.3f}, {y:.3f}) um")
        if len(places) > arguments.places:
            print(f"{TAG}: {name}: {len(places) - arguments.places} more not printed")
    print(f"FIGURE metal_gaps_{arguments.label} {total}")
    if total:
        fail(f"{total} gap{'' if total == 1 else 's'} below the smallest spacing in {arguments.label}")
    print(f"{TAG}: {arguments.label}: PASS, no gap below the smallest spacing on {' '.join(arguments.layers)}")


if __name__ == "__main__":
    main()
