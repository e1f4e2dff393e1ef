#!/usr/bin/env python3
# Hand-off package

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import sys

TAG = "handoff"
LEVELS = ("plane_decoder", "compositor")
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
SPARE_PREFIX = "spare_"
SPARE_COLUMNS = ["instance", "cell", "x_um", "y_um", "orientation", "used"]


def fail(message):
    print(f"{TAG}: ERROR: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"{TAG}: {message}", flush=True)


def digest(path, cache={}):
    if path not in cache:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        value = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                value.update(block)
        cache[path] = value.hexdigest()
    return cache[path]


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    with open(path) as stream:
        return stream.read()


def manifest_entries(doc_path):
    """Read the file table of the section 'Hand-off package': file, content, corner or mode, leaves out."""
    text = read_text(doc_path, "the integration notes")
    match = re.search(r"^Hand-off package\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"{doc_path} has no section 'Hand-off package'")
    tables = match.group(1).split(".. list-table::")
    table = next((text for text in tables if re.search(r"^   \* - File$", text, re.MULTILINE)), "")
    rows = []
    for line in table.splitlines():
        cell = re.match(r"^   \* - (.*)$", line)
        more = re.match(r"^     - (.*)$", line)
        going_on = re.match(r"^       (\S.*)$", line)
        if cell:
            rows.append([cell.group(1)])
        elif more and rows:
            rows[-1].append(more.group(1))
        elif going_on and rows:
            rows[-1][-1] += " " + going_on.group(1)
    if not rows or rows[0][0] != "File":
        fail(f"the section 'Hand-off package' of {doc_path} has no table headed File")
    entries = []
    for row in rows[1:]:
        if len(row) != 4:
            fail(f"the package table row {row[0]} has {len(row)} cells, not 4")
        entries.append([cell.replace("``", "") for cell in row])
    return entries


def copy(source, target):
    if not os.path.isfile(source):
        fail(f"{source} is missing")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)


def signoff_lines(signoff, build, run, folder, label):
    """Verdict lines of one sign-off run, which must have judged the layout in build/FOLDER."""
    path = os.path.join(signoff, run, "report.json")
    report = json.loads(read_text(path, "the sign-off report"))
    if report.get("name") != run:
        fail(f"{path} is of the configuration {report.get('name')}, not {run}")
    for name in ("final.def", "final.gds"):
        key = f"build/{folder}/{name}"
        if report.get("inputs", {}).get(key) != digest(os.path.join(build, folder, name)):
            fail(f"{path} judged another {key} than the one in {build}")
    checks = report.get("checks", {})
    if not checks:
        fail(f"{path} lists no checks")
    lines = [f"{label}: SIGNOFF {report['verdict']}",
             f"{label}: report {path}, configuration {run}, signoff {report.get('version', '?')}, "
             f"release {str(report.get('release')).lower()}, not run: {', '.join(report.get('not_run', [])) or 'none'}",
             f"{label}: judged build/{folder}/final.def sha256 {digest(os.path.join(build, folder, 'final.def'))}",
             f"{label}: judged build/{folder}/final.gds sha256 {digest(os.path.join(build, folder, 'final.gds'))}"]
    lines += [f"{label}: check {name} {check['status'].upper()}" for name, check in checks.items()]
    return lines


def own_check_lines(path, build, folders):
    text = read_text(path, "the own checks' transcript")
    lines = text.splitlines()
    recorded = {}
    for line in lines:
        match = re.match(r"own checks: layout (\S+)\s+(\S+)$", line)
        if match:
            recorded[os.path.normpath(match.group(2))] = match.group(1)
    for level in LEVELS:
        for name in ("final.def", "final.v", "final.spef"):
            layout = os.path.normpath(os.path.join(build, folders[level], name))
            if recorded.get(layout) != digest(layout):
                fail(f"{path} is not of the packaged {layout}")
    if not lines or not re.match(r"\d+ passed, \d+ failed$", lines[-1]):
        fail(f"{path} ends without the count of passed and failed checks")
    return [line for line in lines if line.startswith("own checks:") or line.startswith("    ")
            or re.match(r"\d+ passed", line)]


def check_report(path, build, folder):
    text = read_text(path, "the report")
    match = re.search(r"^Database: .*\(sha256 (\w+)\)", text, re.MULTILINE)
    if not match:
        fail(f"{path} names no database digest")
    if match.group(1) != digest(os.path.join(build, folder, "final.def")):
        fail(f"{path} is of another layout than the one packaged")
    if not re.search(r"^Commit: \S+", text, re.MULTILINE):
        fail(f"{path} names no commit")
    result = re.search(r"^Result: (\w+)", text, re.MULTILINE)
    if not result:
        fail(f"{path} has no result line")
    return result.group(1)


def check_chain_order(path, build, level, folders):
    text = read_text(path, "the scan chain order")
    netlists = [("Netlist", level)] + ([("Partition netlist", LEVELS[0])] if level != LEVELS[0] else [])
    for label, source in netlists:
        match = re.search(rf"^{label}: .*\(sha256 (\w+)\)$", text, re.MULTILINE)
        if not match:
            fail(f"{path} names no digest of its {label.lower()}")
        if match.group(1) != digest(os.path.join(build, folders[source], "final.v")):
            fail(f"{path} is of another {source} netlist than the one packaged")
    if not re.search(r"^Commit: \S+", text, re.MULTILINE):
        fail(f"{path} names no commit")
    result = re.search(r"^Result: PASS, (\d+) chains, (\d+) scan flops", text, re.MULTILINE)
    if not result:
        fail(f"{path} has no passing result line")
    return f"{result.group(1)} chains, {result.group(2)} scan flops"


def def_spares(path):
    """Spare cells of a DEF: name, then cell, place in um and orientation."""
    text = read_text(path, "the DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        fail(f"{path} has no distance units or no COMPONENTS section")
    scale = int(units.group(1))
    spares = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith(SPARE_PREFIX):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            fail(f"{path}: the spare cell {words[1]} is not placed")
        spares[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    return spares


def check_spare_list(path, def_path):
    """Hold a spare cell list to the spare cells of the packaged DEF, and count those in use."""
    rows = list(csv.reader(read_text(path, "the spare cell list").splitlines()))
    if not rows or rows[0] != SPARE_COLUMNS:
        fail(f"{path} does not begin with the columns {', '.join(SPARE_COLUMNS)}")
    listed = {}
    for row in rows[1:]:
        try:
            if len(row) != len(SPARE_COLUMNS) or row[5] not in ("yes", "no"):
                raise ValueError
            listed[row[0]] = (row[1], float(row[2]), float(row[3]), row[4], row[5] == "yes")
        except ValueError:
            fail(f"{path}: cannot read the row {','.join(row)}")
    spares = def_spares(def_path)
    if not spares:
        fail(f"{def_path} holds no cell named {SPARE_PREFIX}*")
    strangers = sorted(set(listed) ^ set(spares))
    if strangers:
        fail(f"{path} and {def_path} differ in {len(strangers)} spare cells, first {strangers[0]}")
    for name, (cell, x, y, orientation) in spares.items():
        row = listed[name]
        if row[0] != cell or abs(row[1] - x) > 0.0005 or abs(row[2] - y) > 0.0005 or row[3] != orientation:
            fail(f"{path} gives {name} another cell or place than {def_path}")
    return len(listed), sum(row[4] for row in listed.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--own-checks", required=True)
    parser.add_argument("--released-top", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()
    build = arguments.build
    out = arguments.out
    entries = manifest_entries(arguments.doc)
    top = LEVELS[1]
    folders = {LEVELS[0]: LEVELS[0], top: arguments.released_top}

    # Start from an empty package
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # Copy the views of each level
    for level in LEVELS:
        folder = os.path.join(build, folders[level])
        views = os.path.join(folder, "views")
        target = os.path.join(out, level)
        copy(os.path.join(folder, "final.gds"), os.path.join(target, f"{level}.gds"))
        copy(os.path.join(folder, "final.v"), os.path.join(target, f"{level}.v"))
        copy(os.path.join(folder, "final.spef"), os.path.join(target, f"{level}.spef"))
        copy(os.path.join(views, f"{level}.lef"), os.path.join(target, f"{level}.lef"))
        for corner in CORNERS:
            copy(os.path.join(views, f"{level}_{corner}.lib"), os.path.join(target, f"{level}_{corner}.lib"))
            for mode in MODES:
                name = f"{level}_{mode}_{corner}.sdc"
                copy(os.path.join(arguments.sdc, level, name), os.path.join(target, name))
        progress(f"copied the views of {level} from {folder}")

    # Copy the two reports, each of the packaged layout
    reports = [("plane_decoder", "clock_trunks_plane_decoder.rpt"), ("compositor", "clock_trunks_compositor.rpt"),
               ("compositor", "reserved_m7.rpt")]
    for level, name in reports:
        source = os.path.join(arguments.reports, name)
        result = check_report(source, build, folders[level])
        copy(source, os.path.join(out, level, name))
        progress(f"copied {name}, result {result}")

    # Copy the scan chain order of each level, written from the packaged netlists
    for level in LEVELS:
        name = f"scan_chains_{level}.txt"
        source = os.path.join(arguments.reports, name)
        chains = check_chain_order(source, build, level, folders)
        copy(source, os.path.join(out, level, name))
        progress(f"copied {name}, {chains}")

    # Copy the spare cell list of each level, written from the packaged DEF
    for level in LEVELS:
        name = f"spare_cells_{level}.csv"
        source = os.path.join(arguments.reports, name)
        count, used = check_spare_list(source, os.path.join(build, folders[level], "final.def"))
        copy(source, os.path.join(out, level, name))
        progress(f"copied {name}, {count} spare cells, {used} used")

    # Write the sign-off verdicts and the own checks' results
    lines = signoff_lines(arguments.signoff, build, LEVELS[0], folders[LEVELS[0]], LEVELS[0])
    lines += signoff_lines(arguments.signoff, build, arguments.top_signoff, folders[top], top)
    with open(os.path.join(out, "signoff.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    progress("; ".join(line for line in lines if "SIGNOFF" in line))
    lines = own_check_lines(arguments.own_checks, build, folders)
    with open(os.path.join(out, "own_checks.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    progress(f"own checks: {lines[-1]}")

    # Write the manifest, which must name exactly the files of the package
    listed = [entry[0] for entry in entries]
    present = sorted(os.path.relpath(os.path.join(folder, name), out)
                     for folder, _, names in os.walk(out) for name in names) + ["MANIFEST"]
    unlisted = sorted(set(present) - set(listed))
    absent = sorted(set(listed) - set(present))
    if unlisted or absent:
        fail(f"the package table of {arguments.doc} does not match the package: "
             f"not listed {', '.join(unlisted) or 'none'}; listed but absent {', '.join(absent) or 'none'}")
    with open(os.path.join(out, "MANIFEST"), "w") as stream:
        stream.write("Sagebrush-LM hand-off package\n\n")
        stream.write(f"Commit of the layouts: {arguments.commit}\n\n")
        for name, content, scope, left_out in entries:
            stream.write(f"{name}\n    Content: {content}\n    Corner or mode: {scope}\n    Leaves out: {left_out}\n\n")
    progress(f"wrote {len(present)} files in {out}")


if __name__ == "__main__":
    main()
