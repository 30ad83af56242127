#!/usr/bin/env bash
# BIST runs of the top-level bench on a gate-level build
# usage: run_bist.sh SIM_DIR LABEL FAULT_PLUSARGS
set -u
sim_dir=$1
label=$2
fault_args=$3
bench=$sim_dir/obj/Vxchg_tb
failed=0

if [ ! -x "$bench" ]; then
  echo "FAIL: no bench binary $bench"
  exit 1
fi

bench_passed() {
  grep -q "^BENCH PASS" "$1" && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$1"
}

# Clean run, all 80 macros
log=$sim_dir/bist.log
"$bench" +test=bist +seed=5 +period_ns=0.943 > "$log" 2>&1
if bench_passed "$log"; then
  echo "PASS bist ($label): $(grep -m1 '^BIST_STATUS' "$log")"
else
  echo "FAIL bist ($label), see $log"
  grep -m5 -E "^error|BENCH FAIL|%Error" "$log"
  failed=1
fi

# Injected fault, which the TAP must report with its macro and address
log=$sim_dir/bist_fault.log
# shellcheck disable=SC2086
"$bench" +test=bist_fault +seed=6 +period_ns=0.943 $fault_args > "$log" 2>&1
armed=$(grep -c "stuck at 0" "$log")
if [ "$armed" -ne 1 ]; then
  echo "FAIL bist_fault ($label): the fault armed $armed macros instead of one ($fault_args)"
  failed=1
elif bench_passed "$log"; then
  echo "PASS bist_fault ($label): $(grep -m1 'stuck at 0' "$log")"
  echo "  $(grep -m1 '^BIST_STATUS' "$log")"
else
  echo "FAIL bist_fault ($label), see $log"
  grep -m5 -E "^error|BENCH FAIL|%Error" "$log"
  failed=1
fi

# A stuck cell in every macro, so each of the 80 must be in the simulation
log=$sim_dir/bist_faults.log
"$bench" +test=bist_faults +seed=11 +period_ns=0.943 +bist_fault_inst=mem +bist_fault_addr=37 +bist_fault_bit=5 \
  > "$log" 2>&1
armed=$(grep -c "stuck at 0" "$log")
if [ "$armed" -ne 80 ]; then
  echo "FAIL bist_faults ($label): $armed macros armed instead of 80, see $log"
  failed=1
elif bench_passed "$log"; then
  echo "PASS bist_faults ($label): 80 macros armed"
  echo "  $(grep -m1 '^BIST_STATUS' "$log")"
else
  echo "FAIL bist_faults ($label), see $log"
  grep -m5 -E "^error|BENCH FAIL|%Error" "$log"
  failed=1
fi

exit $failed
