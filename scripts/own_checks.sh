#!/usr/bin/env bash
# The project's own checks on the final layouts of both levels, for what the
# sign-off command does not measure. Exits 1 on any miss or any check that
# could not run.
set -uo pipefail
cd "$(dirname "$0")/.."
out=${OWN_CHECKS_OUT:-build/own_checks}
rm -rf "$out"
mkdir -p "$out"
# Another slice layout (OWN_CHECKS_SLICE, a folder with its 6_final files) can
# stand in, for an assembly built on an earlier slice
slice=${OWN_CHECKS_SLICE:-build/wdu_slice/results/asap7/wdu_slice/base}
top=build/kericho_wdu/results/asap7/kericho_wdu/base
failed=0

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s, log $out/$name.log)"
    failed=1
  fi
  grep -E "^(PASS|FAIL|INFO|chain|scan shift)" "$out/$name.log" | sed 's/^/  /'
}

# Cell shares, outline, flat timing with the clock figures
check cells env TOP_DB=$top/6_final.odb SLICE_DB=$slice/6_final.odb \
  openroad -exit -no_init -no_splash scripts/check_cells.tcl
check outline env TOP_DB=$top/6_final.odb SLICE_DB=$slice/6_final.odb \
  TOP_CONFIG=flow/kericho_wdu/config.mk SLICE_CONFIG=flow/wdu_slice/config.mk \
  openroad -exit -no_init -no_splash scripts/check_outline.tcl
# Scan shift through every chain of the routed netlists
for level in slice top; do
  database=$slice/6_final.odb
  [[ $level == top ]] && database=$top/6_final.odb
  ODB=$database VERILOG=$out/${level}_final.v openroad -exit -no_init -no_splash \
    scripts/export_netlist.tcl > "$out/${level}_netlist.log" 2>&1 || failed=1
done
check scan_slice python3 scripts/scan_shift.py --netlist $out/slice_final.v --top wdu_slice \
  --clock core_clk --hold chain_in_rst=0 --build $out/scan_slice
check scan_top python3 scripts/scan_shift.py --netlist $out/top_final.v --netlist $out/slice_final.v \
  --top kericho_wdu --clock core_clk --clock ring_clk --hold rst_n=1 --hold ring_rst_n=1 \
  --build $out/scan_top

# Flat timing last, after the hand-off's own flat timing beside it has ended
check flat_timing scripts/flat_timing.sh --slice-db $slice/6_final.odb --out "$out/flat"

if ((failed)); then
  echo "own checks: FAILED"
  exit 1
fi
echo "own checks: passed"
