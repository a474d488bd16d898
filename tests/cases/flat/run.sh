#!/usr/bin/env bash
# Flat timing checks against bad inputs: every case must fail, on the checks named
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${FLAT_BAD_OUT:-$root/build/flat/bad}
top_netlist=${FLAT_TOP_NETLIST:-$root/build/flat/netlist/kericho_wdu.v}
slice_netlist=${FLAT_SLICE_NETLIST:-$root/build/flat/netlist/wdu_slice.v}
top_spef=${FLAT_TOP_SPEF:-}
slice_spef=${FLAT_SLICE_SPEF:-}
sdc=$root/constraints/kericho_wdu.sdc

python3 "$root/tests/cases/flat/make_bad_cases.py" --top-netlist "$top_netlist" --slice-netlist "$slice_netlist" \
  --sdc "$sdc" ${slice_spef:+--slice-spef "$slice_spef"} --out "$out" || exit 1

# Each case: name, expected failing checks, then the settings of its session
cases=(
  "late_tap|clock/insertion clock/skew clock/taps hop/u_slice2->u_slice3/hold|FLAT_TOP_NETLIST=$out/kericho_wdu_late_tap.v"
  "late_tap_fast|clock/taps|FLAT_TOP_NETLIST=$out/kericho_wdu_late_tap.v FLAT_CORNER=fast"
  "late_tap_typical|clock/taps|FLAT_TOP_NETLIST=$out/kericho_wdu_late_tap.v FLAT_CORNER=typical"
  "stopped_clock|clocked clock/flops|FLAT_TOP_NETLIST=$out/kericho_wdu_stopped_clock.v"
  "unknown_cell|link check_setup derates|FLAT_SLICE_NETLIST=$out/wdu_slice_unknown_cell.v FLAT_SDC=$out/kericho_wdu_bad.sdc"
  "held_gate|clock_gates clocked|FLAT_MODE=shift FLAT_SDC=$out/kericho_wdu_held_gate.sdc"
  "missing_spef|flat_timing|FLAT_SPEF= FLAT_TOP_SPEF=$out/missing.spef FLAT_SLICE_SPEF=$out/missing.spef"
)
if [ -n "$top_spef" ] && [ -n "$slice_spef" ]; then
  cases+=("half_spef|annotation|FLAT_SPEF= FLAT_TOP_SPEF=$top_spef FLAT_SLICE_SPEF=$out/wdu_slice_half.spef")
fi

# Four sessions at a time, one thread each
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected settings <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  mkdir -p "$out/$name"
  (
    env FLAT_CORNER=slow FLAT_MODE=func FLAT_SPEF=none FLAT_SDC="$sdc" \
      FLAT_TOP_NETLIST="$top_netlist" FLAT_SLICE_NETLIST="$slice_netlist" \
      FLAT_REPORTS="$out/$name" FLAT_SUMMARY="$out/$name/summary.txt" $settings \
      timeout 3600 sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$out/$name/session.log" 2>&1
    echo $? > "$out/$name/status"
  ) &
done
wait

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected settings <<< "$entry"
  status=$(cat "$out/$name/status")
  missing=()
  for check in $expected; do
    grep -qE "^FAIL ((func|shift) (SS|TT|FF) )?$check:" "$out/$name/session.log" || missing+=("$check")
  done
  if [ "$status" != 0 ] && [ ${#missing[@]} = 0 ]; then
    echo "PASS $name: exit $status, failed as expected on $expected"
  else
    echo "FAIL $name: exit $status, expected failures not seen: ${missing[*]:-none}"
    failed=1
  fi
  grep -E "^FAIL ((func|shift) (SS|TT|FF) )?($(echo "$expected" | tr ' ' '|')):" "$out/$name/session.log" | sed 's/^/  /'
done
exit $failed
