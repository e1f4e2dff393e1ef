#!/usr/bin/env python3
# Port bound probe summary

import argparse
import collections
import pathlib
import re
import sys

from conditions import BOUNDS, FORMER_BOUNDS, FORMER_ROWS, PCLK_NS, RATE_ROWS

FIELDS = {
    "BOUND_RATE": ["content", "width", "height", "latency", "crops", "rate", "gaps"],
    "BOUND_WINDOW": ["mode", "index", "width", "lead", "clk_side_reset", "clk_side_rise", "done_event", "recorded"],
    "BOUND_DELIVERY": ["mode", "index", "event", "delay"],
}


def parse_log(path, problems):
    records = []
    status = path.with_suffix(".status")
    if not status.exists():
        problems.append(f"{path.name}: no exit status")
    elif status.read_text().strip() != "0":
        problems.append(f"{path.name}: simulator exited with {status.read_text().strip()}")
    text = path.read_text(errors="replace") if path.exists() else ""
    if not path.exists():
        problems.append(f"{path.name}: log missing")
    for number, line in enumerate(text.splitlines(), 1):
        kind = line.split(" ", 1)[0]
        if kind in FIELDS:
            fields = dict(re.findall(r"(\w+)=(\S+)", line))
            if any(key not in fields for key in FIELDS[kind]):
                problems.append(f"{path.name}:{number}: unparsed line: {line[:120]}")
                continue
            records.append((kind, fields))
        elif line.startswith("%Error") or line.startswith("%Fatal") or "ERROR" in line:
            problems.append(f"{path.name}:{number}: {line[:160]}")
    if "BENCH PASS" not in text:
        problems.append(f"{path.name}: no BENCH PASS")
    return records


def rate_table(runs, rows, problems):
    print("Pixel rate rows (one pixel a cycle where the floor is 1,000)")
    print(f"{'row':20} {'content':7} {'widths':>11} {'latency':>8} {'floor':>7} {'runs':>6} {'with gaps':>9} "
          f"{'lowest':>7} {'most gaps':>9}  result")
    failed = 0
    for name, content, first, last, latency, floor in rows:
        inside = [run for run in runs if run["content"] == content and first <= int(run["width"]) <= last
                  and int(run["latency"]) <= latency]
        gapped = [run for run in inside if int(run["gaps"]) > 0]
        lowest = min((float(run["rate"]) for run in inside), default=None)
        most = max((int(run["gaps"]) for run in inside), default=None)
        if not inside:
            result = "FAIL (no run)"
            problems.append(f"row {name}: no run")
        elif floor is None:
            result = "PASS" if not gapped else "FAIL"
        else:
            result = "PASS" if lowest >= floor else "FAIL"
        failed += result != "PASS"
        print(f"{name:20} {content:7} {first:>5}-{last:<5} {latency:>8} {floor or 1000.0:>7.1f} {len(inside):>6} "
              f"{len(gapped):>9} {lowest if lowest is not None else float('nan'):>7.1f} {most or 0:>9}  {result}")
        if result != "PASS":
            worst = sorted(inside, key=lambda run: (-int(run["gaps"]), float(run["rate"])))[:3]
            for run in worst:
                print(f"    {run['width']} x {run['height']} at {run['latency']} cycles, crops {run['crops']}: "
                      f"{run['rate']} per kcycle, {run['gaps']} cycles without a pixel ({run['log']})")
    return failed


def window_table(windows, bounds, modes):
    print()
    print("Interrupt window after presetn rises")
    failed = 0
    by_mode = collections.defaultdict(list)
    for window in windows:
        by_mode[window["mode"]].append(window)
    for mode in modes:
        cases = by_mode.get(mode, [])
        reset = [case for case in cases if case["clk_side_reset"] == "1"]
        if not reset:
            print(f"  {mode}: no case reset the crossing")
            failed += 1
            continue
        # An event is recorded exactly when it is detected at or after the core side leaves reset
        wrong = [case for case in reset if (float(case["done_event"]) >= float(case["clk_side_rise"]) - 1e-3)
                 != (case["recorded"] == "1")]
        missed = [case for case in cases if case["clk_side_reset"] == "0" and case["recorded"] != "1"]
        latest = max(float(case["clk_side_rise"]) for case in reset)
        bound, allowance = bounds[f"window_{mode}"]
        limit = bound * PCLK_NS - allowance
        result = "PASS" if latest <= limit and not wrong and not missed else "FAIL"
        failed += result != "PASS"
        print(f"  {mode}: {len(cases)} cases, {len(reset)} reset the crossing, latest end {latest:.3f} ns "
              f"({latest / PCLK_NS:.2f} pclk cycles), limit {limit:.3f} ns for the stated {bound:.0f} cycles, "
              f"{len(wrong)} cases recorded against the end, {len(missed)} unreset cases lost the event: {result}")
        for case in (wrong + missed)[:5]:
            print(f"    {case['log']} index {case['index']}: {case}")
    return failed


def delivery_table(deliveries, bounds, modes):
    print()
    print("Interrupt delivery from detection to IRQ_STATUS")
    failed = 0
    by_mode = collections.defaultdict(list)
    for delivery in deliveries:
        by_mode[delivery["mode"]].append(delivery)
    for mode in modes:
        cases = by_mode.get(mode, [])
        lost = [case for case in cases if float(case["delay"]) < 0 or float(case["event"]) < 0]
        if not cases:
            print(f"  {mode}: no event timed")
            failed += 1
            continue
        worst = max(float(case["delay"]) for case in cases)
        bound, allowance = bounds[f"delivery_{mode}"]
        limit = bound * PCLK_NS - allowance
        result = "PASS" if worst <= limit and not lost else "FAIL"
        failed += result != "PASS"
        print(f"  {mode}: {len(cases)} events, latest {worst:.3f} ns ({worst / PCLK_NS:.2f} pclk cycles), limit "
              f"{limit:.3f} ns for the stated {bound:.0f} cycles, {len(lost)} not delivered: {result}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Summarize the port bound probe")
    parser.add_argument("--negative", action="store_true", help="expect every former statement to fail")
    parser.add_argument("logs", type=pathlib.Path, help="folder of simulation logs")
    arguments = parser.parse_args()
    problems = []
    runs, windows, deliveries = [], [], []
    logs = sorted(arguments.logs.glob("*.log"))
    if not logs:
        problems.append(f"no logs in {arguments.logs}")
    for path in logs:
        for kind, fields in parse_log(path, problems):
            fields["log"] = path.name
            {"BOUND_RATE": runs, "BOUND_WINDOW": windows, "BOUND_DELIVERY": deliveries}[kind].append(fields)
    rate_logs = [path for path in logs if path.name.startswith("rate_")]
    if len(runs) != len(rate_logs):
        problems.append(f"{len(rate_logs)} rate logs, {len(runs)} rate results")

    if arguments.negative:
        failed = rate_table(runs, FORMER_ROWS, problems)
        failed += window_table(windows, FORMER_BOUNDS, ["func"])
        failed += delivery_table(deliveries, FORMER_BOUNDS, ["test"])
        expected = len(FORMER_ROWS) + len(FORMER_BOUNDS)
    else:
        failed = rate_table(runs, RATE_ROWS, problems)
        failed += window_table(windows, BOUNDS, ["func", "test"])
        failed += delivery_table(deliveries, BOUNDS, ["func", "test"])
    print()
    for problem in problems[:40]:
        print(f"problem: {problem}")
    if len(problems) > 40:
        print(f"problem: {len(problems) - 40} more")
    print(f"port bounds: {len(runs)} rate runs, {len(windows)} window cases, {len(deliveries)} delivery events, "
          f"{failed} statements failed, {len(problems)} problems")
    if arguments.negative:
        return 0 if failed == expected and not problems else 1
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
