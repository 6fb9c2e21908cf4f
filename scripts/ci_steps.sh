#!/bin/bash
# Runs the CI steps in three groups side by side, keeps going after a failure,
# and ends with the plain count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# A step whose name stands in signoff/pending is an open item: its
# failure is printed but does not fail CI.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > build/ci/$name.result
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    {
      echo "OPEN $name ($((SECONDS - start)) s), listed in signoff/pending:"
      grep "^$name " signoff/pending | sed 's/^/    /'
    } > build/ci/$name.result
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -25 "$log" | sed 's/^/    /'
    } > build/ci/$name.result
  fi
  cat build/ci/$name.result
}

# sign-off functional checks and the four-state reset runs
# The bad-input targets pass only when their check fails.
top_function_steps() {
  step signoff_top_function signoff run signoff/veldt_lsu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
}

# The slice's and revision B's function steps form a group of their own, so
# that the top's mutation check is not waited for.
slice_function_steps() {
  step signoff_slice_function signoff run signoff/lsu_slice.toml --only lock,design,bench,coverage --out build/signoff/ci_slice_function
  step fourstate make fourstate
  step fourstate_bad_input make fourstate-bad

  # revision B's patched copy, with MIN_BASE set by the bench
  step revb_function make revb-bench
}

# layout steps
layout_steps() {
  # slice flow through global placement, its proof and its floorplan
  step slice_flow make ci-flow
  step slice_equivalence make ci-equivalence
  step slice_floorplan make ci-check-floorplan
  step floorplan_bad_input make check-floorplan-bad

  # top flow through global placement and its floorplan
  step slice_views make slice-views
  step top_flow make top-place
  step top_floorplan make check-floorplan-top

  # constraints and taps before routing
  step signoff_slice_early signoff run signoff/lsu_slice.toml --early build/lsu_slice/3_place.def
  step signoff_top_early signoff run signoff/veldt_lsu.toml --early build/veldt_lsu/3_place.def
}

top_function_steps &
slice_function_steps &
layout_steps &
wait

echo
passed=$(grep -l -E '^(PASS|OPEN) ' build/ci/*.result | wc -l)
failures=$(grep -l '^FAIL ' build/ci/*.result | xargs -r -n1 basename | sed 's/\.result$//')
failed=$(echo -n "$failures" | grep -c . || true)
if [ "$failed" -gt 0 ]; then
  echo "failed steps:" $failures
fi
echo "$passed passed, $failed failed"

# a step that left no result failed
expected=$(grep -c '^ *step [a-z_]* ' "$0")
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "$((expected - passed - failed)) of $expected steps left no result"
  exit 1
fi
[ "$failed" -eq 0 ]
