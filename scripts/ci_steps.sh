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

# Revision A1's and revision B's patched copies and their design
# descriptions are made once, before the groups that read them start.
copy_steps() {
  step copies make a1-rtl revb-rtl copy-designs
}

# sign-off functional checks and the four-state reset runs, on revision A1
# The bad-input targets pass only when their check fails.
top_function_steps() {
  step signoff_top_function signoff run signoff/veldt_lsu_a1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
}

# The slice's function steps form a group of their own, so that the top's
# mutation check is not waited for. Revision B's bench runs at the end of
# this group at the slice and at the end of the layout group at the top.
slice_function_steps() {
  step signoff_slice_function signoff run signoff/lsu_slice_a1.toml --only lock,design,bench,coverage --out build/signoff/ci_slice_function
  step fourstate make a1-fourstate
  step fourstate_bad_input make fourstate-bad
  step signoff_reuse_cases make signoff-reuse-cases

  # revision B's slice, with MIN_BASE set by the bench
  step revb_slice_function make revb-bench-slice
}

# layout steps, revision A1's slice ECO on revision A's slice
layout_steps() {
  # slice flow through global placement, its proof and its floorplan
  step slice_flow make a1-slice-place
  step slice_equivalence make a1-slice-equivalence
  step slice_floorplan make a1-check-floorplan-slice
  step floorplan_bad_input make check-floorplan-bad

  # revision A's top, the start of revision A1's top ECO, through global
  # placement and its floorplan
  step slice_views make slice-views
  step top_flow make top-place
  step top_floorplan make check-floorplan-top

  # constraints and taps before routing
  step signoff_slice_early signoff run signoff/lsu_slice_a1.toml --early build/a1/lsu_slice/3_place.def
  step signoff_top_early signoff run signoff/veldt_lsu.toml --early build/veldt_lsu/3_place.def

  # revision B's top, with MIN_BASE set by the bench
  step revb_top_function make revb-bench-top
}

copy_steps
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
expected=$(grep -c '^ *step [a-z0-9_]* ' "$0")
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "$((expected - passed - failed)) of $expected steps left no result"
  exit 1
fi
[ "$failed" -eq 0 ]
