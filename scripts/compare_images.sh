#!/bin/bash
# With CTRL.MIN_BASE at 0 revision B must leave revision A's L2 image. Runs
# the bench's runs that keep the bit at 0 on revision A1's patched copy,
# which writes revision A's image, and on revision B's patched copy, and compares the IMAGE lines that each prints
# after its flushes. Revision B stops printing where its own cases set the
# bit, so its lines must equal the same number of revision A1's first lines.
# With --bad, revision B's fast_clear run takes another seed, and the
# comparison must fail.
set -u
cd "$(dirname "$0")/.."
out=build/images
mkdir -p "$out"

mode=${1:-}
if [ "$mode" = --bad ]; then
  runs=("+test=fast_clear")
else
  runs=("+test=random +seed=1" "+test=tiles" "+test=registers" "+test=codec" "+test=fast_clear")
fi

for list in build/a1/veldt_lsu.f build/revb/veldt_lsu.f; do
  if [ ! -f "$list" ]; then
    echo "FAIL $list is missing (run make a1-rtl revb-rtl)"
    exit 1
  fi
done
# A build is kept while no source is newer than it.
for revision in a b; do
  # a is revision A1's copy
  if [ "$revision" = a ]; then
    sources=(-f build/a1/veldt_lsu.f)
    design=build/a1/rtl
  else
    sources=(-f build/revb/veldt_lsu.f -DREVISION_B)
    design=build/revb/rtl
  fi
  if [ -x "$out/obj_$revision/bench" ] && [ -z "$(find "$design" tb model -newer "$out/obj_$revision/bench" -type f)" ]; then
    continue
  fi
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module veldt_lsu_tb --Mdir "$out/obj_$revision" -o bench \
    "${sources[@]}" -f tb/veldt_lsu.f > "$out/build_$revision.log" 2>&1; then
    tail -20 "$out/build_$revision.log"
    echo "FAIL revision $revision: the bench did not compile"
    exit 1
  fi
done

passed=0
failed=0
differ=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  other=$run
  if [ "$mode" = --bad ]; then
    other="$run +seed=2"
  fi
  # shellcheck disable=SC2086
  timeout 300 "$out/obj_a/bench" $run +period_ns=0.909 > "$out/a,$name.log" 2>&1
  # shellcheck disable=SC2086
  timeout 300 "$out/obj_b/bench" $other +period_ns=0.909 > "$out/b,$name.log" 2>&1
  grep '^IMAGE ' "$out/a,$name.log" > "$out/a,$name.image"
  grep '^IMAGE ' "$out/b,$name.log" > "$out/b,$name.image"
  lines_a=$(wc -l < "$out/a,$name.image")
  lines_b=$(wc -l < "$out/b,$name.image")
  problem=""
  for revision in a b; do
    if [ "$(grep -c '^BENCH PASS' "$out/$revision,$name.log")" -ne 1 ] || grep -q 'BENCH FAIL' "$out/$revision,$name.log"; then
      problem="revision $revision does not pass: $(grep -m1 'BENCH FAIL' "$out/$revision,$name.log")"
    fi
  done
  if [ -z "$problem" ] && [ "$lines_b" -eq 0 ]; then
    problem="revision B prints no image line"
  elif [ -z "$problem" ] && [ "$lines_b" -gt "$lines_a" ]; then
    problem="revision B prints $lines_b image lines, revision A1 $lines_a"
  elif [ -z "$problem" ] && ! diff <(head -n "$lines_b" "$out/a,$name.image") "$out/b,$name.image" > "$out/$name.diff"; then
    problem="the images differ from line $(grep -m1 '^>' "$out/$name.diff" | cut -d' ' -f3)"
    differ=$((differ + 1))
  fi
  if [ -z "$problem" ]; then
    passed=$((passed + 1))
    echo "PASS $name: $lines_b image lines equal ($lines_a in revision A1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $problem"
  fi
done
echo "$passed passed, $failed failed"

if [ "$mode" = --bad ]; then
  if [ "$differ" -eq 0 ]; then
    echo "the comparison finds no difference in revision B's run of another seed"
    exit 1
  fi
  echo "the comparison fails on revision B's run of another seed, as it must"
  exit 0
fi
[ "$failed" -eq 0 ]
