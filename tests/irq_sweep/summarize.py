#!/usr/bin/env python3
# Interrupt reset sweep summary

import argparse
import collections
import pathlib
import sys

# Fail a lost event older than 48 clk cycles before the reset
# Only that window may lose events (Sagebrush-LM interface, Errors and interrupts).
LOSS_WINDOW_CYCLES = 48.0

PCLK_PERIOD_NS = 10.0

FIELDS = {
    "SWEEP": ["part", "mode", "index", "width", "offset", "clk_phase", "early", "late", "clk_side_reset",
              "pclk_cross_reset", "core_reset", "apb_reset", "toggle_at", "release_at", "result"],
    "SWEEP_EVENT": ["mode", "index", "bit", "age", "timer", "later", "recorded", "delay", "width"],
    "SWEEP_EVENT_CASE": ["mode", "index", "false_bits"],
    "SWEEP_EVENT_UNPLACED": ["mode", "index", "late"],
    "SWEEP_SUMMARY": ["cases", "failed", "false_bits", "event_cases", "unplaced"],
}


def parse(line):
    words = line.split()
    kind = words[0]
    if kind not in FIELDS:
        return None
    fields = {}
    for word in words[1:]:
        if "=" not in word:
            return None
        key, value = word.split("=", 1)
        fields[key] = value
    if any(key not in fields or fields[key] == "" for key in FIELDS[kind]):
        return None
    return kind, fields


def read_log(path, problems):
    records = collections.defaultdict(list)
    bench = None
    status = path.with_suffix(".status")
    if not path.exists():
        problems.append(f"{path.name}: log missing")
        return records, bench
    if not status.exists():
        problems.append(f"{path.name}: no exit status")
    elif status.read_text().strip() != "0":
        problems.append(f"{path.name}: simulator exited with {status.read_text().strip()}")
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.replace("\x00", "")
        if line.startswith("SWEEP"):
            parsed = parse(line)
            if parsed is None:
                problems.append(f"{path.name}:{number}: unparsed line: {line[:120]}")
                continue
            records[parsed[0]].append(parsed[1])
        elif line.startswith("%Error") or line.startswith("%Fatal"):
            problems.append(f"{path.name}:{number}: {line[:120]}")
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            bench = line.strip()

    # Hold the log's own summary against its case lines
    summaries = records["SWEEP_SUMMARY"]
    if len(summaries) != 1:
        problems.append(f"{path.name}: {len(summaries)} SWEEP_SUMMARY lines, expected one (run cut short?)")
    else:
        summary = summaries[0]
        pulse_false = sum(case["result"] != "PASS" for case in records["SWEEP"])
        event_false = sum(int(case["false_bits"]) for case in records["SWEEP_EVENT_CASE"])
        counted = {
            "cases": len(records["SWEEP"]),
            "event_cases": len(records["SWEEP_EVENT_CASE"]),
            "false_bits": pulse_false + event_false,
            "unplaced": len(records["SWEEP_EVENT_UNPLACED"]),
        }
        for key, value in counted.items():
            if int(summary[key]) != value:
                problems.append(f"{path.name}: SWEEP_SUMMARY {key}={summary[key]}, but {value} in the case lines")
    if bench is None:
        problems.append(f"{path.name}: no BENCH PASS or BENCH FAIL line")
    return records, bench


def width_group(width):
    return "0.3-12 ns" if float(width) <= 12.0 + 1e-9 else "%g ns" % float(width)


def print_pulse_tables(pulses):
    cases = collections.defaultdict(lambda: [0, 0])
    activity = collections.defaultdict(collections.Counter)
    phases = collections.defaultdict(collections.Counter)
    margins = collections.defaultdict(list)
    no_toggle = collections.Counter()
    for case in pulses:
        key = (case["part"], case["mode"])
        cases[key + (width_group(case["width"]),)][0] += 1
        cases[key + (width_group(case["width"]),)][1] += case["result"] != "PASS"
        flags = (case["clk_side_reset"], case["pclk_cross_reset"], case["core_reset"], case["apb_reset"])
        activity[key][flags] += 1
        phases[key][int(float(case["clk_phase"]) * 10) % 10] += 1
        toggle, release = float(case["toggle_at"]), float(case["release_at"])
        if toggle >= 0 and release >= 0:
            margins[key].append((release - toggle, case["index"], case["width"], case["offset"]))
        else:
            no_toggle[key] += 1

    print("Reset pulse cases")
    print("  %-8s %-5s %-10s %6s %6s" % ("part", "mode", "width", "cases", "failed"))
    for key in sorted(cases):
        print("  %-8s %-5s %-10s %6d %6d" % (key + tuple(cases[key])))
    print("  total %d cases, %d failed" % (sum(v[0] for v in cases.values()), sum(v[1] for v in cases.values())))

    print("Crossing activity (clk_side_reset, pclk_cross_reset, core_reset, apb_reset): cases")
    for key in sorted(activity):
        flags = ", ".join("%s: %d" % ("".join(f), n) for f, n in sorted(activity[key].items()))
        print("  %-8s %-5s %s" % (key + (flags,)))

    print("Pulse start against clk, by tenths of a period: cases")
    for key in sorted(phases):
        print("  %-8s %-5s %s" % (key + (" ".join("%4d" % phases[key][b] for b in range(10)),)))

    print("Last toggle_sync change to the last fall of pclk_cross_reset, in pclk cycles")
    for key in sorted(margins):
        least = min(margins[key])
        spread = collections.Counter(round(m[0] / PCLK_PERIOD_NS) for m in margins[key])
        print("  %-8s %-5s %d cases, least %.1f (index %s, width %s ns, offset %s ns), %d without a change or release" % (
            key + (len(margins[key]), least[0] / PCLK_PERIOD_NS, least[1], least[2], least[3], no_toggle[key])))
        print("      by cycles: " + " ".join("%d:%d" % item for item in sorted(spread.items())))


def print_event_tables(events, problems):
    oldest = None
    print("Events before a rst_n pulse, last event of each source")
    for mode in sorted(set(e["mode"] for e in events)):
        chosen = [e for e in events if e["mode"] == mode and e["later"] == "0"]
        lost = [e for e in chosen if e["recorded"] == "0"]
        kept = [e for e in chosen if e["recorded"] == "1"]
        print("  %s: %d events, %d lost, %d recorded" % (mode, len(chosen), len(lost), len(kept)))
        if lost:
            worst = max(lost, key=lambda e: float(e["age"]))
            if oldest is None or float(worst["age"]) > oldest:
                oldest = float(worst["age"])
            print("    oldest lost event: %s cycles (bit %s, timer %s, index %s, delay %s, width %s ns)" % (
                worst["age"], worst["bit"], worst["timer"], worst["index"], worst["delay"], worst["width"]))
        if kept:
            youngest = min(kept, key=lambda e: float(e["age"]))
            print("    youngest recorded event: %s cycles (bit %s, timer %s, index %s)" % (
                youngest["age"], youngest["bit"], youngest["timer"], youngest["index"]))
        youngest_kept = min((float(e["age"]) for e in kept), default=float("inf"))
        always_lost = max((float(e["age"]) for e in lost if float(e["age"]) < youngest_kept), default=0.0)
        print("    every event up to %.3f cycles was lost" % always_lost)
        print("    timer values at the events: %d of 32" % len(set(e["timer"] for e in chosen)))
        late_losses = [e for e in lost if float(e["age"]) > LOSS_WINDOW_CYCLES]
        print("    lost events older than %g cycles: %d" % (LOSS_WINDOW_CYCLES, len(late_losses)))
        for e in late_losses[:10]:
            problems.append("%s event %s: bit %s lost at %s cycles before rst_n" % (mode, e["index"], e["bit"], e["age"]))

        # Show loss against age in one-cycle bins
        bins = collections.defaultdict(lambda: [0, 0])
        for e in chosen:
            age = int(float(e["age"]))
            bins[age][0] += 1
            bins[age][1] += e["recorded"] == "0"
        row = " ".join("%d:%d/%d" % (b, bins[b][1], bins[b][0]) for b in sorted(bins) if b <= 60)
        print("    lost/events by whole cycles of age, to 60: " + row)
        skipped = sum(1 for e in events if e["mode"] == mode and e["later"] != "0")
        if skipped:
            print("    %d events left out, with another event of that source after the pulse" % skipped)
    return oldest


def main():
    parser = argparse.ArgumentParser(description="Tables and verdict of the interrupt reset sweep")
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    parser.add_argument("--negative", action="store_true",
                        help="expect false bits, as on the interrupt crossing of before commit f66f4ab")
    arguments = parser.parse_args()

    # Read every log
    problems = []
    pulses, events, event_cases, unplaced = [], [], [], []
    benches = []
    for path in arguments.logs:
        records, bench = read_log(path, problems)
        pulses += records["SWEEP"]
        events += records["SWEEP_EVENT"]
        event_cases += records["SWEEP_EVENT_CASE"]
        unplaced += records["SWEEP_EVENT_UNPLACED"]
        benches.append((path.name, bench, records["SWEEP_SUMMARY"]))

    # Print the tables
    if pulses:
        print_pulse_tables(pulses)
    oldest = print_event_tables(events, problems) if events else None
    print("Runs")
    for name, bench, summaries in benches:
        summary = " ".join("%s=%s" % item for item in summaries[0].items()) if summaries else "no summary"
        print("  %-24s %-10s %s" % (name, bench or "no verdict", summary))

    # Judge the sweep
    total = len(pulses) + len(event_cases)
    false_bits = sum(c["result"] != "PASS" for c in pulses) + sum(int(c["false_bits"]) for c in event_cases)
    failed = sum(c["result"] != "PASS" for c in pulses) + sum(int(c["false_bits"]) > 0 for c in event_cases)
    oldest_text = "%.1f" % oldest if oldest is not None else "none"
    if total == 0:
        problems.append("no sweep case in any log")
    if arguments.negative:
        for problem in problems:
            print("PROBLEM " + problem)
        if problems or false_bits == 0:
            print("irq sweep negative FAILED: %d cases, %d false bits, %d problems" % (total, false_bits, len(problems)))
            return 1
        print("irq sweep negative: %d cases, %d false bits seen on the old crossing, as expected" % (total, false_bits))
        return 0

    if unplaced:
        problems.append("%d event cases whose pulse could not be placed" % len(unplaced))
    for name, bench, _ in benches:
        if bench == "BENCH FAIL":
            problems.append(f"{name}: BENCH FAIL")
    for problem in problems:
        print("PROBLEM " + problem)
    if problems or failed:
        print("irq sweep FAILED: %d cases, %d failed, %d false bits, oldest lost event %s clk cycles, %d problems" % (
            total, failed, false_bits, oldest_text, len(problems)))
        return 1
    print("irq sweep: %d cases, 0 false bits, oldest lost event %s clk cycles" % (total, oldest_text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
