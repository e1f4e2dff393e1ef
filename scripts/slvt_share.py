#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re

from layout_data import fail, progress, run

TAG = "slvt share"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def count_cells(path, top):
    counts = {"L": 0, "R": 0, "SL": 0}
    others = {}
    module = None
    found = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = re.split(r"[\s(;]", line.strip()[7:].strip(), maxsplit=1)[0]
                found = found or module == top
                continue
            if module != top or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if not match:
                continue
            master = match.group(1)
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
            else:
                others[master] = others.get(master, 0) + 1
    if not found:
        fail(f"{path} has no module {top}")
    return counts, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    # Count the cells by threshold flavour
    progress(TAG, f"reading {arguments.netlist}, module {arguments.top}")
    counts, others = count_cells(arguments.netlist, arguments.top)
    cells = sum(counts.values())
    if cells == 0:
        fail(f"{arguments.top} in {arguments.netlist} holds no kit cells")
    share = 100.0 * counts["SL"] / cells
    progress(TAG, f"{cells} cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; "
             f"taps and fill left out; macros and partitions {sum(others.values())} "
             f"({', '.join(f'{name} {count}' for name, count in sorted(others.items()))})")

    # Print the figure
    progress(TAG, f"FIGURE slvt_pct {share:.2f} limit {arguments.limit_pct:.2f}")
    if share > arguments.limit_pct:
        print(f"FAIL: SLVT cells are {share:.2f}% of the {cells} cells of {arguments.top}, "
              f"above {arguments.limit_pct}%", flush=True)
        return 1
    print(f"PASS: SLVT cells are {share:.2f}% of the {cells} cells of {arguments.top}", flush=True)
    return 0


if __name__ == "__main__":
    run(main)
