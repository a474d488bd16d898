#!/usr/bin/env bash
# Bad databases must make hold_classes exit non-zero with its FAIL line
set -uo pipefail
cd "$(dirname "$0")/../../.."
slice=${SLICE_DB:-build/wdu_slice/results/asap7/wdu_slice/base/6_final.odb}
work=${CASES_OUT:-build/hold_classes_cases}
mkdir -p "$work"
openroad="openroad -no_init -no_splash -exit -threads 1"

# Bad copies
head -c 2000000 "$slice" > "$work/truncated.odb"
printf 'not a database\n' > "$work/text.odb"
STRIP_IN=$slice STRIP_OUT=$work/no_holds.odb $openroad tests/cases/hold_classes/strip_holds.tcl > "$work/strip.log" 2>&1 &&
  grep -q "^removed [1-9]" "$work/strip.log" || { echo "strip: could not write $work/no_holds.odb"; exit 1; }

failed=0
expect() {
  local name=$1 pattern=$2
  shift 2
  env HOLD_OUT="$work/$name" "$@" $openroad scripts/hold_classes.tcl > "$work/$name.log" 2>&1
  local status=$?
  if ((status != 0)) && grep -q "$pattern" "$work/$name.log"; then
    echo "caught $name (exit $status):"
    grep "^FAIL" "$work/$name.log" | sed 's/^/  /'
  else
    echo "MISSED $name (exit $status), see $work/$name.log"
    failed=1
  fi
}
expect truncated "^FAIL hold_classes: slice database .* cannot be read" SLICE_DB=$work/truncated.odb
expect text "^FAIL hold_classes: slice database .* cannot be read" SLICE_DB=$work/text.odb
expect missing "^FAIL hold_classes: SLICE_DB is .*not a file" SLICE_DB=$work/missing.odb
expect no_holds "^FAIL hold_classes: no hold cells in slice" SLICE_DB=$work/no_holds.odb

if ((failed)); then
  echo "hold_classes cases: a bad input passed"
  exit 1
fi
echo "hold_classes cases: every bad input failed"
