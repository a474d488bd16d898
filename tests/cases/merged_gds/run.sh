#!/usr/bin/env bash
# Merged GDS check on generated layouts: the good one must pass, each bad one
# must fail on exactly the checks named, with the message given
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
check=$root/scripts/check_merged_gds.py

# Tools
if [ -z "${PYTHON_EXE:-}" ]; then
  echo "FAIL setup: PYTHON_EXE is not set"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! "$PYTHON_EXE" -c "import klayout.db" > /dev/null 2>&1; then
  echo "FAIL setup: $PYTHON_EXE cannot import klayout.db"
  echo "0 passed, 1 failed"
  exit 1
fi

out=$(mktemp -d "${TMPDIR:-/tmp}/merged_gds.XXXXXX")
trap 'rm -rf "$out"' EXIT
if ! "$PYTHON_EXE" "$here/make_cases.py" "$out"; then
  echo "FAIL setup: make_cases.py did not write the cases"
  echo "0 passed, 1 failed"
  exit 1
fi

# Each case: name, checks that must fail (comma-separated), a line that must be printed,
# and the input with extra options when it is not NAME.gds
cases=(
  "good||verdict: PASS"
  "missing_slice|instances kericho_wdu/wdu_slice|FAIL instances kericho_wdu/wdu_slice: 7 of wdu_slice under kericho_wdu, expected 8"
  "missing_sram|instances wdu_slice/fakeram_256x64|FAIL instances wdu_slice/fakeram_256x64: 1 of fakeram_256x64 under wdu_slice, expected 2"
  "empty_sram|content fakeram_256x128|FAIL content fakeram_256x128: empty, no shapes in the cell or below"
  "empty_slice|content fakeram_256x128,content fakeram_256x64,content wdu_slice,instances wdu_slice/fakeram_256x128,instances wdu_slice/fakeram_256x64|FAIL content wdu_slice: empty, no shapes in the cell or below"
  "wrong_top|instances kericho_wdu/wdu_slice,top|FAIL top: no cell kericho_wdu; top cells: kericho_wdu_old"
  "ghost_sram|content fakeram_256x64|FAIL content fakeram_256x64: ghost, only marker or pin-label shapes on 40/2 40/251 100/0"
  "abstract_sram|content fakeram_256x128|FAIL content fakeram_256x128: abstract, drawn on 19/0 20/0 30/0 40/0 but no device layer"
  "stray_top|top|FAIL top: stray top cells beside kericho_wdu (1): wdu_slice_unplaced"
  "not_gds|read|FAIL read: $out/not_gds.gds:"
  "empty_sram_no_layout||PASS content fakeram_256x128: empty, accepted|empty_sram.gds --no-layout fakeram_256x128"
  "missing_sram_no_layout|instances wdu_slice/fakeram_256x64|FAIL instances wdu_slice/fakeram_256x64: 1 of|missing_sram.gds --no-layout fakeram_256x64"
  "empty_slice_no_layout|content fakeram_256x128,content fakeram_256x64,content wdu_slice,instances wdu_slice/fakeram_256x128,instances wdu_slice/fakeram_256x64|FAIL content wdu_slice: empty|empty_slice.gds --no-layout fakeram_256x128 --no-layout fakeram_256x64"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected line input <<< "$entry"
  read -r file options <<< "${input:-$name.gds}"
  log=$out/$name.log
  # shellcheck disable=SC2086
  timeout 300 "$PYTHON_EXE" "$check" "$out/$file" $options > "$log" 2>&1
  status=$?
  seen=$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$log" | LC_ALL=C sort | paste -sd, -)
  problems=()
  if [ -z "$expected" ]; then
    [ "$status" = 0 ] || problems+=("exit $status, expected 0")
    grep -qx "verdict: PASS, [0-9]* checks passed" "$log" || problems+=("no PASS verdict")
  else
    [ "$status" = 1 ] || problems+=("exit $status, expected 1")
    grep -q "^verdict: FAIL" "$log" || problems+=("no FAIL verdict")
  fi
  [ "$seen" = "$expected" ] || problems+=("failed checks '${seen}', expected '${expected}'")
  grep -qF -- "$line" "$log" || problems+=("no line '$line'")

  if [ ${#problems[@]} = 0 ]; then
    echo "PASS $name: $(grep -m1 -F -- "$line" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $(printf '%s; ' "${problems[@]}")"
    sed 's/^/  /' "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
