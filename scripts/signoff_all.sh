#!/bin/bash
# Rebuilds every level of both revisions from the committed files to GDS,
# with revision A1's and revision B's ECOs on revision A's databases, runs
# the sign-off command on each level of revisions A1 and B and
# the project's own checks, and ends with the count of passed, open and
# failed steps, each with its time and peak memory. A step that fails and
# stands in signoff/pending is open. Steps that do not read each
# other's results run side by side where memory allows.
#
# SIGNOFF_REUSE=COMMIT goes on from a run of COMMIT in the same clone that
# stopped between its sign-off runs: every step runs again, as make and its
# content stamps decide, except a level's sign-off run that passed there
# and that scripts/signoff_reuse.py lets stand, since the command's version,
# every file that its report lists as read and the configuration are
# unchanged. The earlier run's results are kept in build/signoff_all.before.
set -u
cd "$(dirname "$0")/.."
reuse=${SIGNOFF_REUSE:-}
rm -rf build/signoff_all.before
if [ -n "$reuse" ]; then
  git rev-parse --verify -q "$reuse^{commit}" > /dev/null || { echo "SIGNOFF_REUSE=$reuse names no commit"; exit 1; }
  [ -d build/signoff_all ] && mv build/signoff_all build/signoff_all.before
fi
rm -rf build/signoff_all
mkdir -p build/signoff_all
git rev-parse HEAD > build/signoff_all/commit
SIGNOFF_CORES=${SIGNOFF_CORES:-6}
# A top is judged alone, so it takes more cores.
SIGNOFF_TOP_CORES=${SIGNOFF_TOP_CORES:-10}

# SIGNOFF_RECORD=1 writes the runs' figures to runs/signoff.csv, for a run
# that is to be recorded and committed.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi

step() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  local start=$SECONDS
  echo "start $name at $(date -u +%H:%M:%S)" > build/signoff_all/$name.started
  if python3 scripts/peak_memory.py build/signoff_all/$name.peak "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s, peak $(cat build/signoff_all/$name.peak))" > build/signoff_all/$name.result
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    {
      echo "OPEN $name ($((SECONDS - start)) s, peak $(cat build/signoff_all/$name.peak)), listed in signoff/pending:"
      grep "^$name " signoff/pending | sed 's/^/    /'
      tail -12 "$log" | sed 's/^/    /'
    } > build/signoff_all/$name.result
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s, peak $(cat build/signoff_all/$name.peak)), last lines of $log:"
      tail -25 "$log" | sed 's/^/    /'
    } > build/signoff_all/$name.result
  fi
  cat build/signoff_all/$name.result
}

# A level's sign-off run, NAME CONFIG CORES. With SIGNOFF_REUSE, a run that
# passed in the earlier run and that scripts/signoff_reuse.py lets stand is
# not made again, and its result says so.
signoff_step() {
  local name=$1 config=$2 cores=$3
  local before=build/signoff_all.before/$name.result
  local why=build/signoff_all/$name.reuse
  if [ -n "$reuse" ]; then
    if ! grep -q '^PASS ' "$before" 2>/dev/null; then
      echo "run again: $name has no PASS result in the run of $reuse" > "$why"
    elif python3 scripts/signoff_reuse.py "$config" "$reuse" > "$why" 2>&1; then
      echo "PASS $name, the run of $reuse stands: $(head -1 "$before" | cut -d' ' -f3-); $(cat "$why")" \
        > "build/signoff_all/$name.result"
      cat "build/signoff_all/$name.result"
      return
    fi
  fi
  step "$name" signoff run "$config" -j "$cores" "${record[@]}"
}

# A top's power, ir and levels checks read its slice's sign-off report, so a
# top whose slice failed is not run, since it must fail. NAME SLICE CONFIG CORES
top_step() {
  local name=$1 slice=$2
  shift 2
  if grep -q '^PASS ' "build/signoff_all/$slice.result" 2>/dev/null; then
    signoff_step "$name" "$@"
  else
    echo "FAIL $name (not run): $slice did not pass, and the top's levels check reads its report" \
      | tee build/signoff_all/$name.result
  fi
}

# revision A's top to GDS, which revision A1's top keeps to, the feed points
# that follow both grids, revision A1's top and revision B's slice and top
layouts() {
  step top_layout make top-final
  step slice_sources bash -c 'make slice-sources && git diff --exit-code signoff/lsu_slice.sources.toml'
  step top_sources bash -c 'make top-sources && git diff --exit-code signoff/veldt_lsu.sources.toml'
  step a1_top_layout make a1-top-final
  step revb_slice_layout make revb-slice-final
  step revb_top_layout make revb-top-final
}

# the project's own checks on the routed databases and the RTL of both
# revisions, and the pin-for-pin comparison of the two slice abstracts
own_checks() {
  step floorplan_a1 make a1-check-floorplan
  step flat_timing make flat-timing FLAT_TOP=build/a1/veldt_lsu FLAT_BLOCK=build/a1/lsu_slice FLAT_TIMING=build/a1/flat_timing
  step scan_shift make scan-shift SCAN_SLICE_NETLIST=build/a1/lsu_slice/6_final.v \
    SCAN_TOP_NETLIST=build/a1/veldt_lsu/6_final.v SCAN_BUILD=build/a1/hscan
  step fourstate make a1-fourstate
  step stress make stress
  step stress_random_masks make stress-random-masks
  step stress_load_cost make stress-load-cost
  step revb_floorplan make revb-check-floorplan
  step revb_flat_timing make flat-timing FLAT_TOP=build/revb/veldt_lsu FLAT_BLOCK=build/revb/lsu_slice \
    FLAT_TIMING=build/revb/flat_timing
  step revb_scan_shift make scan-shift SCAN_SLICE_NETLIST=build/revb/lsu_slice/6_final.v \
    SCAN_TOP_NETLIST=build/revb/veldt_lsu/6_final.v SCAN_BUILD=build/revb/hscan
  step revb_fourstate make revb-fourstate
  step compare_abstracts make compare-abstracts ABSTRACT_BASE=build/a1/lsu_slice/views
  step compare_abstracts_bad_input make compare-abstracts-bad
}

# The runs are scheduled by memory on a machine of 15 cores and 47 GB. A
# slice's sign-off run peaked at 22.4 to 24.9 GB on six cores and a top's at
# 29.0 to 30.9 GB on ten. Two slice runs beside the top's layout were ended
# by the out-of-memory killer in one run, so the slices' runs go one after
# the other, beside the layouts and then beside the own checks. A top's run
# checks its layout in windows side by side for about its first hour and
# then runs one tool at a time, but its own process holds about 20 GB to
# the end, so a second top's run does not fit beside it, and each top's run
# goes alone. Each step's memory over time is in
# build/signoff_all/NAME.peak.tsv.
step slice_layout make slice-final
step a1_slice_layout make a1-slice-final
step copy_designs make copy-designs

if grep -q '^PASS ' build/signoff_all/a1_slice_layout.result; then
  signoff_step signoff_slice_a1 signoff/lsu_slice_a1.toml "$SIGNOFF_CORES" &
else
  echo "FAIL signoff_slice_a1 (not run): a1_slice_layout did not pass" | tee build/signoff_all/signoff_slice_a1.result
fi
layouts &
wait

if grep -q '^PASS ' build/signoff_all/revb_slice_layout.result; then
  signoff_step signoff_slice_revb signoff/lsu_slice_revb.toml "$SIGNOFF_CORES" &
else
  echo "FAIL signoff_slice_revb (not run): revb_slice_layout did not pass" | tee build/signoff_all/signoff_slice_revb.result
fi
own_checks &
wait

top_step signoff_top_a1 signoff_slice_a1 signoff/veldt_lsu_a1.toml "$SIGNOFF_TOP_CORES"
top_step signoff_top_revb signoff_slice_revb signoff/veldt_lsu_revb.toml "$SIGNOFF_TOP_CORES"

echo
passed=$(grep -l '^PASS ' build/signoff_all/*.result | wc -l)
open=$(grep -l '^OPEN ' build/signoff_all/*.result | wc -l)
failures=$(grep -l '^FAIL ' build/signoff_all/*.result | xargs -r -n1 basename | sed 's/\.result$//')
failed=$(echo -n "$failures" | grep -c . || true)
if [ "$failed" -gt 0 ]; then
  echo "failed steps:" $failures
fi
if [ "$open" -gt 0 ]; then
  echo "open steps, listed in signoff/pending:" $(grep -l '^OPEN ' build/signoff_all/*.result | xargs -n1 basename | sed 's/\.result$//')
fi
echo "$passed passed, $open open, $failed failed"

# a step that left no result failed, and an open step leaves the design
# not signed off
expected=$(grep -c -E '^ *(top_|signoff_)?step [a-z0-9_]+ ' "$0")
if [ $((passed + open + failed)) -ne "$expected" ]; then
  echo "$((expected - passed - open - failed)) of $expected steps left no result"
  exit 1
fi
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
