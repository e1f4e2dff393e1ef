#!/usr/bin/env python3
# Hand-off package

import argparse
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


def signoff_lines(signoff, build, level):
    path = os.path.join(signoff, level, "report.json")
    report = json.loads(read_text(path, "the sign-off report"))
    for name in ("final.def", "final.gds"):
        key = f"build/{level}/{name}"
        if report.get("inputs", {}).get(key) != digest(os.path.join(build, level, name)):
            fail(f"{path} judged another {key} than the one packaged")
    checks = report.get("checks", {})
    if not checks:
        fail(f"{path} lists no checks")
    lines = [f"{level}: SIGNOFF {report['verdict']}",
             f"{level}: report {path}, signoff {report.get('version', '?')}, release {str(report.get('release')).lower()}, "
             f"not run: {', '.join(report.get('not_run', [])) or 'none'}",
             f"{level}: judged build/{level}/final.def sha256 {digest(os.path.join(build, level, 'final.def'))}",
             f"{level}: judged build/{level}/final.gds sha256 {digest(os.path.join(build, level, 'final.gds'))}"]
    lines += [f"{level}: check {name} {check['status'].upper()}" for name, check in checks.items()]
    return lines


def own_check_lines(path, build):
    text = read_text(path, "the own checks' transcript")
    lines = text.splitlines()
    recorded = {}
    for line in lines:
        match = re.match(r"own checks: layout (\S+)\s+(\S+)$", line)
        if match:
            recorded[os.path.normpath(match.group(2))] = match.group(1)
    for level in LEVELS:
        for name in ("final.def", "final.v", "final.spef"):
            layout = os.path.normpath(os.path.join(build, level, name))
            if recorded.get(layout) != digest(layout):
                fail(f"{path} is not of the packaged {layout}")
    if not lines or not re.match(r"\d+ passed, \d+ failed$", lines[-1]):
        fail(f"{path} ends without the count of passed and failed checks")
    return [line for line in lines if line.startswith("own checks:") or line.startswith("    ")
            or re.match(r"\d+ passed", line)]


def check_report(path, build, level):
    text = read_text(path, "the report")
    match = re.search(r"^Database: .*\(sha256 (\w+)\)", text, re.MULTILINE)
    if not match:
        fail(f"{path} names no database digest")
    if match.group(1) != digest(os.path.join(build, level, "final.def")):
        fail(f"{path} is of another layout than the one packaged")
    if not re.search(r"^Commit: \S+", text, re.MULTILINE):
        fail(f"{path} names no commit")
    result = re.search(r"^Result: (\w+)", text, re.MULTILINE)
    if not result:
        fail(f"{path} has no result line")
    return result.group(1)


def check_chain_order(path, build, level):
    text = read_text(path, "the scan chain order")
    netlists = [("Netlist", level)] + ([("Partition netlist", LEVELS[0])] if level != LEVELS[0] else [])
    for label, source in netlists:
        match = re.search(rf"^{label}: .*\(sha256 (\w+)\)$", text, re.MULTILINE)
        if not match:
            fail(f"{path} names no digest of its {label.lower()}")
        if match.group(1) != digest(os.path.join(build, source, "final.v")):
            fail(f"{path} is of another {source} netlist than the one packaged")
    if not re.search(r"^Commit: \S+", text, re.MULTILINE):
        fail(f"{path} names no commit")
    result = re.search(r"^Result: PASS, (\d+) chains, (\d+) scan flops", text, re.MULTILINE)
    if not result:
        fail(f"{path} has no passing result line")
    return f"{result.group(1)} chains, {result.group(2)} scan flops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--own-checks", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()
    build = arguments.build
    out = arguments.out
    entries = manifest_entries(arguments.doc)

    # Start from an empty package
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # Copy the views of each level
    for level in LEVELS:
        views = os.path.join(build, level, "views")
        target = os.path.join(out, level)
        copy(os.path.join(build, level, "final.gds"), os.path.join(target, f"{level}.gds"))
        copy(os.path.join(build, level, "final.v"), os.path.join(target, f"{level}.v"))
        copy(os.path.join(build, level, "final.spef"), os.path.join(target, f"{level}.spef"))
        copy(os.path.join(views, f"{level}.lef"), os.path.join(target, f"{level}.lef"))
        for corner in CORNERS:
            copy(os.path.join(views, f"{level}_{corner}.lib"), os.path.join(target, f"{level}_{corner}.lib"))
            for mode in MODES:
                name = f"{level}_{mode}_{corner}.sdc"
                copy(os.path.join(arguments.sdc, level, name), os.path.join(target, name))
        progress(f"copied the views of {level}")

    # Copy the two reports, each of the packaged layout
    reports = [("plane_decoder", "clock_trunks_plane_decoder.rpt"), ("compositor", "clock_trunks_compositor.rpt"),
               ("compositor", "reserved_m7.rpt")]
    for level, name in reports:
        source = os.path.join(arguments.reports, name)
        result = check_report(source, build, level)
        copy(source, os.path.join(out, level, name))
        progress(f"copied {name}, result {result}")

    # Copy the scan chain order of each level, written from the packaged netlists
    for level in LEVELS:
        name = f"scan_chains_{level}.txt"
        source = os.path.join(arguments.reports, name)
        chains = check_chain_order(source, build, level)
        copy(source, os.path.join(out, level, name))
        progress(f"copied {name}, {chains}")

    # Write the sign-off verdicts and the own checks' results
    lines = []
    for level in LEVELS:
        lines += signoff_lines(arguments.signoff, build, level)
    with open(os.path.join(out, "signoff.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    progress("; ".join(line for line in lines if "SIGNOFF" in line))
    lines = own_check_lines(arguments.own_checks, build)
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
