#!/bin/bash
# Runs the testbench's stress runs, which lie outside sign-off, on revision
# A1's and revision B's patched copies, revision B's with CTRL.MIN_BASE set,
# and ends with the count of passed and failed runs. make stress runs the
# interleaved streams, whose bounds the bench holds. make stress-load-cost
# runs the loads inserted in them on eight seeds, each held here to two
# cycles a load, and make stress-random-masks the streams to random words
# with random masks on eight seeds, each held here to one store a cycle. The
# copies are written by make a1-rtl and make revb-rtl, which the targets run
# first.
set -u
cd "$(dirname "$0")/.."
mode=${1:-streams}
if [ "$mode" = random_masks ]; then
  out=build/stress_random_masks
  runs=()
  for seed in 1 2 3 4 5 6 7 8; do
    runs+=("+test=random_masks +seed=$seed")
  done
elif [ "$mode" = load_cost ]; then
  out=build/stress_load_cost
  runs=()
  for seed in 1 2 3 4 5 6 7 8; do
    runs+=("+test=load_cost +seed=$seed")
  done
else
  out=build/stress
  runs=("+test=alternate_streams +seed=1")
fi
mkdir -p "$out"

passed=0
failed=0
for revision in a1 b; do
  if [ "$revision" = a1 ]; then
    list=build/a1/veldt_lsu.f
    sources=(-f "$list")
  else
    list=build/revb/veldt_lsu.f
    sources=(-f "$list" -DREVISION_B)
  fi
  if [ ! -f "$list" ]; then
    echo "FAIL revision $revision: $list is missing (run make a1-rtl revb-rtl)"
    failed=$((failed + 1))
    continue
  fi
  obj="$out/obj_$revision"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module veldt_lsu_tb --Mdir "$obj" -o bench \
    "${sources[@]}" -f tb/veldt_lsu.f > "$out/build_$revision.log" 2>&1; then
    tail -20 "$out/build_$revision.log"
    echo "FAIL revision $revision: the bench did not compile"
    failed=$((failed + 1))
    continue
  fi
  for run in "${runs[@]}"; do
    name=$revision,$(echo "$run" | tr -d '+' | tr ' ' ',')
    # shellcheck disable=SC2086
    timeout 300 "$obj/bench" $run +period_ns=0.909 > "$out/$name.log" 2>&1
    grep '^FIGURE' "$out/$name.log" | sed "s/^/revision $revision: /"
    if [ "$(grep -c '^BENCH PASS' "$out/$name.log")" -ne 1 ] || grep -q 'BENCH FAIL' "$out/$name.log"; then
      failed=$((failed + 1))
      echo "FAIL $name: $(grep -m1 'BENCH FAIL' "$out/$name.log")"
      continue
    fi
    if [ "$mode" = random_masks ]; then
      rate=$(awk '$1 == "FIGURE" && $2 == "store_rate_random_masks" { print $3 }' "$out/$name.log")
      if [ -z "$rate" ]; then
        failed=$((failed + 1))
        echo "FAIL $name: no store_rate_random_masks figure"
        continue
      fi
      if awk -v rate="$rate" 'BEGIN { exit !(rate < 1.0) }'; then
        failed=$((failed + 1))
        echo "FAIL $name: $rate stores a cycle, below one store a cycle"
        continue
      fi
    fi
    if [[ $run == *load_cost* ]]; then
      cost=$(awk '$1 == "FIGURE" && $2 == "load_cost_in_streams" { print $3 }' "$out/$name.log")
      if [ -z "$cost" ]; then
        failed=$((failed + 1))
        echo "FAIL $name: no load_cost_in_streams figure"
        continue
      fi
      if awk -v cost="$cost" 'BEGIN { exit !(cost > 2.0) }'; then
        failed=$((failed + 1))
        echo "FAIL $name: $cost cycles a load, above two cycles a load"
        continue
      fi
    fi
    passed=$((passed + 1))
    echo "PASS $name"
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
