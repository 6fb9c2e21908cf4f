#!/bin/bash
# Rebuilds every level from the committed files to GDS, runs the sign-off
# command on each level and the project's own checks, and ends with the
# count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# both levels to GDS, the slice first since the top places its views
step slice_layout make slice-final
step top_layout make top-final

# The slice's feed points follow the top's grid, and must match the
# committed list that its sign-off run reads.
step slice_sources bash -c 'make slice-sources && git diff --exit-code signoff/lsu_slice.sources.toml'
step top_sources bash -c 'make top-sources && git diff --exit-code signoff/veldt_lsu.sources.toml'

# the sign-off command, slice before top, since the top's levels check reads the slice's run
step signoff_slice signoff run signoff/lsu_slice.toml
step signoff_top signoff run signoff/veldt_lsu.toml

# the project's own checks
step floorplan_slice make ci-check-floorplan
step floorplan_top make check-floorplan-top
step floorplan_routed make check-floorplan-routed
step flat_timing make flat-timing
step scan_shift make scan-shift
step fourstate make fourstate
step stress make stress

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
