#!/usr/bin/env bash
# Spoiled copies of the databases of one stage (default 6_final) must fail check_cells and check_outline
set -uo pipefail
cd "$(dirname "$0")/../../.."
stage=${1:-6_final}
slice=build/wdu_slice/results/asap7/wdu_slice/base/$stage.odb
top=build/kericho_wdu/results/asap7/kericho_wdu/base/$stage.odb
work=build/cells/$stage
mkdir -p "$work"
openroad="openroad -no_init -no_splash -exit -threads 4"

# Bad copies
spoil() {
  SPOIL=$1 SPOIL_IN=$2 SPOIL_OUT=$work/bad_$1.odb $openroad tests/cases/cells/spoil.tcl > "$work/spoil_$1.log" 2>&1 ||
    { echo "spoil $1: could not write $work/bad_$1.odb"; exit 1; }
}
spoil hold "$slice"
spoil slvt "$slice"
spoil move "$top"

# Each case must exit non-zero and print its FAIL line
failed=0
expect() {
  local name=$1 pattern=$2 script=$3
  shift 3
  env "$@" $openroad "scripts/$script.tcl" > "$work/$name.log" 2>&1
  local status=$?
  if ((status != 0)) && grep -q "$pattern" "$work/$name.log"; then
    echo "caught $name (exit $status):"
    grep "^FAIL" "$work/$name.log" | sed 's/^/  /'
  else
    echo "MISSED $name (exit $status), see $work/$name.log"
    failed=1
  fi
}
outline="TOP_CONFIG=flow/kericho_wdu/config.mk SLICE_CONFIG=flow/wdu_slice/config.mk"
expect hold_slice "^FAIL hold_area: slice" check_cells SLICE_DB=$work/bad_hold.odb
expect hold_flat "^FAIL hold_area: flat" check_cells TOP_DB=$top SLICE_DB=$work/bad_hold.odb
expect slvt_slice "^FAIL slvt_share: slice" check_cells SLICE_DB=$work/bad_slvt.odb
expect slvt_flat "^FAIL slvt_share: flat" check_cells TOP_DB=$top SLICE_DB=$work/bad_slvt.odb
expect no_database "^FAIL setup" check_cells SLICE_DB=$work/missing.odb
expect no_slice_instance "^FAIL setup" check_cells TOP_DB=$top SLICE_DB=$top
expect moved_slices "^FAIL east_margin" check_outline $outline TOP_DB=$work/bad_move.odb SLICE_DB=$slice
expect slice_utilization "^FAIL slice_utilization" check_outline $outline TOP_DB=$top SLICE_DB=$work/bad_hold.odb
expect no_config "^FAIL setup" check_outline TOP_CONFIG=flow/kericho_wdu/missing.mk SLICE_CONFIG=flow/wdu_slice/config.mk \
  TOP_DB=$top SLICE_DB=$slice

if ((failed)); then
  echo "cells cases: a bad input passed"
  exit 1
fi
echo "cells cases: every bad input failed"
