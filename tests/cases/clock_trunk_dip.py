#!/usr/bin/env python3
# Clock trunk dip below the trunk layers

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from clock_trunk_report import clock_ports, trace_clock_tree
from layout_data import Design, fail, progress, read_library, run

TAG = "trunk dip"
BIN = 10000


def via_between(library, bottom, top):
    for name, via in library.vias.items():
        if {shape[0] for shape in via["shapes"] if shape[0] in library.layers and
                library.layers[shape[0]]["type"] == "ROUTING"} == {bottom, top}:
            return name
    fail(f"no LEF via joins {bottom} and {top}")


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--trunk-layers", nargs=2, required=True)
    parser.add_argument("--dip-um", type=float, default=0.9)
    parser.add_argument("--clearance-um", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the layout and find its trunk nets
    progress(TAG, f"reading {arguments.def_path}")
    library = read_library(arguments.lef)
    design = Design(arguments.def_path, library)
    layers = library.routing_layers()
    low, high = (layers.index(name) for name in arguments.trunk_layers)
    dip_layer = layers[low - 1]
    direction = library.layers[dip_layer]["direction"]
    trunk = trace_clock_tree(design, library, clock_ports(arguments.sdc))[0]

    # Index the cells that have signal pins
    # Filler and tap cells cover every free site, so only cells with signal pins are kept off the dip.
    cells = {}
    count = 0
    for name, component in design.components.items():
        master = component["master"]
        if component["place"] is None or not (library.signal_pins(master, "INPUT") or library.signal_pins(master, "OUTPUT")):
            continue
        box = design.instance_box(name)
        count += 1
        for column in range(box[0] // BIN, box[2] // BIN + 1):
            for row in range(box[1] // BIN, box[3] // BIN + 1):
                cells.setdefault((column, row), []).append(box)
    progress(TAG, f"{len(trunk)} trunk nets, {count} cells with signal pins")

    # Try each trunk wire that runs along the dip layer's direction
    length = round(arguments.dip_um * design.units)
    half = design.layer_width(dip_layer) / 2 + 0.05 * design.units
    step = round(0.1 * design.units)
    best = None
    for net in design.nets():
        if net.name not in trunk or not re.fullmatch(r"\w+", net.name):
            continue
        net_cells = [design.instance_box(instance) for instance, pin in net.connections if instance != "PIN"]
        for item in net.routing():
            if item[0] != "wire" or item[1] not in layers[low:high + 1]:
                continue
            _, layer, width, x1, y1, x2, y2, extension = item
            horizontal = y1 == y2 and x1 != x2
            if direction != ("HORIZONTAL" if horizontal else "VERTICAL") or not (x1 == x2 or y1 == y2):
                continue
            start, end = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
            for position in range(start, end - length + 1, step):
                if horizontal:
                    box = (position - half, y1 - half, position + length + half, y1 + half)
                else:
                    box = (x1 - half, position - half, x1 + half, position + length + half)
                bins = {(column, row) for column in range(int(box[0]) // BIN, int(box[2]) // BIN + 1)
                        for row in range(int(box[1]) // BIN, int(box[3]) // BIN + 1)}
                if any(overlap(box, cell) for key in bins for cell in cells.get(key, [])):
                    continue
                clearance = min((distance(box, cell) for cell in net_cells), default=float("inf"))
                if best is None or clearance > best[0]:
                    best = (clearance, net.name, layer, horizontal, x1, y1, position)
    if best is None or best[0] < arguments.clearance_um * design.units:
        fail(f"no trunk wire along {dip_layer} has room for a {arguments.dip_um} um dip "
             f"{arguments.clearance_um} um from its net's cells")
    clearance, name, layer, horizontal, x, y, position = best

    # Drop from the trunk wire to the dip layer and back through via stacks
    ends = [(position, y), (position + length, y)] if horizontal else [(x, position), (x, position + length)]
    lines = []
    for px, py in ends:
        for index in range(layers.index(layer), low - 1, -1):
            lines.append(f"      NEW {layers[index - 1]} ( {px} {py} ) {via_between(library, layers[index - 1], layers[index])}")
    lines.append(f"      NEW {dip_layer} ( {ends[0][0]} {ends[0][1]} ) ( {ends[1][0]} {ends[1][1]} )")

    # Write the damaged copy
    inside = False
    found = False
    with open(arguments.def_path) as source, open(arguments.out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                inside = True
            elif words[:2] == ["END", "NETS"]:
                inside = False
            elif inside and words[:2] == ["-", name]:
                found = True
            if found and line.rstrip().endswith(";"):
                line = line.rstrip()[:-1].rstrip() + "\n" + "\n".join(lines) + " ;\n"
                found = False
            target.write(line)
    progress(TAG, f"net {name} drops from {layer} to {dip_layer} for {arguments.dip_um:.2f} um at "
                  f"({design.microns(ends[0][0]):.3f}, {design.microns(ends[0][1]):.3f}) um, "
                  f"{design.microns(clearance):.1f} um from its nearest cell, over filler and tap cells only")
    progress(TAG, f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    run(main)
