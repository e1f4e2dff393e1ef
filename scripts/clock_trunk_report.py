#!/usr/bin/env python3
# Clock trunk layer report

import argparse
import hashlib
import os
import re
from collections import deque

from layout_data import Design, fail, progress, read_library, run, wire_rectangle

TAG = "clock trunks"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def design_name(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                return words[1]
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    fail(f"{path} names no DESIGN")


def clock_ports(sdc_paths):
    ports = []
    for path in sdc_paths:
        with open(path) as stream:
            for line in stream:
                if line.lstrip().startswith("create_clock"):
                    match = re.search(r"get_ports\s+\{?\s*([\w]+(?:\[\d+\])?)", line)
                    if match and match.group(1) not in ports:
                        ports.append(match.group(1))
    if not ports:
        fail("no create_clock on a port in " + " ".join(sdc_paths))
    return ports


def cell_role(library, master):
    """Tell how a cell passes a clock on: 'repeater', 'gate' or None (a clock sink)."""
    macro = library.macros.get(master)
    if macro is None:
        fail(f"master {master} is in no LEF that was read")
    if not (macro["class"] or "").startswith("CORE"):
        return None
    inputs = library.signal_pins(master, "INPUT")
    outputs = library.signal_pins(master, "OUTPUT")
    if len(inputs) == 1 and len(outputs) == 1:
        return "repeater"
    if "CLK" in inputs and len(outputs) == 1 and "CLK" in outputs[0]:
        return "gate"
    return None


def trace_clock_tree(design, library, roots):
    """Walk every clock from its port through repeaters and gates, and sort the nets into trunk and leaf."""
    connections = {}
    net_of_pin = {}
    for net in design.nets():
        connections[net.name] = net.connections
        for connection in net.connections:
            net_of_pin[connection] = net.name
    progress(TAG, f"read {len(connections)} nets")
    trunk = {}
    leaf = {}
    gates = {}
    for root in roots:
        start = net_of_pin.get(("PIN", root))
        if start is None:
            fail(f"clock port {root} is on no net")
        queue = deque([start])
        seen = {start}
        while queue:
            name = queue.popleft()
            clock_cells = 0
            for instance, pin in connections[name]:
                if instance == "PIN":
                    continue
                master = design.components[instance]["master"]
                if pin not in library.signal_pins(master, "INPUT"):
                    continue
                role = cell_role(library, master)
                if role == "repeater" or (role == "gate" and pin == "CLK"):
                    output = library.signal_pins(master, "OUTPUT")[0]
                    follow = net_of_pin.get((instance, output))
                    # Skip the tree builder's dummy loads, whose outputs drive nothing.
                    if follow is None or len(connections[follow]) < 2:
                        continue
                    clock_cells += 1
                    if role == "gate":
                        gates[instance] = {"master": master, "root": root, "input": name, "output": follow}
                    if follow not in seen:
                        seen.add(follow)
                        queue.append(follow)
            kind = trunk if clock_cells else leaf
            kind[name] = {"root": root, "pins": len(connections[name]), "cells": clock_cells}
    return trunk, leaf, gates


def measure_routing(design, geometry, nets, low):
    """Sum each net's wire by layer, and join its wire and via shapes below the trunk layers into stubs."""
    layers = design.library.routing_layers()
    lengths = {name: {} for name in nets}
    vias = {name: 0 for name in nets}
    stubs = {}
    for net in design.nets():
        if net.name not in nets:
            continue
        pieces = []
        for item in net.routing():
            if item[0] == "wire":
                _, layer, width, x1, y1, x2, y2, extension = item
                length = design.microns(abs(x2 - x1) + abs(y2 - y1))
                rect = wire_rectangle(design, layer, width, x1, y1, x2, y2, extension, net.rule)
            elif item[0] == "rect":
                _, layer, x1, y1, x2, y2 = item
                length = design.microns(max(x2 - x1, y2 - y1))
                rect = item[2:]
            else:
                _, via, x, y = item
                vias[net.name] += 1
                shapes = [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, x1, y1, x2, y2 in design.via_shapes(via)
                          if layer in layers and layers.index(layer) < low]
                if shapes:
                    pieces.append((shapes, 0.0))
                continue
            lengths[net.name][layer] = lengths[net.name].get(layer, 0.0) + length
            if layers.index(layer) < low:
                pieces.append(([(layer, rect)], length))
        pins = [(connection, pin_shapes(design, geometry, connection)) for connection in net.connections]
        stubs[net.name] = [(length, [connection for connection, shapes in pins if overlaps(shapes, stub)])
                           for length, stub in join_pieces(pieces)]
    return lengths, vias, stubs


def read_pin_geometry(paths, library):
    """Read every macro's pin shapes from the LEFs as (layer, x1, y1, x2, y2) in microns from the macro's lower-left
    corner."""
    geometry = {}
    for path in paths:
        with open(path) as stream:
            lines = [line.split("#")[0] for line in stream.read().splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) == 2 and words[0] == "MACRO":
                end = next((number for number in range(index + 1, len(lines)) if lines[number].split() == ["END", words[1]]),
                           None)
                if end is None:
                    fail(f"{path}: MACRO {words[1]} has no END")
                geometry[words[1]] = macro_pins(" ".join(lines[index + 1:end]).replace(";", " ; ").split(), library,
                                                f"{path}: {words[1]}")
                index = end
            index += 1
    return geometry


def macro_pins(tokens, library, where):
    pins = {}
    origin = (0.0, 0.0)
    pin = None
    block = None
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "PIN" and block is None:
            pin = tokens[index + 1]
            pins.setdefault(pin, [])
            index += 2
            continue
        if token in ("PORT", "OBS"):
            block = token
            layer = None
            index += 1
            continue
        if token == "END":
            if block is not None:
                block = None
                index += 1
            elif pin is not None and tokens[index + 1:index + 2] == [pin]:
                pin = None
                index += 2
            else:
                index += 1
            continue
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        if not words:
            continue
        if words[0] == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        if block != "PORT":
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        if words[0] not in ("RECT", "POLYGON", "VIA"):
            continue
        values = words[3:] if words[1:2] == ["MASK"] else words[1:]
        if "ITERATE" in values:
            fail(f"{where}: pin {pin} has ITERATE geometry, which this report does not read")
        if words[0] == "VIA":
            x, y = float(values[0]), float(values[1])
            if values[2] not in library.vias:
                fail(f"{where}: pin {pin} uses via {values[2]}, which no LEF defines")
            pins[pin] += [(shape[0], x + shape[1], y + shape[2], x + shape[3], y + shape[4])
                          for shape in library.vias[values[2]]["shapes"]]
            continue
        if layer is None:
            fail(f"{where}: pin {pin} has a shape before its LAYER")
        numbers = [float(value) for value in values]
        if words[0] == "RECT":
            x1, y1, x2, y2 = numbers[:4]
            pins[pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            pins[pin] += [(layer,) + rect for rect in polygon_rectangles(list(zip(numbers[0::2], numbers[1::2])))]
    return {name: [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                   for layer, x1, y1, x2, y2 in shapes] for name, shapes in pins.items()}


def polygon_rectangles(points):
    """Cut a polygon into horizontal slabs between its vertex heights. A slab of a sloped edge takes that edge's
    outer x over the slab, so a slanted side is covered, never cut short."""
    edges = list(zip(points, points[1:] + points[:1]))
    heights = sorted({y for x, y in points})
    rects = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = []
        for (x1, y1), (x2, y2) in edges:
            if (y1 <= middle) != (y2 <= middle):
                at_low = x1 + (x2 - x1) * (low - y1) / (y2 - y1)
                at_high = x1 + (x2 - x1) * (high - y1) / (y2 - y1)
                crossings.append(((at_low + at_high) / 2, min(at_low, at_high), max(at_low, at_high)))
        crossings.sort()
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left[1], low, right[2], high))
    return rects


def place_point(orientation, x, y, width, height):
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    fail(f"unknown orientation {orientation}")


def pin_shapes(design, geometry, connection):
    """Give the placed shapes of one pin of the net as (layer, rectangle) in DEF units."""
    instance, pin = connection
    if instance == "PIN":
        shapes = list(design.pin_shapes(pin))
        if not shapes:
            fail(f"port {pin} has no placed shape")
        return shapes
    component = design.components[instance]
    if component["place"] is None:
        fail(f"{instance} is not placed")
    master = component["master"]
    pins = geometry.get(master, {})
    shapes = pins.get(pin) or pins.get(pin.replace("\\", ""))
    if not shapes:
        fail(f"pin {pin} of {master} has no shape in the LEFs that were read")
    x, y, orientation = component["place"]
    width, height = (round(value * design.units) for value in design.library.macros[master]["size"])
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        corners = [place_point(orientation, round(px * design.units), round(py * design.units), width, height)
                   for px, py in ((x1, y1), (x2, y2))]
        xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
        placed.append((layer, (x + min(xs), y + min(ys), x + max(xs), y + max(ys))))
    return placed


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(first, second):
    return any(layer == other and touches(rect, other_rect) for layer, rect in first for other, other_rect in second)


def join_pieces(pieces):
    """Group the wire and via pieces that touch on a common layer, so a via joins the layers that it spans."""
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if overlaps(pieces[first][0], pieces[second][0]):
                parent[root(first)] = root(second)
    groups = {}
    for index, (shapes, length) in enumerate(pieces):
        group = groups.setdefault(root(index), [0.0, []])
        group[0] += length
        group[1] += shapes
    return sorted(((total, shapes) for total, shapes in groups.values()), key=lambda group: -group[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--trunk-layers", nargs=2, required=True)
    parser.add_argument("--stub-limit-um", type=float, required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--missed-nets", help="write the missed nets here, one a line, and end with 0 when the report "
                        "was written, so that the layout can route them again")
    arguments = parser.parse_args()

    # Read the kit, the abstracts and the layout
    progress(TAG, f"reading {arguments.def_path}")
    library = read_library(arguments.lef)
    design = Design(arguments.def_path, library)
    layers = library.routing_layers()
    low, high = (layers.index(name) for name in arguments.trunk_layers)
    trunk_layers = layers[low:high + 1]
    trunk_text = "-".join(arguments.trunk_layers)
    roots = clock_ports(arguments.sdc)
    progress(TAG, f"clock ports {' '.join(roots)}, trunk layers {trunk_text}")

    # Find the trunk nets
    trunk, leaf, gates = trace_clock_tree(design, library, roots)
    if not trunk:
        fail("no clock net drives a clock buffer, inverter or gate, so the layout has no clock tree")
    progress(TAG, f"{len(trunk)} trunk nets and {len(leaf)} leaf nets")

    # Measure each trunk net by layer
    geometry = read_pin_geometry(arguments.lef, library)
    lengths, vias, stubs = measure_routing(design, geometry, set(trunk), low)
    limit = arguments.stub_limit_um
    rows = []
    misses = 0
    for name in sorted(trunk, key=lambda name: (trunk[name]["root"], name)):
        by_layer = lengths[name]
        on_trunk = sum(value for layer, value in by_layer.items() if layer in trunk_layers)
        below = sum(value for layer, value in by_layer.items() if layers.index(layer) < low)
        above = sum(value for layer, value in by_layer.items() if layers.index(layer) > high)
        access = [(length, len(pins)) for length, pins in stubs[name] if pins]
        away = [length for length, pins in stubs[name] if not pins]
        over = [length for length, pins in access if length > limit * pins]
        if not by_layer:
            verdict = "UNROUTED"
        elif above > 0 or away or over:
            verdict = "MISS"
        else:
            verdict = "ok"
        if verdict != "ok":
            misses += 1
        rows.append({"name": name, "root": trunk[name]["root"], "pins": trunk[name]["pins"], "trunk": on_trunk,
                     "below": below, "above": above, "stubs": len(stubs[name]), "away": len(away),
                     "away_longest": max(away, default=0.0), "access": len(access),
                     "access_longest": max(access, default=(0.0, 0)), "over": len(over), "vias": vias[name],
                     "verdict": verdict, "layers": by_layer})
    stub_count = sum(row["stubs"] for row in rows)
    away_count = sum(row["away"] for row in rows)
    worst_access = max(rows, key=lambda row: row["access_longest"][0])
    worst_away = max(rows, key=lambda row: row["away_longest"])
    longest_access, access_pins = worst_access["access_longest"]
    longest_stub = max(longest_access, worst_away["away_longest"])

    # Write the hand-off report
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write(f"Clock trunk layers of {design.path}\n\n")
        report.write(f"Database: {arguments.database}, written as {design.path} "
                     f"(sha256 {file_digest(arguments.def_path)}) by the final layout stage\n")
        report.write(f"Commit: {arguments.commit}\n")
        report.write(f"Counted: every routed wire segment of the {len(rows)} trunk nets by layer, and their vias by number\n")
        report.write("Left out: the leaf nets from the last cluster buffers to the registers, macros and partitions, which\n")
        report.write("may use any layer, the wiring inside cells and partitions, which the DEF does not hold, and the\n")
        report.write("length of vias, which are counted by number only\n")
        report.write("Clock ports: " + ", ".join(roots) + "\n")
        report.write(f"Trunk layers: {', '.join(trunk_layers)}\n")
        report.write("Trunk nets are the clock nets that drive a clock buffer, inverter or gate, from each clock port\n")
        report.write("to the last cluster buffer. Their wire must lie on the trunk layers, apart from vias and pin access.\n")
        report.write("Wire and via shapes below the trunk layers that touch on a common layer form a stub. A stub is pin\n")
        report.write("access when it touches, on the same layer, a pin shape of the net: the placed shape of a port, or\n")
        report.write("the PORT geometry of a cell, macro or partition pin in its LEF, placed with its instance. A pin\n")
        report.write(f"access stub may hold at most {limit:.2f} um of wire for each pin that it touches. A stub that touches\n")
        report.write("no pin shape is a miss, however short. Vias are not counted as wire, and no wire may lie above the\n")
        report.write("trunk layers.\n\n")
        report.write(f"{'net':56s} {'clock':6s} {'pins':>5s} {'trunk um':>9s} {'below um':>9s} {'stubs':>6s} {'no pin':>7s} "
                     f"{'access um':>10s} {'over':>5s} {'above um':>9s} {'vias':>6s}  verdict  below and above by layer\n")
        for row in rows:
            detail = " ".join(f"{layer}:{value:.2f}" for layer, value in sorted(row["layers"].items())
                              if layer not in trunk_layers)
            report.write(f"{row['name']:56s} {row['root']:6s} {row['pins']:5d} {row['trunk']:9.2f} {row['below']:9.2f} "
                         f"{row['stubs']:6d} {row['away']:7d} {row['access_longest'][0]:10.2f} {row['over']:5d} "
                         f"{row['above']:9.2f} {row['vias']:6d}  {row['verdict']:7s}  {detail}\n")
        report.write("\nThe column 'no pin' counts the stubs that touch no pin shape, 'access um' gives the longest pin access\n")
        report.write("stub, and 'over' counts the pin access stubs over their bound.\n")
        report.write(f"\nClock gates: {len(gates)}. Each stands in the tree as a trunk cell: the net into its clock pin is a\n")
        report.write("trunk net, and its output net is a trunk net when it drives a clock buffer, inverter or gate, else a\n")
        report.write("leaf net. The rule is the same for every net, gated or not.\n\n")
        if gates:
            report.write(f"{'gate':56s} {'cell':24s} {'x um':>8s} {'y um':>8s}  {'input net':32s} output net (kind)\n")
        for instance in sorted(gates):
            gate = gates[instance]
            place = design.components[instance]["place"]
            x, y = (design.microns(place[0]), design.microns(place[1])) if place else (float("nan"), float("nan"))
            kind = "trunk" if gate["output"] in trunk else "leaf"
            report.write(f"{instance:56s} {gate['master']:24s} {x:8.2f} {y:8.2f}  {gate['input']:32s} {gate['output']} ({kind})\n")
        report.write(f"\nLeaf nets (clock pins of registers, macros and partitions only): {len(leaf)}, not judged\n")
        report.write(f"Trunk nets: {len(rows)}, within the rule: {len(rows) - misses}, missed: {misses}\n")
        report.write(f"Stubs below the trunk layers: {stub_count}, pin access: {stub_count - away_count}, "
                     f"touching no pin: {away_count}\n")
        report.write(f"Longest pin access stub: {longest_access:.2f} um on {worst_access['name']}, which touches "
                     f"{access_pins} pin{'' if access_pins == 1 else 's'} (bound {limit * access_pins:.2f} um)\n")
        if away_count:
            report.write(f"Longest stub that touches no pin: {worst_away['away_longest']:.2f} um on {worst_away['name']}\n")
        report.write(f"Result: {'PASS' if misses == 0 else 'FAIL'}\n")
    progress(TAG, f"wrote {arguments.report}")

    # Print the figures
    for row in rows:
        if row["verdict"] != "ok":
            away = f"{row['away']} stub touches" if row["away"] == 1 else f"{row['away']} stubs touch"
            progress(TAG, f"{row['verdict']} {row['name']}: {away} no pin below {trunk_text} "
                     f"(longest {row['away_longest']:.2f} um), {row['over']} of {row['access']} pin access stubs "
                     f"are over their bound (longest {row['access_longest'][0]:.2f} um), {row['trunk']:.2f} um on "
                     f"{trunk_text}, {row['above']:.2f} um above")
    progress(TAG, f"FIGURE trunk_nets {len(rows)} missed {misses} stubs_without_pin {away_count} "
                  f"longest_pin_access_um {longest_access:.2f} longest_stub_um {longest_stub:.2f} level {design_name(design.path)}")
    if arguments.missed_nets:
        with open(arguments.missed_nets, "w") as stream:
            stream.writelines(f"{row['name']}\n" for row in rows if row["verdict"] != "ok")
        progress(TAG, f"wrote {misses} missed nets to {arguments.missed_nets}")
    if misses:
        print(f"FAIL: {misses} of {len(rows)} clock trunk nets leave {trunk_text}", flush=True)
        return 0 if arguments.missed_nets else 1
    print(f"PASS: all {len(rows)} clock trunk nets run on {trunk_text}", flush=True)
    return 0


if __name__ == "__main__":
    run(main)
