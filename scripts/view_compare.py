"""Timing views against the routed levels"""

import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){};:,]|\\\n')

# Which way a difference flatters the view: +1 where a smaller view value is kinder
KINDER_SIGN = {
    "setup": 1,
    "hold": 1,
    "clock_to_output_max": 1,
    "clock_to_output_min": -1,
    "combinational": 1,
    "insertion_max": 1,
    "insertion_min": -1,
}
JUDGED = {"setup", "hold", "clock_to_output_max", "clock_to_output_min", "combinational"}


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                items.append((name, value, None))
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
            else:
                position += 1
        return items

    return group()


def numbers(text):
    return [float(value) for value in ",".join(text).replace('"', "").split(",") if value.strip()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, first, second):
    template, body = table
    values = None
    axes = dict(templates.get(template, {}))
    for name, arguments, _ in body:
        if name in ("index_1", "index_2"):
            axes[name] = numbers(arguments)
        elif name == "values":
            values = [numbers([row]) for row in arguments]
    if values is None:
        raise ValueError("table without values")
    if template == "scalar":
        return values[0][0]
    if len(values) == 1 and "index_2" not in axes:
        values = [[value] for value in values[0]]
    axis_1 = axes.get("index_1", [0.0])
    axis_2 = axes.get("index_2", [0.0])
    low_1, high_1, weight_1 = interpolate(axis_1, first)
    low_2, high_2, weight_2 = interpolate(axis_2, second)
    low = values[low_1][low_2] + (values[low_1][high_2] - values[low_1][low_2]) * weight_2
    high = values[high_1][low_2] + (values[high_1][high_2] - values[high_1][low_2]) * weight_2
    return low + (high - low) * weight_1


def view_arcs(path, clock_slew, data_slew, loads, early, late):
    library = parse_liberty(path)
    templates = {}
    cells = []
    for name, arguments, body in library:
        if name == "library":
            for inner_name, inner_arguments, inner_body in body:
                if inner_name == "lu_table_template":
                    axes = {}
                    for axis_name, axis_arguments, _ in inner_body:
                        if axis_name.startswith("index_"):
                            axes[axis_name] = numbers(axis_arguments)
                    templates[inner_arguments[0]] = axes
                elif inner_name == "cell":
                    cells.append(inner_body)
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    arcs = {}
    pins = []
    for name, arguments, body in cells[0]:
        if name == "pin":
            pins.append((arguments[0], body))
        elif name == "bus":
            pins.extend((inner_arguments[0], inner_body) for inner_name, inner_arguments, inner_body in body
                        if inner_name == "pin")
    for pin, body in pins:
        # The model writer gives each output the level's own wire on that port as its pin capacitance,
        # and its tables are indexed by the total output net capacitance. A reader counts the pin's
        # capacitance into that total (OpenSTA does), so the tables are read at the set load plus it.
        capacitance = next((float(value) for name, value, inner in body if name == "capacitance" and inner is None), 0.0)
        for name, arguments, timing in body:
            if name != "timing":
                continue
            attributes = {key: value for key, value, inner in timing if inner is None}
            tables = {key: (value[0] if value else "scalar", inner) for key, value, inner in timing if inner is not None}
            kind = attributes.get("timing_type", "combinational")
            related = attributes.get("related_pin", "-")
            if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                label = "setup" if kind in ("setup_rising", "recovery_rising") else "hold"
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table:
                        arcs[(pin, label, edge, related)] = lookup(table, templates, clock_slew, data_slew)
            elif kind in ("rising_edge", "combinational"):
                if kind == "rising_edge":
                    label = "clock_to_output_min" if "sdf_cond" in attributes else "clock_to_output_max"
                else:
                    label = "combinational"
                load = loads.get(pin)
                if load is None:
                    raise ValueError(f"no load recorded for output {pin}")
                load += capacitance
                slew = clock_slew if kind == "rising_edge" else data_slew
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table:
                        key = (pin, label, edge if kind == "rising_edge" else "any", related)
                        value = lookup(table, templates, slew, load) * (early if label.endswith("_min") else late)
                        arcs[key] = max(arcs.get(key, value), value)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                label = "insertion_min" if kind.startswith("min") else "insertion_max"
                table = tables.get("cell_rise")
                if table:
                    derate = early if label.endswith("_min") else late
                    arcs[(pin, label, "rise", pin)] = lookup(table, templates, clock_slew, 0.0) * derate
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "VIEW", "ARCS"),
                        help="a level's view and the arcs measured on its routed database")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--output-margin", nargs=3, action="append", default=[],
                        metavar=("LEVEL", "CORNER", "PS"),
                        help="the margin stated to the integrator on a level's late clock-to-output arcs")
    parser.add_argument("--delay-derate", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"),
                        help="cell delay derates that the reading level applies to the view's delay arcs")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    margins = {(level, corner): float(value) for level, corner, value in arguments.output_margin}
    rows = []
    for level, corner, view_path, arcs_path in arguments.case:
        measured = {}
        loads = {}
        with open(arcs_path) as stream:
            for record in csv.DictReader(stream, delimiter="\t"):
                if record["kind"] == "load":
                    loads[record["port"]] = float(record["value"])
                    continue
                key = (record["port"], record["kind"], record["edge"], record["related"])
                measured[key] = (float(record["value"]), record["path_delay"] == "1", record["other_end"])
        if not measured:
            print(f"view compare: FAIL: no arcs in {arcs_path}")
            return 1

        # Evaluate the view at the database session's port conditions
        # No driving cell is set, so every input and the clock have zero slew, and outputs see the set load.
        # The model writer leaves the derates out of its delay arcs and keeps them in its checks, and the
        # reading level derates every cell delay, so the delay arcs are compared with its derates applied.
        early, late = arguments.delay_derate
        view = view_arcs(view_path, 0.0, 0.0, loads, early, late)
        print(f"view compare: {level} {corner}: {len(view)} arcs in {view_path}, {len(measured)} on the database")
        for key in sorted(set(view) | set(measured)):
            port, kind, edge, related = key
            view_value = view.get(key)
            database_value, path_delay, other_end = measured.get(key, (None, False, "-"))
            if view_value is not None and database_value is not None:
                kinder = KINDER_SIGN[kind] * (database_value - view_value)
                note = "max_delay bound" if path_delay else ""
            elif view_value is None:
                kinder = float("inf")
                note = "missing in the view"
            else:
                kinder = float("-inf")
                note = "no path in the database"
            # Take the reset inputs' bounds out of the verdict
            # A set_max_delay -ignore_clock_latency bound counts no clock latency, where the view holds a
            # clocked check, so the two are listed side by side but not judged.
            judged = kind in JUDGED and not path_delay
            limit = arguments.tolerance_ps
            if kind == "clock_to_output_max":
                limit = margins.get((level, corner), limit)
            failing = judged and kinder > limit
            rows.append([level, corner, port, kind, edge, related,
                         "" if view_value is None else f"{view_value:.2f}",
                         "" if database_value is None else f"{database_value:.2f}",
                         "" if abs(kinder) == float("inf") else f"{kinder:.2f}",
                         "FAIL" if failing else ("not judged" if not judged else "ok"), note, other_end])

    # Write the table of differences
    header = ["level", "corner", "port", "kind", "edge", "related", "view_ps", "database_ps", "kinder_ps",
              "verdict", "note", "other_end"]
    with open(arguments.table, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"view compare: wrote {arguments.table}")

    # Summarize each level, corner and kind
    groups = {}
    for row in rows:
        groups.setdefault((row[0], row[1], row[3]), []).append(row)
    print(f"{'level':14} {'corner':6} {'kind':20} {'arcs':>5} {'kindest':>9} {'harshest':>9}  kindest arc")
    for (level, corner, kind), members in sorted(groups.items()):
        values = [(float(row[8]), row) for row in members if row[8]]
        missing = sum(1 for row in members if not row[8])
        if values:
            kindest = max(values, key=lambda item: item[0])
            harshest = min(value for value, _ in values)
            print(f"{level:14} {corner:6} {kind:20} {len(members):5} {kindest[0]:9.2f} {harshest:9.2f}  "
                  f"{kindest[1][2]} {kindest[1][4]}" + (f" ({missing} unpaired)" if missing else ""))
        else:
            print(f"{level:14} {corner:6} {kind:20} {len(members):5} {'':9} {'':9}  ({missing} unpaired)")

    failures = [row for row in rows if row[9] == "FAIL"]
    for row in failures[:20]:
        print("view compare: kinder than the database: " + " ".join(row[:6]) +
              f" view {row[6] or '-'} database {row[7] or '-'} {row[10]}")
    if failures:
        print(f"view compare: FAIL: {len(failures)} arcs of the views are kinder than the routed databases "
              f"by more than {arguments.tolerance_ps:g} ps, or than the stated margin on late clock-to-output arcs")
        return 1
    beyond = [row for row in rows if row[9] == "ok" and row[8] and float(row[8]) > arguments.tolerance_ps]
    print(f"view compare: {len(beyond)} late clock-to-output arcs are kinder than {arguments.tolerance_ps:g} ps "
          f"and within the stated margin")
    print(f"view compare: PASS: no arc of the views is kinder than the routed databases by more than "
          f"{arguments.tolerance_ps:g} ps, or than the stated margin on late clock-to-output arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
