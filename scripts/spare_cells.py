#!/usr/bin/env python3
# Spare cell list

import argparse
import csv
import os
import re

from layout_data import Design, Library, fail, progress, run

TAG = "spare cells"
SPARE_PREFIX = "spare_"
# Every input of an unused spare hangs on its cluster's tie net, and no output is connected.
TIE_NET = re.compile(r"spare_\w+_tie_lo")


def read_used(path):
    """Names of used spares, from a list of instance names, one a line, or from an ECO change
    description, whose connect_input and connect_output lines name a spare and whose move_input
    lines name any instance. Blank lines and # comments are skipped."""
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) == 1:
                names.append(words[0])
            elif words[0] in ("connect_input", "connect_output"):
                names.append(words[1])
            elif words[0] == "move_input":
                if words[1].startswith(SPARE_PREFIX):
                    names.append(words[1])
            elif words[0] != "create_net":
                fail(f"{path} line {number}: neither an instance name nor a change: {' '.join(words)}")
    return list(dict.fromkeys(names))


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a placed or routed level as CSV.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of one level")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--used", help="spare instances that an ECO uses, one a line, or the ECO's change description")
    arguments = parser.parse_args()

    # Find the spare cells
    progress(TAG, f"reading {arguments.def_path}")
    design = Design(arguments.def_path, Library())
    spares = {name: component for name, component in design.components.items() if name.startswith(SPARE_PREFIX)}
    if not spares:
        fail(f"no instance named {SPARE_PREFIX}* in {arguments.def_path}")
    unplaced = sorted(name for name, component in spares.items() if component["place"] is None)
    if unplaced:
        fail(f"{len(unplaced)} spare cells are not placed, first {unplaced[0]}")

    # Mark the used ones
    used = set()
    if arguments.used:
        names = read_used(arguments.used)
        progress(TAG, f"{len(names)} used spare cells named in {arguments.used}")
        strangers = [name for name in names if name not in spares]
        if strangers:
            fail(f"{len(strangers)} names in {arguments.used} are not spare cells, first {strangers[0]}")
        used = set(names)

    # Find the spares that are wired into the design
    # A spare is wired when one of its pins is on a net other than a spare tie net. The list and the
    # wiring must agree, so that the hand-off never calls a wired spare free.
    wired = set()
    for net in design.nets():
        if TIE_NET.fullmatch(net.name):
            continue
        for instance, _ in net.connections:
            if instance in spares:
                wired.add(instance)
    unlisted = sorted(wired - used)
    if unlisted:
        fail(f"{len(unlisted)} spare cells are wired into the design but not listed as used, first {unlisted[0]}")
    unwired = sorted(used - wired)
    if unwired:
        fail(f"{len(unwired)} spare cells listed as used are still tied as spares, first {unwired[0]}")

    # Write the list
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".new", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "used"])
        for name in sorted(spares):
            x, y, orientation = spares[name]["place"]
            writer.writerow([name, spares[name]["master"], f"{design.microns(x):.3f}", f"{design.microns(y):.3f}",
                             orientation, "yes" if name in used else "no"])
    os.replace(arguments.out + ".new", arguments.out)

    cells = {}
    for component in spares.values():
        cells[component["master"]] = cells.get(component["master"], 0) + 1
    progress(TAG, ", ".join(f"{count} {master}" for master, count in sorted(cells.items())))
    progress(TAG, f"wrote {arguments.out}: {len(spares)} spare cells, {len(used)} used")
    return 0


if __name__ == "__main__":
    run(main)
