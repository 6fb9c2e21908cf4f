#!/bin/bash
# Runs the testbench's stress runs, which lie beyond the specification's
# figures and outside sign-off, and ends with the count of passed and
# failed runs.
set -u
cd "$(dirname "$0")/.."
out=build/stress
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module veldt_lsu_tb --Mdir "$out/obj" -o bench \
  -f rtl/veldt_lsu.f -f tb/veldt_lsu.f > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
for run in "+test=alternate_streams +seed=1"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $run +period_ns=0.909 > "$out/$name.log" 2>&1
  grep '^FIGURE' "$out/$name.log"
  if [ "$(grep -c '^BENCH PASS' "$out/$name.log")" -eq 1 ] && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m1 'BENCH FAIL' "$out/$name.log")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
