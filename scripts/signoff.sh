#!/usr/bin/env bash
# Full build to GDS at both levels, sign-off of each level and the project's own checks.
# Takes hours. Every step runs, and the closing count and the stage table say what failed.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=${THREADS:-8}
top_threads=${TOP_THREADS:-6}
signoff_threads=${SIGNOFF_THREADS:-6}
out=build/signoff_run
stages=$out/stages.tsv
# SIGNOFF_SKIP names stages (commas between) that an earlier run of this
# script passed in the same build folder: they are left out, the earlier
# run's stage table is kept, and the new rows are added below it. Every
# other stage runs again, and make redoes only what is not up to date.
skip=",${SIGNOFF_SKIP:-},"
if [ "$skip" = ",," ]; then
  rm -rf "$out"
  mkdir -p "$out"
  printf "stage\tstatus\tseconds\tthreads\n" > "$stages"
else
  if [ ! -f "$stages" ]; then
    echo "SIGNOFF_SKIP given, but no earlier stage table in $stages"
    exit 1
  fi
  printf "# resumed at %s, commit %s, leaving out %s\n" "$(date -u +%FT%TZ)" \
    "$(git rev-parse --short HEAD)" "$SIGNOFF_SKIP" >> "$stages"
fi
passed=0
failed=0

skipped() {
  [[ $skip == *",$1,"* ]]
}

record() {
  local name=$1 status=$2 seconds=$3 count=$4
  printf "%s\t%s\t%s\t%s\n" "$name" "$status" "$seconds" "$count" >> "$stages"
  if [ "$status" = PASS ]; then
    echo "PASS $name ($seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($seconds s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1 count=$2
  shift 2
  if skipped "$name"; then
    echo "SKIP $name (passed in the earlier run)"
    return
  fi
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    record "$name" PASS $((SECONDS - start)) "$count"
  else
    record "$name" FAIL $((SECONDS - start)) "$count"
  fi
}

# Runs a step in the background; finish collects it.
declare -A background_start background_pid background_threads
start_step() {
  local name=$1 count=$2
  shift 2
  if skipped "$name"; then
    echo "SKIP $name (passed in the earlier run)"
    return
  fi
  if skipped "$name"; then
    echo "SKIP $name (passed in the earlier run)"
    return
  fi
  background_start[$name]=$SECONDS
  background_threads[$name]=$count
  "$@" > "$out/$name.log" 2>&1 &
  background_pid[$name]=$!
}

finish() {
  local name=$1
  if skipped "$name"; then
    return
  fi
  if wait "${background_pid[$name]}"; then
    record "$name" PASS $((SECONDS - background_start[$name])) "${background_threads[$name]}"
  else
    record "$name" FAIL $((SECONDS - background_start[$name])) "${background_threads[$name]}"
  fi
}

# The slice through its global route, and its early views, from which the top
# is laid out while the slice's detailed route runs (the abstract is the
# routed slice's; the timing views are the global route's, so the top's ECO
# stage reads the routed slice's views)
step slice_grt "$threads" make grt-slice FLOW_CORES=$threads
step slice_views_early 1 make views-slice-early FLOW_CORES=1
start_step top_route "$top_threads" make route-top FLOW_CORES=$top_threads

# The slice routed, its ECO stage for the last misses, and its views
step slice_layout "$threads" make final-slice FLOW_CORES=$threads
step slice_eco "$threads" make eco-slice FLOW_CORES=$threads
step slice_views 1 make views-slice FLOW_CORES=1 VIEW_STAGE=6_final

# The top's GDS merges the routed slice; its ECO stage runs beside the slice's
# sign-off, which the top's verdict reads.
finish top_route
step top_final "$top_threads" make final-top FLOW_CORES=$top_threads
start_step top_eco "$top_threads" make eco-top FLOW_CORES=$top_threads
step slice_signoff "$signoff_threads" signoff run signoff/xchg_slice.toml -j $signoff_threads
step slice_signoff_bist "$signoff_threads" signoff run signoff/xchg_slice_bist.toml --only power,ir \
  -j $signoff_threads --out build/signoff/xchg_slice_bist
finish top_eco

step top_signoff "$signoff_threads" signoff run signoff/xchg_top.toml -j $signoff_threads
# A second ECO round for the last misses, where the first one's sign-off
# does not end in SIGNOFF PASS (FAIL, or OPEN on a pending row, which exits
# 0 and so reads as a passed stage): it reads that sign-off's own extraction
# of the eco variant (make eco2-top), and the top is signed off again. The
# run's verdict on the top is then the second sign-off's; the first stays in
# the table.
if ! skipped top_eco2 && ! skipped top_signoff && ! grep -q "^SIGNOFF PASS" "$out/top_signoff.log"; then
  step top_eco2 "$top_threads" make eco2-top FLOW_CORES=$top_threads
  step top_signoff_eco2 "$signoff_threads" signoff run signoff/xchg_top.toml -j $signoff_threads
  if grep -q "^SIGNOFF PASS" "$out/top_signoff_eco2.log" && [ "$(grep -c "^top_signoff	FAIL" "$stages")" -gt 0 ]; then
    echo "the top passed after the second ECO round: its first sign-off is not counted as failed"
    failed=$((failed - 1))
  fi
fi
step top_signoff_bist "$signoff_threads" signoff run signoff/xchg_top_bist.toml --only power,ir \
  -j $signoff_threads --out build/signoff/xchg_top_bist

# Own checks on the final netlists and databases
step scan_shift_slice 1 make scan-shift-slice NETLIST=6_final
step scan_shift_top 1 make scan-shift-top NETLIST=6_final
step bist_netlist_top 1 make bist-netlist-top NETLIST=6_final
step bist_faults_top 5 make bist-faults-top NETLIST=6_final GATE_THREADS=5
step fourstate 1 make fourstate
step mutant_proofs 1 make mutant-proofs
step targets_slice 1 make check-targets-slice
step targets_top 1 make check-targets-top
step flat_timing 3 make flat-timing
step hold_buffers_slice 3 make hold-buffers-slice
step hold_buffers_top 3 make hold-buffers-top

# Views for integration from the signed-off databases
step handoff 2 make handoff HANDOFF_JOBS=2

echo "$passed passed, $failed failed; stage times in $stages"
column -t "$stages"
[ "$failed" -eq 0 ]
