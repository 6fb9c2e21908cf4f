#!/bin/bash
# Runs the testbench's stress runs, which lie outside sign-off, on revision
# A's RTL and on revision B's patched copy with CTRL.MIN_BASE set, and ends
# with the count of passed and failed runs. Revision B's copy is written by
# make revb-rtl, which make stress runs first.
set -u
cd "$(dirname "$0")/.."
out=build/stress
mkdir -p "$out"

runs=("+test=alternate_streams +seed=1")
for seed in 1 2 3 4 5 6 7 8; do
  runs+=("+test=random_masks +seed=$seed")
done

passed=0
failed=0
for revision in a b; do
  if [ "$revision" = a ]; then
    sources=(-f rtl/veldt_lsu.f)
  else
    sources=(-f build/revb/veldt_lsu.f -DREVISION_B)
    if [ ! -f build/revb/veldt_lsu.f ]; then
      echo "FAIL revision B: build/revb/veldt_lsu.f is missing (run make revb-rtl)"
      failed=$((failed + 1))
      continue
    fi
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
    if [ "$(grep -c '^BENCH PASS' "$out/$name.log")" -eq 1 ] && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
      passed=$((passed + 1))
      echo "PASS $name"
    else
      failed=$((failed + 1))
      echo "FAIL $name: $(grep -m1 'BENCH FAIL' "$out/$name.log")"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
