#!/usr/bin/env bash
# Full build to GDS at both levels, sign-off of each level and the project's own checks.
# Takes hours. Every step runs, and the closing count says what failed.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=${THREADS:-8}
out=build/signoff_run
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

# Layout
step slice_layout make final-slice FLOW_CORES=$threads
step slice_views make views-slice FLOW_CORES=$threads VIEW_STAGE=6_final
step top_layout make final-top FLOW_CORES=$threads

# Sign-off, the slice first because the top reads its verdict
step slice_signoff signoff run signoff/xchg_slice.toml -j $threads
step top_signoff signoff run signoff/xchg_top.toml -j $threads

# Own checks on the final netlists and databases
step scan_shift_slice make scan-shift-slice NETLIST=6_final
step scan_shift_top make scan-shift-top NETLIST=6_final
step bist_netlist_top make bist-netlist-top NETLIST=6_final
step fourstate make fourstate
step targets_slice make check-targets-slice
step targets_top make check-targets-top
step flat_timing make flat-timing

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
