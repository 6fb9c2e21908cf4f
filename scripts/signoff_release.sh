#!/bin/bash
# Runs the sign-off command with the release bars at every level of both
# revisions, on the results of a whole `make signoff` run, which must come
# first: the release compares each run's figures with runs/signoff.csv, which
# that run recorded, and the tops' levels checks read the slices' runs. The
# release runs write to folders of their own, so that the recorded runs'
# reports stay. An open item fails a release run.
set -u
cd "$(dirname "$0")/.."
SIGNOFF_CORES=${SIGNOFF_CORES:-6}
mkdir -p build/signoff_release
rm -f build/signoff_release/*.result

release() {
  local name=$1
  local log=build/signoff_release/$name.log
  local start=$SECONDS
  if signoff run signoff/$name.toml --release -j "$SIGNOFF_CORES" --out build/signoff/${name}_release > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > build/signoff_release/$name.result
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -15 "$log" | sed 's/^/    /'
    } > build/signoff_release/$name.result
  fi
  cat build/signoff_release/$name.result
}

for name in lsu_slice_a1 lsu_slice_revb veldt_lsu_a1 veldt_lsu_revb; do
  if [ ! -f build/signoff/$name/report.json ]; then
    echo "FAIL $name: no recorded run in build/signoff/$name; run make signoff first" \
      | tee build/signoff_release/$name.result
  fi
done

# In make signoff a slice's run peaked at 24.9 GB on six cores and a top's
# at 29.8 GB on ten, so on a machine of 47 GB every run goes alone, the
# slices first, since the tops' levels checks read their reports.
SIGNOFF_TOP_CORES=${SIGNOFF_TOP_CORES:-10}
release lsu_slice_a1
release lsu_slice_revb
SIGNOFF_CORES=$SIGNOFF_TOP_CORES release veldt_lsu_a1
SIGNOFF_CORES=$SIGNOFF_TOP_CORES release veldt_lsu_revb

passed=$(grep -l '^PASS ' build/signoff_release/*.result | wc -l)
echo "$passed of 4 release runs passed"
[ "$passed" -eq 4 ] && ! grep -q '^FAIL ' build/signoff_release/*.result
