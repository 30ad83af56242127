#!/usr/bin/env bash
# Full build to GDS at both levels, sign-off of each level and the project's own checks.
# Takes hours. Every step runs, and the closing count and the stage table say what failed.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
# Thread counts of the recorded release run. The slice's flow and the top's
# route run side by side (8 + 6), as do the top's ECO and the slice's
# sign-off (6 + 6); the top's sign-off runs alone.
threads=${THREADS:-8}
top_threads=${TOP_THREADS:-6}
signoff_threads=${SIGNOFF_THREADS:-6}
top_signoff_threads=${TOP_SIGNOFF_THREADS:-10}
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
skipped() {
  [[ $skip == *",$1,"* ]]
}

record() {
  local name=$1 status=$2 seconds=$3 count=$4
  printf "%s\t%s\t%s\t%s\n" "$name" "$status" "$seconds" "$count" >> "$stages"
  if [ "$status" = PASS ]; then
    echo "PASS $name ($seconds s)"
  else
    echo "FAIL $name ($seconds s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/    /'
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
step slice_views "$threads" make views-slice-final FLOW_CORES=1 VIEWS_IN_THREADS=$threads

# The top's GDS merges the routed slice; its ECO stage runs beside the slice's
# sign-off, which the top's verdict reads.
finish top_route
step top_final "$top_threads" make final-top FLOW_CORES=$top_threads
start_step top_eco "$top_threads" make eco-top FLOW_CORES=$top_threads
# Each level's sign-off records its figures in runs/signoff.csv (--record),
# which the run's record commits: a rebuilt layout moves them.
step slice_signoff "$signoff_threads" signoff run signoff/xchg_slice.toml --record -j $signoff_threads
step slice_signoff_bist "$signoff_threads" signoff run signoff/xchg_slice_bist.toml --only power,ir \
  -j $signoff_threads --out build/signoff/xchg_slice_bist
finish top_eco

step top_signoff "$top_signoff_threads" signoff run signoff/xchg_top.toml --record -j $top_signoff_threads
# The second ECO round is a guard. Where the first round's sign-off does not
# end in SIGNOFF PASS (FAIL, or OPEN on a pending row, which exits 0), it
# reads that sign-off's own extraction of the eco variant (make eco2-top),
# and the top is signed off again. The first sign-off's row then stays a
# miss in the stage table, and the closing count fails the run.
first_round_missed=0
if ! skipped top_eco2 && ! skipped top_signoff && ! grep -q "^SIGNOFF PASS" "$out/top_signoff.log"; then
  first_round_missed=1
  if grep -q "^top_signoff	PASS" "$stages"; then
    printf "top_signoff_first_round\tFAIL\t0\t0\n" >> "$stages"
  fi
  step top_eco2 "$top_threads" make eco2-top FLOW_CORES=$top_threads
  step top_signoff_eco2 "$top_signoff_threads" signoff run signoff/xchg_top.toml --record -j $top_signoff_threads
  # A third round (make eco3-top) on the second's sign-off extraction, for
  # hold and slew that the second round's route left
  if ! grep -q "^SIGNOFF PASS" "$out/top_signoff_eco2.log"; then
    step top_eco3 "$top_threads" make eco3-top FLOW_CORES=$top_threads
    step top_signoff_eco3 "$top_signoff_threads" signoff run signoff/xchg_top.toml --record -j $top_signoff_threads
  fi
fi

# Own checks on the final netlists and databases, and the views for
# integration, in four lanes side by side
lane_power() {
  step top_signoff_bist 4 signoff run signoff/xchg_top_bist.toml --only power,ir \
    -j 4 --out build/signoff/xchg_top_bist
}
lane_views() {
  step handoff 4 make handoff HANDOFF_JOBS=4
  step view_check_slice 2 make view-check-slice
  step view_check_top 2 make view-check-top
}
lane_timing() {
  step flat_timing 3 make flat-timing
  step hold_buffers_slice 3 make hold-buffers-slice
  step hold_buffers_top 3 make hold-buffers-top
  step targets_slice 1 make check-targets-slice
  step targets_top 1 make check-targets-top
}
lane_gates() {
  step bist_netlist_top 1 make bist-netlist-top NETLIST=6_final
  step bist_faults_top 2 make bist-faults-top NETLIST=6_final GATE_THREADS=2
  step scan_shift_slice 1 make scan-shift-slice NETLIST=6_final
  step scan_shift_top 1 make scan-shift-top NETLIST=6_final
  step fourstate 1 make fourstate
  step mutant_proofs 1 make mutant-proofs
}
lane_power > "$out/lane_power.txt" 2>&1 &
power_pid=$!
lane_views > "$out/lane_views.txt" 2>&1 &
views_pid=$!
lane_timing > "$out/lane_timing.txt" 2>&1 &
timing_pid=$!
lane_gates > "$out/lane_gates.txt" 2>&1 &
gates_pid=$!
wait $power_pid $views_pid $timing_pid $gates_pid
cat "$out"/lane_power.txt "$out"/lane_views.txt "$out"/lane_timing.txt "$out"/lane_gates.txt

# Each stage counts by its last row, so that a resumed run's new rows
# replace those of the stages that it ran again
read -r passed failed < <(awk -F'\t' '!/^#/ && NR > 1 { last[$1] = $2 }
  END { for (name in last) { if (last[name] == "PASS") p++; else f++ }; print p + 0, f + 0 }' "$stages")
if [ "$first_round_missed" -eq 1 ]; then
  echo "MISS the first top ECO round did not pass sign-off; the guard round ran (top_eco2, top_signoff_eco2)"
fi
echo "$passed passed, $failed failed; stage times in $stages"
column -t -s "$(printf '\t')" "$stages"
[ "$failed" -eq 0 ]
