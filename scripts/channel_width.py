#!/usr/bin/env python3
# Partition channel width

import argparse

from layout_data import Design, fail, progress, read_library, run

TAG = "channels"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--limit-um", type=float, required=True)
    arguments = parser.parse_args()

    # Read the placed partitions
    progress(TAG, f"reading {arguments.def_path}")
    library = read_library(arguments.lef)
    design = Design(arguments.def_path, library)
    if arguments.master not in library.macros:
        fail(f"no LEF gives the size of {arguments.master}")
    width, height = (round(value * design.units) for value in library.macros[arguments.master]["size"])
    boxes = []
    for name, component in design.components.items():
        if component["master"] != arguments.master:
            continue
        if component["place"] is None:
            fail(f"{name} is not placed")
        x, y, orientation = component["place"]
        dx, dy = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((x, y, x + dx, y + dy, name))
    progress(TAG, f"{len(boxes)} instances of {arguments.master}, "
             f"{design.microns(width):.3f} x {design.microns(height):.3f} um")
    if len(boxes) != arguments.count:
        fail(f"expected {arguments.count} instances of {arguments.master}, found {len(boxes)}")

    # Measure the gap between neighbours in the row
    boxes.sort()
    widest = 0.0
    misses = 0
    for left, right in zip(boxes, boxes[1:]):
        if right[1] >= left[3] or right[3] <= left[1]:
            fail(f"{left[4]} and {right[4]} do not stand side by side in one row")
        gap = design.microns(right[0] - left[2])
        verdict = "ok" if 0 <= gap <= arguments.limit_um else "MISS"
        if verdict != "ok":
            misses += 1
        widest = max(widest, gap)
        progress(TAG, f"{left[4]} to {right[4]}: {gap:.3f} um {verdict}")

    # Print the figure
    progress(TAG, f"FIGURE widest_channel_um {widest:.3f} limit {arguments.limit_um:.3f}")
    if misses:
        print(f"FAIL: {misses} channels between partitions are wider than {arguments.limit_um} um or overlap", flush=True)
        return 1
    print(f"PASS: every channel between the {len(boxes)} partitions is at most {arguments.limit_um} um", flush=True)
    return 0


if __name__ == "__main__":
    run(main)
