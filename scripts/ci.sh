#!/usr/bin/env bash
# Continuous-integration steps

set -u -o pipefail
cd "$(dirname "$0")/.."

# Thread counts
# Every tool gets a fixed count, so that each run repeats the last one's results. The defaults
# fill a CI machine of 15 cores with the four lanes below side by side (4 + 4 + 4 + 3).
CI_THREADS=${CI_THREADS:-4}
CI_BENCH_THREADS=${CI_BENCH_THREADS:-3}
CI_PARTITION_MUTANT_THREADS=${CI_PARTITION_MUTANT_THREADS:-4}
CI_TOP_MUTANT_THREADS=${CI_TOP_MUTANT_THREADS:-4}

# Cap the threads of the lanes that run at once
# A lane waits until the running ones leave room for its threads. The machine's core count only
# caps CI_CORES and never changes a tool's thread count.
machine_cores=$(nproc)
CI_CORES=${CI_CORES:-$machine_cores}
if [ "$CI_CORES" -gt "$machine_cores" ]; then CI_CORES=$machine_cores; fi

export BUILD=${BUILD:-build}
export THREADS=$CI_THREADS
export CHECK_THREADS=$CI_THREADS
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
CI_MAKE=${CI_MAKE:-make --no-print-directory}
OUT=$BUILD/ci
LOGS=$OUT/logs
RESULTS=$OUT/results

rm -rf "$RESULTS"
mkdir -p "$LOGS" "$RESULTS"

# Print one block of lines whole, while other lanes print too
say() {
  {
    flock 9
    printf '%s\n' "$@"
  } 9> "$OUT/print.lock"
}

# Report one step from its exit status and log
report() {
  local name=$1 status=$2 seconds=$3 log=$LOGS/$1.log
  local lines
  if [ "$status" -eq 0 ]; then
    echo passed > "$RESULTS/$name"
    mapfile -t lines < <(tail -n 1 "$log" | sed 's/^/    /')
    say "step $name ... passed (${seconds} s)" "${lines[@]}"
  else
    echo failed > "$RESULTS/$name"
    mapfile -t lines < <(tail -n 15 "$log" | sed 's/^/    /')
    say "step $name ... failed (${seconds} s), last lines of $log:" "${lines[@]}"
  fi
}

# Run one step, or fail it when a step that it needs has failed
# A step needs only steps of its own lane, which have ended before it starts.
step() {
  local name=$1
  shift
  local needs=()
  while [ "${1:-}" = "--needs" ]; do
    needs+=("$2")
    shift 2
  done
  say "step $name ..."
  for need in "${needs[@]}"; do
    if [ "$(cat "$RESULTS/$need" 2> /dev/null)" != passed ]; then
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

# Hold the partition to its floorplan and scan targets
# The chains are ordered by gate group after the clock tree, so the check reads that stage.
floorplan_partition() {
  $CI_MAKE cts-def-plane_decoder && check_floorplan "$OUT/plane_decoder/3_cts.def"
}

# Check one DEF, and write its chain listing when a file is given
check_floorplan() {
  local def=$1 listing=${2:-}
  FLOORPLAN_DEF=$def FLOORPLAN_BLOCK=plane_decoder FLOORPLAN_SETTINGS=flow/plane_decoder/setup.tcl \
    FLOORPLAN_CHAIN_LIST=$listing openroad -no_splash -threads "$CHECK_THREADS" -exit scripts/check_floorplan.tcl
}

# Exchange the places of two scan flops of different gate groups
# Each flop is taken from inside a run of its group in the chain listing, and the SI entries of
# both flops and of their successors change nets, so each flop splits the other's group and
# every chain stays whole. Exchanging the two SI entries alone would split the chains instead
# (a loop, or two chains that swap tails), which leaves every group in one run.
swap_scan_flops() {
  local def=$1 listing=$2
  local picks
  picks=$(awk -F '\t' '
    { chain[NR] = $1; flop[NR] = $3; group[NR] = $4 }
    END {
      for (row = 2; row < NR; row++) {
        if (chain[row - 1] != chain[row] || chain[row + 1] != chain[row]) continue
        if (group[row - 1] != group[row] || group[row + 1] != group[row]) continue
        if (first == "") { first = row; continue }
        if (group[row] == group[first]) continue
        printf "%s\t%s\t%s\t%s\t%s\t%s\n", flop[first], flop[first + 1], flop[row], flop[row + 1], group[first], group[row]
        exit 0
      }
      exit 1
    }' "$listing") || { echo "floorplan fault: no two flops of different groups inside their runs" >&2; return 1; }
  local first first_next second second_next first_group second_group
  IFS=$'\t' read -r first first_next second second_next first_group second_group <<< "$picks"
  echo "floorplan fault: $first ($first_group) and $second ($second_group) change places" >&2
  FIRST=$first FIRST_NEXT=$first_next SECOND=$second SECOND_NEXT=$second_next awk '
    BEGIN {
      partner[ENVIRON["FIRST"]] = ENVIRON["SECOND"]
      partner[ENVIRON["SECOND"]] = ENVIRON["FIRST"]
      partner[ENVIRON["FIRST_NEXT"]] = ENVIRON["SECOND_NEXT"]
      partner[ENVIRON["SECOND_NEXT"]] = ENVIRON["FIRST_NEXT"]
    }
    /^NETS / { nets = 1 }
    /^END NETS/ { nets = 0 }
    nets {
      for (k = 1; k + 2 <= NF; k++) {
        if ($k == "(" && $(k + 2) == "SI" && ($(k + 1) in partner)) {
          $(k + 1) = partner[$(k + 1)]
          moved++
          k += 2
        }
      }
    }
    { print }
    END {
      if (moved != 4) {
        printf "floorplan fault: %d of 4 SI entries moved\n", moved > "/dev/stderr"
        exit 1
      }
    }' "$def"
}

# Drop the spare prefix from the first spare flop, which leaves a plain flop off the chains
plain_flop() {
  local def=$1
  local name
  name=$(awk '/^COMPONENTS /{inside = 1} inside && $1 == "-" && $2 ~ /^spare_.*_dff$/ {print $2; exit}' "$def")
  if [ -z "$name" ]; then
    echo "floorplan fault: no spare flop in $def" >&2
    return 1
  fi
  echo "floorplan fault: $name becomes ${name#spare_}" >&2
  sed -E "s/([ (])$name( )/\1${name#spare_}\2/g" "$def"
}

# Expect the floorplan check to fail on a damaged copy of the DEF
# The first copy mirrors the first bank, so that its pins turn away from their channel; the
# second moves rst_n to the south edge; the third interleaves two gate groups in the chains; the
# fourth renames a spare flop, so that a plain flop without the spare prefix is left unscanned. A
# copy shows nothing when the undamaged DEF already fails with its message, so that counts as a
# failure too.
floorplan_faults() {
  local def=$OUT/plane_decoder/3_cts.def folder=$OUT/floorplan_fault
  local result=0
  $CI_MAKE cts-def-plane_decoder || return 1
  mkdir -p "$folder"
  rm -f "$folder"/*.def "$folder"/*.log "$folder/chains.txt"

  # Check the undamaged DEF for its chain listing and its own failures
  echo "floorplan fault: checking the undamaged DEF"
  check_floorplan "$def" "$folder/chains.txt" > "$folder/undamaged.log" 2>&1
  tail -n 1 "$folder/undamaged.log"

  sed -E '0,/fakeram_256x128 \+ (FIXED|PLACED) /{/fakeram_256x128 \+ (FIXED|PLACED) /{s/\) FN ;/) N ;/;t;s/\) N ;/) FN ;/}}' \
    "$def" > "$folder/bank_turned.def"
  sed -E '/^ *- rst_n \+ NET/,/PLACED/s/PLACED \( ([0-9]+) [0-9]+ \) [A-Z]+ ;/PLACED ( \1 42 ) N ;/' \
    "$def" > "$folder/port_south.def"
  if [ -s "$folder/chains.txt" ]; then
    swap_scan_flops "$def" "$folder/chains.txt" > "$folder/scan_swapped.def" || rm -f "$folder/scan_swapped.def"
  fi
  plain_flop "$def" > "$folder/flop_unscanned.def" || rm -f "$folder/flop_unscanned.def"

  for fault in "bank_turned:FAIL bank channel" "port_south:FAIL port edge" "scan_swapped:FAIL scan groups" \
    "flop_unscanned:FAIL scan flops"; do
    local name=${fault%%:*} expected=${fault#*:}
    if [ ! -s "$folder/$name.def" ]; then
      echo "floorplan fault $name: no damaged copy was made"
      result=1
      continue
    fi
    if grep -q -F "$expected" "$folder/undamaged.log"; then
      echo "floorplan fault $name: the undamaged DEF already fails with $expected"
      result=1
      continue
    fi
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
  if [ "$result" -eq 0 ]; then echo "floorplan fault: all four damaged copies rejected"; fi
  return $result
}

# Layout lane
# These steps share the partition's build folder, so they stay in one lane and run in order.
build_lane() {
  step place-plane_decoder place_partition
  step cts-plane_decoder --needs place-plane_decoder $CI_MAKE cts-plane_decoder
  step equivalence-plane_decoder --needs place-plane_decoder $CI_MAKE equivalence-plane_decoder
  step equivalence-cts-plane_decoder --needs cts-plane_decoder $CI_MAKE equivalence-cts-plane_decoder
  step equivalence-cts-fault --needs cts-plane_decoder $CI_MAKE equivalence-cts-fault
  step early-plane_decoder --needs place-plane_decoder early_partition
  step views-plane_decoder --needs cts-plane_decoder $CI_MAKE views
  step early-compositor --needs place-plane_decoder early_top
  step floorplan-plane_decoder --needs cts-plane_decoder floorplan_partition
  step floorplan-fault --needs cts-plane_decoder floorplan_faults
  step hold-breakdown-fault --needs cts-plane_decoder $CI_MAKE ci-hold-breakdown
}

# Bench lane
bench_lane() {
  local level
  for level in plane_decoder compositor; do
    step signoff-$level signoff_run signoff/$level.toml --only lock,design,bench \
      --out "$OUT/signoff/$level" -j "$CI_BENCH_THREADS"
  done
  for level in plane_decoder compositor; do
    step coverage-$level signoff_run signoff/$level.toml --only coverage \
      --out "$OUT/signoff/$level.coverage" -j "$CI_BENCH_THREADS"
  done
  step xprop $CI_MAKE xprop CHECK_THREADS="$CI_BENCH_THREADS"
  step xprop-fault $CI_MAKE xprop-fault CHECK_THREADS="$CI_BENCH_THREADS"
}

# Mutant lanes
mutant_lane() {
  local level=$1 threads=$2
  step mutants-$level signoff_run signoff/$level.toml --only mutants \
    --out "$OUT/signoff/$level.mutants" -j "$threads"
}

# Partition mutant lane, then the formal proofs of surviving mutants and their negative runs
partition_mutant_lane() {
  mutant_lane plane_decoder "$1"
  step mutant-proofs $CI_MAKE mutant-proofs CHECK_THREADS="$1"
  step mutant-proofs-fault $CI_MAKE negative-mutant-proofs CHECK_THREADS="$1"
}

# Start one lane once the running lanes leave room for its threads
declare -A lane_name lane_threads
busy=0
lane_failures=0
start_lane() {
  local threads=$1 name=$2
  shift 2
  while [ "$busy" -gt 0 ] && [ $((busy + threads)) -gt "$CI_CORES" ]; do
    end_lane
  done
  say "lane $name: $threads threads"
  "$@" &
  lane_name[$!]=$name
  lane_threads[$!]=$threads
  busy=$((busy + threads))
}

# Wait for any lane to end and give back its threads
# A lane that ends early leaves its later steps without a result, so it counts as a failure.
end_lane() {
  local pid status
  wait -n -p pid
  status=$?
  if [ "$status" -ne 0 ]; then
    say "lane ${lane_name[$pid]} ended early (exit $status)"
    lane_failures=$((lane_failures + 1))
  fi
  busy=$((busy - lane_threads[$pid]))
  unset "lane_name[$pid]" "lane_threads[$pid]"
}

start_time=$SECONDS

# Run every lane, the longest first
start_lane "$CI_THREADS" layout build_lane
start_lane "$CI_TOP_MUTANT_THREADS" mutants-compositor mutant_lane compositor "$CI_TOP_MUTANT_THREADS"
start_lane "$CI_PARTITION_MUTANT_THREADS" mutants-plane_decoder \
  partition_mutant_lane "$CI_PARTITION_MUTANT_THREADS"
start_lane "$CI_BENCH_THREADS" bench bench_lane
while [ "${#lane_name[@]}" -gt 0 ]; do
  end_lane
done

# Count the steps
passed=$(grep -l -x passed "$RESULTS"/* 2> /dev/null | wc -l)
failed=$(( $(grep -l -x failed "$RESULTS"/* 2> /dev/null | wc -l) + lane_failures ))
echo "ci: wall time $((SECONDS - start_time)) s, at most $CI_CORES threads at once"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
