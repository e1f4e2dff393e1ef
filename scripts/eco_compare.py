#!/usr/bin/env python3
# Comparison of an ECO layout with its base

import argparse
import re
import sys

WIRING = re.compile(r"\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
WORDS = {"RECT", "NEW", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"}


def read_def(path):
    """Split a DEF into its sections, with the items of each."""
    sections = {}
    other = []
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if current is None:
                word = line.split(" ", 1)[0]
                if word in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and not line.startswith("END"):
                    current = word
                    sections[current] = {}
                    name = None
                else:
                    other.append(line)
                continue
            if line.startswith("END " + current):
                current = None
            elif line.startswith("    - "):
                name = line.split()[1]
                sections[current][name] = [line]
            else:
                sections[current][name].append(line)
    return sections, other


def via_layers(lef_paths, vias):
    """Layers of every via, from the LEFs and the DEF's own definitions."""
    layers = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    layers[name].add(words[1])
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    for name, block in vias.items():
        text = " ".join(block)
        found = set(re.findall(r"\+ RECT (\S+)", text))
        listed = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if listed:
            found.update(listed.groups())
        layers[name] = found
    return layers


def elements(block):
    """The wiring of a net as a set of elements, with every * written out."""
    parts = WIRING.split(" ".join(block), maxsplit=1)
    if len(parts) < 2:
        return frozenset()
    found = set()
    for element in parts[1].rstrip(" ;").split(" NEW "):
        words = element.split()
        out = []
        x = y = None
        index = 0
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index)
                point = words[index + 1:end]
                if out and out[-1] == "RECT":
                    out.append("(" + " ".join(point) + ")")
                else:
                    x = x if point[0] == "*" else point[0]
                    y = y if point[1] == "*" else point[1]
                    out.append("(" + " ".join([x, y] + point[2:]) + ")")
                index = end + 1
            else:
                out.append(words[index])
                index += 1
        found.add(" ".join(out))
    return frozenset(found)


def element_layers(element, vias):
    """Layers that one element of wiring draws on."""
    words = element.split()
    layers = set()
    points = sum(1 for word in words if word.startswith("(")) - (1 if "RECT" in words else 0)
    if points >= 2 or "RECT" in words:
        layers.add(words[0])
    for word in words[1:]:
        if word[0] not in "(-0123456789" and word not in WORDS and word in vias:
            layers.update(vias[word])
    return layers


def head(block):
    return WIRING.split(" ".join(block), maxsplit=1)[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO DEF with its base, cell by cell and net by net.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--touched", required=True, help="nets that the change description touches, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--routed", help="DEF of the routing session, whose touched nets the ECO must carry as they are")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must keep every shape of the base")
    parser.add_argument("--report", help="file for the figures and net names")
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.split()[0] for line in handle if line.strip()}
    print(f"compare: reading {args.base}")
    base, base_other = read_def(args.base)
    print(f"compare: reading {args.eco}")
    eco, eco_other = read_def(args.eco)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if not base.get(name) or not eco.get(name):
            sys.exit(f"compare: ERROR no {name} section in a DEF")
    vias = via_layers(args.lef, {**base.get("VIAS", {}), **eco.get("VIAS", {})})

    # Compare the cells
    base_cells = {name: lines[0].split(None, 3) for name, lines in base["COMPONENTS"].items()}
    eco_cells = {name: lines[0].split(None, 3) for name, lines in eco["COMPONENTS"].items()}
    common = base_cells.keys() & eco_cells.keys()
    figures = {
        "cells_added": sorted(eco_cells.keys() - base_cells.keys()),
        "cells_removed": sorted(base_cells.keys() - eco_cells.keys()),
        "cells_resized": sorted(name for name in common if base_cells[name][2] != eco_cells[name][2]),
        "cells_moved": sorted(name for name in common if base_cells[name][3:] != eco_cells[name][3:]),
    }

    # Compare the nets, their connections and their wiring
    base_nets = base["NETS"]
    eco_nets = eco["NETS"]
    figures["nets_added"] = sorted(eco_nets.keys() - base_nets.keys())
    figures["nets_removed"] = sorted(base_nets.keys() - eco_nets.keys())
    reconnected = []
    rerouted = []
    layers = {}
    for name in sorted(eco_nets):
        old = base_nets.get(name, [])
        new = eco_nets[name]
        if old == new:
            continue
        if head(old) != head(new):
            reconnected.append(name)
        before = elements(old)
        after = elements(new)
        if before != after:
            rerouted.append(name)
            for element in before ^ after:
                for layer in element_layers(element, vias):
                    layers.setdefault(layer, set()).add(name)
    figures["nets_reconnected"] = reconnected
    figures["nets_rerouted"] = rerouted
    figures["pins_changed"] = sorted(name for name in base["PINS"].keys() | eco["PINS"].keys()
                                     if base["PINS"].get(name) != eco["PINS"].get(name))
    figures["special_nets_changed"] = sorted(name for name in base.get("SPECIALNETS", {}).keys() | eco.get("SPECIALNETS", {}).keys()
                                             if base["SPECIALNETS"].get(name) != eco["SPECIALNETS"].get(name))
    figures["vias_changed"] = sorted(name for name in base.get("VIAS", {})
                                     if base["VIAS"][name] != eco.get("VIAS", {}).get(name))
    figures["other_lines_changed"] = [] if base_other == eco_other else ["header or other sections"]

    # Judge the change
    faults = []
    for figure in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_removed",
                   "pins_changed", "special_nets_changed", "vias_changed", "other_lines_changed"):
        if figures[figure]:
            faults.append(f"{figure} {len(figures[figure])}: {' '.join(figures[figure][:20])}")
    for figure in ("nets_added", "nets_reconnected", "nets_rerouted"):
        untouched = [name for name in figures[figure] if name not in touched]
        if untouched:
            faults.append(f"{figure} outside the touched nets, {len(untouched)}: {' '.join(untouched[:20])}")
    if args.routed:
        print(f"compare: reading {args.routed}")
        routed, _ = read_def(args.routed)
        for name in sorted(touched):
            block = routed["NETS"].get(name)
            if block is None or name not in eco_nets or head(block) != head(eco_nets[name]) \
                    or elements(block) != elements(eco_nets[name]):
                faults.append(f"net {name} differs from the routing session's")
    held = sorted(layer for layer in layers if layer in args.held)
    if held:
        faults.append("held layers changed: " + ", ".join(f"{layer} ({' '.join(sorted(layers[layer]))})" for layer in held))

    lines = [f"touched_nets {len(touched)}: {' '.join(sorted(touched))}"]
    for figure, names in figures.items():
        lines.append(f"{figure} {len(names)}" + (f": {' '.join(names)}" if names and len(names) <= 50 else ""))
    lines.append("layers_changed: " + " ".join(sorted(layers, key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 0))))
    lines.extend(f"fault: {fault}" for fault in faults)
    lines.append("compare: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
