#!/bin/bash
# Cases of scripts/signoff_reuse.py on a made-up report of the committed
# configuration tests/cases/signoff_reuse/reuse_case.toml: a passed run
# whose read file and configuration are unchanged stands, and a run whose
# read file has changed, a failed run, a run with a check left out and a
# configuration changed since the given commit must each be run again.
# Passes only when every case ends as it should.
set -u
cd "$(dirname "$0")/.."
dir=build/signoff_reuse_cases
rm -rf "$dir"
mkdir -p "$dir"
case_dir=tests/cases/signoff_reuse
version=$(signoff --version | awk '{print $2}')
digest=$(sha256sum "$case_dir/read.txt" | awk '{print $1}')
failed=0

# report FILE VERDICT NOT_RUN DIGEST
report() {
  cat > "$1" <<JSON
{"version": "$version", "name": "reuse_case", "verdict": "$2", "release": false,
 "not_run": $3, "checks": {"design": {"status": "pass"}, "lock": {"status": "n/a"}},
 "inputs": {"$case_dir/read.txt": "$4"}}
JSON
}

# expect NAME STATUS TEXT SINCE REPORT
expect() {
  local name=$1 status=$2 text=$3 since=$4 file=$5
  python3 scripts/signoff_reuse.py "$case_dir/reuse_case.toml" "$since" --report "$file" > "$dir/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -q "$text" "$dir/$name.log"; then
    echo "PASS $name: $(cat "$dir/$name.log")"
  else
    echo "FAIL $name: exit $got, expected $status with '$text': $(cat "$dir/$name.log")"
    failed=1
  fi
}

report "$dir/good.json" PASS '[]' "$digest"
expect unchanged 0 "stands: SIGNOFF PASS of reuse_case" HEAD "$dir/good.json"

report "$dir/changed.json" PASS '[]' "0${digest:1}"
expect read_file_changed 1 "read.txt has changed since the earlier run" HEAD "$dir/changed.json"

report "$dir/failed.json" FAIL '[]' "$digest"
expect verdict_fail 1 "has the verdict 'FAIL'" HEAD "$dir/failed.json"

report "$dir/partial.json" PASS '["drc"]' "$digest"
expect check_left_out 1 "left checks out" HEAD "$dir/partial.json"

# the empty tree holds no configuration, so against it the configuration
# has changed, also in a shallow clone
empty=$(git hash-object -t tree /dev/null)
expect configuration_changed 1 "reuse_case.toml differs from its copy at $empty" "$empty" "$dir/good.json"

expect no_report 1 "no readable report" HEAD "$dir/missing.json"

[ "$failed" -eq 0 ]
