#!/bin/bash
# Rebuilds every level of both revisions from the committed files to GDS,
# revision B's ECOs included, runs the sign-off command on each level and
# the project's own checks, and ends with the count of passed and failed
# steps. Steps that do not read each other's results run side by side.
set -u
cd "$(dirname "$0")/.."
rm -rf build/signoff_all
mkdir -p build/signoff_all
SIGNOFF_CORES=${SIGNOFF_CORES:-6}
# A top is judged with one other job at most beside it, so it takes more cores.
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
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > build/signoff_all/$name.result
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -25 "$log" | sed 's/^/    /'
    } > build/signoff_all/$name.result
  fi
  cat build/signoff_all/$name.result
}

# the slices' sign-off runs, which the tops' levels checks read
slice_signoff() {
  step signoff_slice signoff run signoff/lsu_slice.toml -j "$SIGNOFF_CORES" "${record[@]}"
}
revb_slice() {
  step revb_slice_layout make revb-slice-final
  step signoff_slice_revb signoff run signoff/lsu_slice_revb.toml -j "$SIGNOFF_CORES" "${record[@]}"
}

# the top to GDS, the feed points that follow both grids, and revision B's
# top from revision A's routed top
top_layout() {
  step top_layout make top-final
  step slice_sources bash -c 'make slice-sources && git diff --exit-code signoff/lsu_slice.sources.toml'
  step top_sources bash -c 'make top-sources && git diff --exit-code signoff/veldt_lsu.sources.toml'
}

# the project's own checks on the routed databases and the RTL of both
# revisions, and the pin-for-pin comparison of the two slice abstracts
own_checks() {
  step floorplan_slice make ci-check-floorplan
  step floorplan_top make check-floorplan-top
  step floorplan_routed make check-floorplan-routed
  step flat_timing make flat-timing
  step scan_shift make scan-shift
  step fourstate make fourstate
  step stress make stress
  step revb_floorplan make revb-check-floorplan
  step revb_flat_timing make flat-timing FLAT_TOP=build/revb/veldt_lsu FLAT_BLOCK=build/revb/lsu_slice \
    FLAT_TIMING=build/revb/flat_timing
  step revb_scan_shift make scan-shift SCAN_SLICE_NETLIST=build/revb/lsu_slice/6_final.v \
    SCAN_TOP_NETLIST=build/revb/veldt_lsu/6_final.v SCAN_BUILD=build/revb/hscan
  step revb_fourstate make revb-fourstate
  step compare_abstracts make compare-abstracts
  step compare_abstracts_bad_input make compare-abstracts-bad
}

# revision A's slice to GDS and its views, which the top places and
# revision B's ECO starts from
step slice_layout make slice-final

slice_signoff &
revb_slice &
top_layout &
wait

# One top's sign-off run takes about 20 GB, so the tops are judged one after
# the other; two side by side were ended by the out-of-memory killer on a
# 47 GB machine (run record Tenth pass). Revision B's top is built from
# revision A's final top while revision A's run goes on.
step signoff_top signoff run signoff/veldt_lsu.toml -j "$SIGNOFF_TOP_CORES" "${record[@]}" &
{
  step revb_top_layout make revb-top-final
  own_checks
} &
wait
step signoff_top_revb signoff run signoff/veldt_lsu_revb.toml -j "$SIGNOFF_TOP_CORES" "${record[@]}"

echo
passed=$(grep -l '^PASS ' build/signoff_all/*.result | wc -l)
failures=$(grep -l '^FAIL ' build/signoff_all/*.result | xargs -r -n1 basename | sed 's/\.result$//')
failed=$(echo -n "$failures" | grep -c . || true)
if [ "$failed" -gt 0 ]; then
  echo "failed steps:" $failures
fi
echo "$passed passed, $failed failed"

# a step that left no result failed
expected=$(grep -c -E '^ *step [a-z_]+ ' "$0")
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "$((expected - passed - failed)) of $expected steps left no result"
  exit 1
fi
[ "$failed" -eq 0 ]
