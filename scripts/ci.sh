#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

verdict() {
  # an open or partial verdict is a pass here; FAIL and ERROR are not
  "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

# Three lanes start side by side on 14 threads: the slice's flow through
# placement (6), the sign-off's function checks (6), and the long simulations
# (2). Once the slice is placed, its lane splits in three, which run beside
# each other: the slice's early sign-off (6), the top's early sign-off from
# the placed slice's views (6), and the checks that read the legalized
# placement (1), since the macro keep-outs mean nothing before legalization.
# By then the function lane has nearly ended. Each lane writes its own count.
placed=build/slice/results/asap7/xchg_slice/base/3_place.odb

layout_lane() {
  step slice_place make place-slice FLOW_CORES=6
  lane slice_early_lane &
  local slice_early_pid=$!
  lane top_early_lane &
  local top_early_pid=$!
  lane placed_lane &
  local placed_pid=$!
  wait $slice_early_pid $top_early_pid $placed_pid
}

slice_early_lane() {
  step slice_early verdict signoff run signoff/xchg_slice.toml --early $placed -j 6
}

top_early_lane() {
  step top_early bash -c "make views-slice FLOW_CORES=6 VIEW_STAGE=3_place && mkdir -p build/slice/views_early && cp build/slice/views/* build/slice/views_early/ && make synth-top FLOW_CORES=6 && signoff run signoff/xchg_top.toml --early build/top/results/asap7/xchg_top/base/1_2_yosys.v -j 6"
}

placed_lane() {
  step floorplan make check-floorplan-slice CHECK_DB=$placed
  step floorplan_bad_input make check-floorplan-bad CHECK_DB=$placed
  step targets make check-targets-slice TARGETS_DB=$placed TARGETS_LIST="slvt utilization scan"
  step targets_bad_input make check-targets-bad BAD_TARGETS_DB=$placed
  step scan_shift make scan-shift-slice NETLIST=3_place
  step scan_shift_bad_input make scan-shift-slice-bad NETLIST=3_place
}

simulation_lane() {
  step occ make occ-test
  step drain_credit_bad_input make drain-credit-bad
  step merge_prediction_bad_input make merge-prediction-bad
  step fourstate make fourstate
  step fourstate_bad_input make fourstate-bad
  step mutant_proofs make mutant-proofs
}

function_lane() {
  step lock signoff lock
  step model make check-model
  step cases_current bash -c 'make cases && git diff --exit-code -- tests/cases'
  step top_function verdict signoff run signoff/xchg_top.toml --only lock,design,bench,mutants,coverage -j 6 --out "$out/signoff_top"
  step slice_function verdict signoff run signoff/xchg_slice.toml --only lock,design,bench,mutants,coverage -j 6 --out "$out/signoff_slice"
}

# Each lane counts in a subshell and leaves its tally in a file.
lane() {
  local name=$1
  passed=0
  failed=0
  "$name" > "$out/lane_$name.txt"
  echo "$passed $failed" > "$out/lane_$name.count"
}

start=$SECONDS
lane layout_lane &
layout_pid=$!
lane simulation_lane &
simulation_pid=$!
lane function_lane &
function_pid=$!
wait $layout_pid $simulation_pid $function_pid
passed=0
failed=0

for name in function_lane simulation_lane layout_lane slice_early_lane top_early_lane placed_lane; do
  cat "$out/lane_$name.txt"
  if [ -f "$out/lane_$name.count" ]; then
    read lane_passed lane_failed < "$out/lane_$name.count"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
  else
    echo "FAIL $name: the lane ended without its count"
    failed=$((failed + 1))
  fi
done
echo "wall time $((SECONDS - start)) s"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
