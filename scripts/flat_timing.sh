#!/usr/bin/env bash
# Flat timing of kericho_wdu at SS and FF in func and shift mode, and at TT in
# func mode for the clock figures of the integration notes
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options]
  --stage NAME           layout stage of both levels (FLAT_STAGE, default 6_final)
  --top-db FILE          top database (FLAT_TOP_DB, default build/kericho_wdu/results/.../STAGE.odb)
  --slice-db FILE        slice database (FLAT_SLICE_DB, default build/wdu_slice/results/.../STAGE.odb)
  --top-netlist FILE     top netlist (FLAT_TOP_NETLIST, default written from the top database)
  --slice-netlist FILE   slice netlist (FLAT_SLICE_NETLIST, default written from the slice database)
  --top-spef FILE        top parasitics (FLAT_TOP_SPEF, default STAGE.spef beside the top database)
  --slice-spef FILE      slice parasitics (FLAT_SLICE_SPEF, default STAGE.spef beside the slice database)
  --no-spef              time without parasitics (FLAT_SPEF=none); every session then fails
  --sdc FILE             top constraints (FLAT_SDC, default constraints/kericho_wdu.sdc)
  --out DIR              build folder (FLAT_OUT, default build/flat)
EOF
}

stage=${FLAT_STAGE:-6_final}
top_db=${FLAT_TOP_DB:-}
slice_db=${FLAT_SLICE_DB:-}
top_netlist=${FLAT_TOP_NETLIST:-}
slice_netlist=${FLAT_SLICE_NETLIST:-}
top_spef=${FLAT_TOP_SPEF:-}
slice_spef=${FLAT_SLICE_SPEF:-}
spef=${FLAT_SPEF:-}
sdc=${FLAT_SDC:-$root/constraints/kericho_wdu.sdc}
out=${FLAT_OUT:-$root/build/flat}
session_limit=${FLAT_TIMEOUT:-3600}

while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=$2; shift 2 ;;
    --top-db) top_db=$2; shift 2 ;;
    --slice-db) slice_db=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --no-spef) spef=none; shift ;;
    --sdc) sdc=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "flat_timing: unknown option $1"; usage; exit 2 ;;
  esac
done

top_results=$root/build/kericho_wdu/results/asap7/kericho_wdu/base
slice_results=$root/build/wdu_slice/results/asap7/wdu_slice/base
top_db=${top_db:-$top_results/$stage.odb}
slice_db=${slice_db:-$slice_results/$stage.odb}
top_spef=${top_spef:-${top_db%.odb}.spef}
slice_spef=${slice_spef:-${slice_db%.odb}.spef}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Netlists
# Cells without signal pins (well taps, fillers) are left out, because they
# have no Liberty view.
write_netlist() {
  local db=$1 netlist=$2
  if [ ! -f "$db" ]; then
    echo "FAIL flat_timing: $db does not exist"
    return 1
  fi
  cat > "$out/netlist/write_netlist.tcl" <<'EOF'
read_db $::env(NETLIST_DB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  if {![llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]]} {
    lappend physical [$master getName]
  }
}
puts "physical-only masters left out: $physical"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
EOF
  NETLIST_DB=$db NETLIST_OUT=$netlist openroad -no_init -exit -threads 1 "$out/netlist/write_netlist.tcl" \
    > "$netlist.log" 2>&1 && [ -s "$netlist" ] || {
    echo "FAIL flat_timing: no netlist written from $db, see $netlist.log"
    return 1
  }
}

mkdir -p "$out/netlist"
if [ -z "$top_netlist" ]; then
  top_netlist=$out/netlist/kericho_wdu.v
  write_netlist "$top_db" "$top_netlist" || exit 1
fi
if [ -z "$slice_netlist" ]; then
  slice_netlist=$out/netlist/wdu_slice.v
  write_netlist "$slice_db" "$slice_netlist" || exit 1
fi

# Sessions
# One sta session for each mode and corner, five side by side on one thread each
summary=$out/summary.txt
: > "$summary"
sessions=()
for name in func_slow func_fast shift_slow shift_fast func_typical; do
  mode=${name%_*}
  corner=${name#*_}
  reports=$out/$name
  rm -rf "$reports"
  mkdir -p "$reports"
  (
    start=$SECONDS
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SDC=$sdc FLAT_SPEF=$spef \
      FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
      FLAT_TOP_SPEF=$top_spef FLAT_SLICE_SPEF=$slice_spef \
      FLAT_REPORTS=$reports FLAT_SUMMARY=$reports/summary.txt \
      timeout "$session_limit" sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$reports/session.log" 2>&1
    echo "$? $((SECONDS - start))" > "$reports/status"
  ) &
  sessions+=("$name")
done
wait

failed=0
for name in "${sessions[@]}"; do
  reports=$out/$name
  read -r status seconds < "$reports/status"
  if [ "$status" = 124 ]; then
    echo "FAIL $name: timed out after $session_limit s" | tee -a "$summary"
    failed=1
    continue
  fi
  if [ ! -s "$reports/summary.txt" ]; then
    echo "FAIL $name: no summary after $seconds s (exit $status), last lines of $reports/session.log:" | tee -a "$summary"
    tail -n 5 "$reports/session.log"
    failed=1
    continue
  fi
  cat "$reports/summary.txt" >> "$summary"
  grep -E '^FAIL ' "$reports/session.log"
  echo "session $name: exit $status in $seconds s, reports in $reports"
  [ "$status" = 0 ] || failed=1
done

# Worst hop into and out of each slice instance
python3 "$root/scripts/instance_table.py" "$out" --out "$out/instance_table.rst" > "$out/instance_table.log" 2>&1 || failed=1
tail -n 1 "$out/instance_table.log" | tee -a "$summary"

echo
cat "$summary"
if [ "$failed" != 0 ]; then
  echo "FAIL flat_timing: see $summary"
  exit 1
fi
echo "PASS flat_timing"
