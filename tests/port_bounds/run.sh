#!/usr/bin/env bash
# Port bound probe

set -euo pipefail

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
if [ $# -gt 1 ] || [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: tests/port_bounds/run.sh [--negative] [BUILD]" >&2
  exit 2
fi

jobs=${PROBE_JOBS:-4}
repository=$(cd "$(dirname "$0")/../.." && pwd -P)
mkdir -p "${1:-$repository/build/port_bounds}"
build=$(cd "${1:-$repository/build/port_bounds}" && pwd -P)
logs=$build/logs
cd "$repository"
started=$SECONDS

# Copy the working tree's sources and add the probes
echo "port bounds: copying the sources into $build/src"
rm -rf "$build/src" "$build/obj" "$logs" "$build/summary.txt" "$build/cases.txt"
mkdir -p "$build/src/tests" "$logs"
for folder in rtl tb model designs tests/port_bounds; do
  cp -a "$repository/$folder" "$build/src/$folder"
done
python3 "$build/src/tests/port_bounds/patch_bench.py" "$build/src"

# Build the bench as sign-off builds it
echo "port bounds: building with Verilator, $jobs jobs"
read -r -a files <<< "$(cd "$build/src" && python3 -c '
import json
design = json.load(open("designs/compositor.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')"
if ! (cd "$build/src" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module compositor_tb -j "$jobs" -Mdir "$build/obj" \
      "${files[@]}" tb/macros/icg_cell.sv tb/macros/reset_cells.sv) > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "port bounds FAILED: the bench did not build, see $build/build.log"
  exit 1
fi
echo "port bounds: built in $((SECONDS - started)) s"

# List the runs, one name and its plusargs a line
cases=$build/cases.txt
if [ "$negative" = 1 ]; then
  python3 -B "$build/src/tests/port_bounds/cases.py" --negative | awk '{ printf "rate_%05d +test=rate_planes +period_ns=0.909 %s\n", NR, $0 }' > "$cases"
  echo "window_func_20 +test=irq_window +bound_mode=func +period_ns=0.909 +pulse_width=20 +lead_from=25 +lead_to=55 +lead_step=1" >> "$cases"
  echo "delivery_test_10 +test=irq_delivery +bound_mode=test +period_ns=10 +frames=40" >> "$cases"
else
  python3 -B "$build/src/tests/port_bounds/cases.py" | awk '{ printf "rate_%05d +test=rate_planes +period_ns=0.909 %s\n", NR, $0 }' > "$cases"
  for width in 0.5 2 5 20 100 1000; do
    echo "window_func_$width +test=irq_window +bound_mode=func +period_ns=0.909 +pulse_width=$width +lead_from=25 +lead_to=55 +lead_step=0.25" >> "$cases"
  done
  # Keep the clk period at or below the pclk period, as test mode requires
  for period in 10 9.97 9.9; do
    for width in 0.5 2 5 8 12 20 100; do
      echo "window_test_${period}_$width +test=irq_window +bound_mode=test +period_ns=$period +pulse_width=$width +lead_from=0 +lead_to=130 +lead_step=0.5" >> "$cases"
    done
    echo "delivery_test_$period +test=irq_delivery +bound_mode=test +period_ns=$period +frames=300" >> "$cases"
  done
  echo "delivery_func +test=irq_delivery +bound_mode=func +period_ns=0.909 +frames=300" >> "$cases"
fi
total=$(wc -l < "$cases")
echo "port bounds: running $total simulations, $jobs at a time"

# Run every simulation, keeping its log and exit status
export obj=$build/obj logs
sort -r "$cases" | xargs -P "$jobs" -L 1 bash -c '
  status=0
  "$obj/Vcompositor_tb" +watchdog=1000000000 "${@:1}" > "$logs/$0.log" 2>&1 || status=$?
  echo "$status" > "$logs/$0.status"
  case "$0" in rate_*[05]000|window_*|delivery_*) echo "port bounds: $0 ended, exit $status";; esac'
echo "port bounds: all runs done in $((SECONDS - started)) s, tables in $build/summary.txt"

# Summarize the logs
summary=(python3 -B "$build/src/tests/port_bounds/summarize.py")
if [ "$negative" = 1 ]; then summary+=(--negative); fi
status=0
"${summary[@]}" "$logs" > "$build/summary.txt" || status=$?
cat "$build/summary.txt"
if ! tail -1 "$build/summary.txt" | grep -q '^port bounds'; then
  echo "port bounds FAILED: the summary stopped short, exit $status"
  exit 1
fi
exit "$status"
