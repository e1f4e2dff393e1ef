#!/usr/bin/env bash
# Interrupt reset sweep

set -euo pipefail

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
if [ $# -gt 1 ] || [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: tests/irq_sweep/run.sh [--negative] [BUILD]" >&2
  exit 2
fi

jobs=${SWEEP_JOBS:-2}
repository=$(cd "$(dirname "$0")/../.." && pwd -P)
mkdir -p "${1:-$repository/build/irq_sweep}"
build=$(cd "${1:-$repository/build/irq_sweep}" && pwd -P)
logs=$build/logs
cd "$repository"
started=$SECONDS

# Copy the working tree's sources
echo "irq sweep: copying the sources into $build/src"
rm -rf "$build/src" "$build/obj" "$logs" "$build/summary.txt"
mkdir -p "$build/src" "$logs"
for folder in rtl tb model designs tests/irq_sweep; do
  mkdir -p "$build/src/$(dirname "$folder")"
  cp -a "$repository/$folder" "$build/src/$folder"
done

# Put back the interrupt crossing of before its reset mend
# The old crossing took the core reset and a running flag synchronized from the reset stage one
# cycle ahead, and a short core pulse escapes that flag.
if [ "$negative" = 1 ]; then
  echo "irq sweep: taking the interrupt crossing of f66f4ab^"
  git -C "$repository" show f66f4ab^:rtl/compositor/irq_event_crossing.sv \
    > "$build/src/rtl/compositor/irq_event_crossing.sv"
  python3 "$build/src/tests/irq_sweep/patch_bench.py" --old-crossing "$build/src"
else
  python3 "$build/src/tests/irq_sweep/patch_bench.py" "$build/src"
fi

# Build the bench as sign-off builds it
echo "irq sweep: building with Verilator, $jobs jobs"
read -r -a files <<< "$(cd "$build/src" && python3 -c '
import json
design = json.load(open("designs/compositor.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')"
if ! (cd "$build/src" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module compositor_tb -j "$jobs" -Mdir "$build/obj" \
      "${files[@]}" tb/macros/icg_cell.sv tb/macros/reset_cells.sv) > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "irq sweep FAILED: the bench did not build, see $build/build.log"
  exit 1
fi
echo "irq sweep: built in $((SECONDS - started)) s"

# Run one simulation, keeping its log and exit status
simulate() {
  local name=$1
  shift
  local begun=$SECONDS
  local status=0
  "$build/obj/Vcompositor_tb" +test=irq_sweep +seed=7 +period_ns=0.909 +watchdog=400000000 "$@" \
    > "$logs/$name.log" 2>&1 || status=$?
  echo "$status" > "$logs/$name.status"
  echo "irq sweep: $name ended in $((SECONDS - begun)) s, exit $status, $(grep -h -m1 '^SWEEP_SUMMARY' "$logs/$name.log" || echo 'no SWEEP_SUMMARY')"
}

# Run the sweep two simulations at a time
if [ "$negative" = 1 ]; then
  runs=(negative_func negative_test)
  echo "irq sweep: running the rst_n sweep in func and test mode"
  simulate negative_func +sweep_modes=func +sweep_phases=20 +sweep_parts=rst_n &
  simulate negative_test +sweep_modes=test +sweep_phases=20 +sweep_parts=rst_n &
  wait
else
  runs=(sweep_func sweep_test sweep_func_worst sweep_test_worst sweep_func_13 sweep_test_13)
  echo "irq sweep: running every part at 20 phases in func and test mode"
  simulate sweep_func +sweep_modes=func +sweep_phases=20 &
  simulate sweep_test +sweep_modes=test +sweep_phases=20 &
  wait
  echo "irq sweep: running the late events at each timer phase"
  simulate sweep_func_worst +sweep_modes=func +sweep_parts=worst &
  simulate sweep_test_worst +sweep_modes=test +sweep_parts=worst &
  wait
  echo "irq sweep: running the reset pins at 13 phases"
  simulate sweep_func_13 +sweep_modes=func +sweep_phases=13 +sweep_parts=rst_n,presetn &
  simulate sweep_test_13 +sweep_modes=test +sweep_phases=13 +sweep_parts=rst_n,presetn &
  wait
fi

# Summarize the logs
echo "irq sweep: all runs done in $((SECONDS - started)) s, tables in $build/summary.txt"
summary=(python3 "$build/src/tests/irq_sweep/summarize.py")
if [ "$negative" = 1 ]; then summary+=(--negative); fi
for name in "${runs[@]}"; do summary+=("$logs/$name.log"); done
status=0
"${summary[@]}" > "$build/summary.txt" || status=$?
cat "$build/summary.txt"
if ! tail -1 "$build/summary.txt" | grep -q '^irq sweep'; then
  echo "irq sweep FAILED: the summary stopped short, exit $status"
  exit 1
fi
exit "$status"
