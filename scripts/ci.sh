#!/usr/bin/env bash
# Checks of every landing: function at both levels, the four-state run, the
# slice flow through placement with its floorplan and scan checks, and early
# sign-off of both levels. The function checks run beside the slice flow.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "CI $name: passed in $((SECONDS - start)) s"
    touch "$logs/$name.passed"
  else
    echo "CI $name: FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 30 "$logs/$name.log"
    touch "$logs/$name.failed"
    return 1
  fi
}

# Function checks, four cores each
run slice_function signoff run signoff/wdu_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out "$logs/slice_function" &
slice_function=$!
run top_function signoff run signoff/kericho_wdu.toml -j 4 --only lock,design,bench,coverage,mutants --out "$logs/top_function" &
top_function=$!

# Slice flow through detailed placement, its checks and early sign-off, then the top
failed=0
run xcheck tests/xcheck/run.sh rtl "$logs/xcheck" || failed=1
run reset_stages python3 tests/reset_stages/check.py rtl || failed=1
run hop_choice tests/cases/hop/run.sh || failed=1
run hold_eco_check tests/cases/hold_eco/run.sh || failed=1
run window_markers tests/cases/window_markers/run.sh || failed=1
run view_arcs tests/cases/view_arcs/run.sh || failed=1
run instance_table tests/cases/instance_table/run.sh || failed=1
run merged_gds tests/cases/merged_gds/run.sh || failed=1
run slew_eco tests/cases/slew_eco/run.sh || failed=1
run slice_flow make slice-ci NUM_CORES=8 || failed=1
run slice_scan make slice-scan || failed=1
run top_early make top-early || failed=1

wait $slice_function || failed=1
wait $top_function || failed=1

grep -h "^SIGNOFF\|^figures" "$logs"/*_function.log || true
passed=$(find "$logs" -maxdepth 1 -name '*.passed' | wc -l)
failures=$(find "$logs" -maxdepth 1 -name '*.failed' | wc -l)
echo "$passed passed, $failures failed"
if ((failed || failures)); then
  echo "CI: FAILED"
  exit 1
fi
echo "CI: passed"
