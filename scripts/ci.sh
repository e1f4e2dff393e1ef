#!/usr/bin/env bash
# Continuous-integration steps

set -u -o pipefail
cd "$(dirname "$0")/.."

# Pin the thread count of every tool
# The build's own default is higher, so CI sets THREADS for every make call it starts.
CI_THREADS=${CI_THREADS:-4}
export BUILD=${BUILD:-build}
export THREADS=$CI_THREADS
export CHECK_THREADS=$CI_THREADS
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
CI_MAKE=${CI_MAKE:-make --no-print-directory}
OUT=$BUILD/ci
LOGS=$OUT/logs

# Draw mutants of the top, which has passed its bench
CI_MUTANTS=${CI_MUTANTS:-yes}

mkdir -p "$LOGS"
passed=0
failed=0
declare -A outcome

# Report one step from its exit status and log
report() {
  local name=$1 status=$2 seconds=$3 log=$LOGS/$1.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    outcome[$name]=passed
    echo "step $name ... passed (${seconds} s)"
    tail -n 1 "$log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    outcome[$name]=failed
    echo "step $name ... failed (${seconds} s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# Run one step, or fail it when a step that it needs has failed
step() {
  local name=$1
  shift
  local needs=()
  while [ "${1:-}" = "--needs" ]; do
    needs+=("$2")
    shift 2
  done
  echo "step $name ..."
  for need in "${needs[@]}"; do
    if [ "${outcome[$need]:-}" != passed ]; then
      echo "step $name cannot run without $need" > "$LOGS/$name.log"
      report "$name" 1 0
      return
    fi
  done
  local start=$SECONDS
  "$@" > "$LOGS/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# Pass a sign-off run only on its exit status and a verdict line
signoff_run() {
  local transcript
  transcript=$(mktemp)
  signoff run "$@" | tee "$transcript"
  local status=$?
  local verdict
  verdict=$(grep '^SIGNOFF ' "$transcript" | tail -n 1)
  rm -f "$transcript"
  if [ "$status" -ne 0 ]; then return "$status"; fi
  case $verdict in
    "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return 0 ;;
    *) echo "ci: no verdict line from the sign-off run"; return 1 ;;
  esac
}

# Place the partition and read its logs
place_partition() {
  $CI_MAKE place-plane_decoder && $CI_MAKE place-log-plane_decoder
}

# Judge the partition's placed DEF early
early_partition() {
  $CI_MAKE place-def-plane_decoder &&
    signoff_run signoff/plane_decoder.toml --early "$OUT/plane_decoder/2_place.def" \
      --out "$OUT/signoff/plane_decoder.early" -j "$THREADS"
}

# Judge the top's synthesized netlist early
early_top() {
  $CI_MAKE synth-compositor &&
    signoff_run signoff/compositor.toml --early "$BUILD/compositor/synth/compositor.v" \
      --out "$OUT/signoff/compositor.early" -j "$THREADS"
}

# Hold the placed partition to its floorplan and scan targets
floorplan_partition() {
  $CI_MAKE place-def-plane_decoder && check_floorplan "$OUT/plane_decoder/2_place.def"
}

check_floorplan() {
  local def=$1
  FLOORPLAN_DEF=$def FLOORPLAN_BLOCK=plane_decoder FLOORPLAN_SETTINGS=flow/plane_decoder/setup.tcl \
    openroad -no_splash -threads "$CHECK_THREADS" -exit scripts/check_floorplan.tcl
}

# Expect the floorplan check to fail on a damaged copy of the DEF
# The first copy mirrors the first bank, so that its pins turn away from their channel; the
# second moves rst_n to the south edge.
floorplan_faults() {
  local def=$OUT/plane_decoder/2_place.def folder=$OUT/floorplan_fault
  local result=0
  mkdir -p "$folder"

  sed -E '0,/fakeram_256x128 \+ (FIXED|PLACED) /{/fakeram_256x128 \+ (FIXED|PLACED) /{s/\) FN ;/) N ;/;t;s/\) N ;/) FN ;/}}' \
    "$def" > "$folder/bank_turned.def"
  sed -E '/^ *- rst_n \+ NET/,/PLACED/s/PLACED \( ([0-9]+) [0-9]+ \) [A-Z]+ ;/PLACED ( \1 42 ) N ;/' \
    "$def" > "$folder/port_south.def"

  for fault in "bank_turned:FAIL bank channel" "port_south:FAIL port edge"; do
    local name=${fault%%:*} expected=${fault#*:}
    if cmp -s "$def" "$folder/$name.def"; then
      echo "floorplan fault $name: the copy is unchanged"
      result=1
      continue
    fi
    check_floorplan "$folder/$name.def" > "$folder/$name.log" 2>&1
    local status=$?
    grep -F "$expected" "$folder/$name.log" | head -n 2
    if [ "$status" -ne 0 ] && grep -q -F "$expected" "$folder/$name.log"; then
      echo "floorplan fault $name: rejected as expected"
    else
      echo "floorplan fault $name: not rejected (exit $status), see $folder/$name.log"
      result=1
    fi
  done
  if [ "$result" -eq 0 ]; then echo "floorplan fault: both damaged copies rejected"; fi
  return $result
}

# Check the RTL and bench of both levels
top_checks=lock,design,bench
if [ "$CI_MUTANTS" = yes ]; then top_checks=$top_checks,mutants; fi
step signoff-plane_decoder signoff_run signoff/plane_decoder.toml --only lock,design,bench \
  --out "$OUT/signoff/plane_decoder" -j "$THREADS"
step signoff-compositor signoff_run signoff/compositor.toml --only "$top_checks" \
  --out "$OUT/signoff/compositor" -j "$THREADS"

# Place the partition
step place-plane_decoder place_partition

# Prove the placed netlist equal to the RTL
step equivalence-plane_decoder --needs place-plane_decoder $CI_MAKE equivalence-plane_decoder

# Judge constraints and taps on each level
step early-plane_decoder --needs place-plane_decoder early_partition
step early-compositor --needs place-plane_decoder early_top

# Check the floorplan and scan targets
step floorplan-plane_decoder --needs place-plane_decoder floorplan_partition
step floorplan-fault --needs place-plane_decoder floorplan_faults

# Simulate reset in four states
step xprop $CI_MAKE xprop
step xprop-fault $CI_MAKE xprop-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
