#!/usr/bin/env bash
# One BIST run per macro with a stuck cell in that macro alone
# usage: bist_sweep.sh SIM_DIR LABEL JOBS
set -u
sim_dir=$1
label=$2
jobs=$3
bench=$sim_dir/obj/Vxchg_tb

if [ ! -x "$bench" ]; then
  echo "FAIL: no bench binary $bench"
  exit 1
fi
mkdir -p "$sim_dir/sweep"

# Instance patterns, in the engines' macro order
patterns=()
for slice in 0 1 2 3; do
  for lane in 0 1 2 3 4 5 6 7; do
    for slot in 0 1; do
      patterns+=("u_slice$slice.u_lane_mem_${lane}_$slot")
    done
  done
  patterns+=("u_slice$slice.u_null_mem" "u_slice$slice.u_heap_mem_0" "u_slice$slice.u_heap_mem_1")
done
for bank in 0 1 2 3; do
  patterns+=("u_pp_mem_$bank")
done
expected=80
# BIST_SWEEP_PATTERNS (spaces between) names a subset: one macro in each
# slice and one of the top's in the sign-off run. Each must be one of the 80.
if [ -n "${BIST_SWEEP_PATTERNS:-}" ]; then
  subset=()
  for pattern in $BIST_SWEEP_PATTERNS; do
    if ! printf '%s\n' "${patterns[@]}" | grep -qx "$pattern"; then
      echo "FAIL: $pattern is no macro of the BIST engines"
      exit 1
    fi
    subset+=("$pattern")
  done
  patterns=("${subset[@]}")
  expected=${#patterns[@]}
fi

run_one() {
  local bench=$1 folder=$2 pattern=$3
  local log=$folder/$pattern.log
  "$bench" +test=bist_faults +seed=11 +period_ns=0.943 +bist_fault_inst="$pattern" \
    +bist_fault_addr=37 +bist_fault_bit=5 > "$log" 2>&1
  if [ "$(grep -c 'stuck at 0' "$log")" -eq 1 ] && grep -q "^BENCH PASS" "$log" \
    && ! grep -qE "BENCH FAIL|%Error" "$log"; then
    echo "PASS $pattern"
  else
    echo "FAIL $pattern (see $log)"
  fi
}
export -f run_one

printf '%s\n' "${patterns[@]}" \
  | xargs -P "$jobs" -I{} bash -c 'run_one "$0" "$1" "$2"' "$bench" "$sim_dir/sweep" {} \
  | sort > "$sim_dir/sweep/results.txt"

passed=$(grep -c "^PASS" "$sim_dir/sweep/results.txt")
grep "^FAIL" "$sim_dir/sweep/results.txt"
echo "bist sweep ($label): $passed of ${#patterns[@]} macros report their own stuck cell"
[ "$passed" -eq "$expected" ] && [ "${#patterns[@]}" -eq "$expected" ] && [ "$expected" -gt 0 ]
