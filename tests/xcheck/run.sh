#!/bin/sh
# Four-state run of the top after reset in Icarus Verilog.
# Usage: tests/xcheck/run.sh [RTL folder, default rtl] [build folder, default build/xcheck]
set -e
cd "$(dirname "$0")/../.."
source_root=${1:-rtl}
build=${2:-build/xcheck}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# Design files as the design JSON lists them, taken from the chosen folder
files=$(python3 -c "
import json, sys
names = json.load(open('designs/kericho_wdu.json'))['files']
print(' '.join(sys.argv[1] + name[len('rtl'):] for name in names))
" "$source_root")

iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb \
  "$source_root/models/fakeram_256x128.v" "$source_root/models/fakeram_256x64.v" "$cells" \
  $files tests/xcheck/xcheck_tb.sv > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "XCHECK FAIL: no build"; exit 1; }
vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^XCHECK PASS" "$build/run.log"
