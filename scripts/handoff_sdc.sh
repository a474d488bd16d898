#!/usr/bin/env bash
# Hand-off SDC of kericho_wdu, written from the flat timing and checked port by port against the sign-off SDC
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  cat <<EOF
usage: scripts/handoff_sdc.sh [options]
  --stage NAME           layout stage of both levels (FLAT_STAGE, default 6_final)
  --top-db FILE          top database (FLAT_TOP_DB, default build/kericho_wdu/results/.../STAGE.odb)
  --slice-db FILE        slice database (FLAT_SLICE_DB, default build/wdu_slice/results/.../STAGE.odb)
  --top-netlist FILE     top netlist (FLAT_TOP_NETLIST, default written from the top database)
  --slice-netlist FILE   slice netlist (FLAT_SLICE_NETLIST, default written from the slice database)
  --top-spef FILE        top parasitics (FLAT_TOP_SPEF, default STAGE.spef beside the top database)
  --slice-spef FILE      slice parasitics (FLAT_SLICE_SPEF, default STAGE.spef beside the slice database)
  --sdc FILE             sign-off constraints (FLAT_SDC, default constraints/kericho_wdu.sdc)
  --handoff DIR          folder of the hand-off SDC (HANDOFF_DIR, default build/handoff)
  --check FILE           check this hand-off SDC instead of writing one
  --signoff-from DIR     take the sign-off sessions' tables from an earlier --out folder
  --out DIR              build folder (HANDOFF_OUT, default build/handoff_sdc)
EOF
}

stage=${FLAT_STAGE:-6_final}
top_db=${FLAT_TOP_DB:-}
slice_db=${FLAT_SLICE_DB:-}
top_netlist=${FLAT_TOP_NETLIST:-}
slice_netlist=${FLAT_SLICE_NETLIST:-}
top_spef=${FLAT_TOP_SPEF:-}
slice_spef=${FLAT_SLICE_SPEF:-}
sdc=${FLAT_SDC:-$root/constraints/kericho_wdu.sdc}
handoff=${HANDOFF_DIR:-$root/build/handoff}
check=
signoff_from=
out=${HANDOFF_OUT:-$root/build/handoff_sdc}
session_limit=${HANDOFF_TIMEOUT:-3600}
parallel=4

while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=$2; shift 2 ;;
    --top-db) top_db=$2; shift 2 ;;
    --slice-db) slice_db=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --handoff) handoff=$2; shift 2 ;;
    --check) check=$2; shift 2 ;;
    --signoff-from) signoff_from=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "handoff_sdc: unknown option $1"; usage; exit 2 ;;
  esac
done

fail() {
  echo "FAIL handoff_sdc: $1"
  exit 1
}

for tool in sta python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

top_results=$root/build/kericho_wdu/results/asap7/kericho_wdu/base
slice_results=$root/build/wdu_slice/results/asap7/wdu_slice/base
top_db=${top_db:-$top_results/$stage.odb}
slice_db=${slice_db:-$slice_results/$stage.odb}
top_spef=${top_spef:-${top_db%.odb}.spef}
slice_spef=${slice_spef:-${slice_db%.odb}.spef}
mkdir -p "$out" "$handoff" || fail "cannot make $out or $handoff"
out=$(cd "$out" && pwd)
handoff=$(cd "$handoff" && pwd)
handoff_sdc=$handoff/kericho_wdu.handoff.sdc
if [ -n "$check" ]; then
  [ -s "$check" ] || fail "$check does not exist"
  handoff_sdc=$(cd "$(dirname "$check")" && pwd)/$(basename "$check")
fi
for file in "$sdc" "$top_spef" "$slice_spef"; do
  [ -s "$file" ] || fail "$file does not exist"
done

# Netlists
# As in flat_timing.sh, cells without signal pins have no Liberty view and
# are left out.
write_netlist() {
  local db=$1 netlist=$2
  [ -f "$db" ] || fail "$db does not exist"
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
    > "$netlist.log" 2>&1 && [ -s "$netlist" ] || fail "no netlist written from $db, see $netlist.log"
}

mkdir -p "$out/netlist"
if [ -z "$top_netlist" ]; then
  top_netlist=$out/netlist/kericho_wdu.v
  write_netlist "$top_db" "$top_netlist"
fi
if [ -z "$slice_netlist" ]; then
  slice_netlist=$out/netlist/wdu_slice.v
  write_netlist "$slice_db" "$slice_netlist"
fi
for file in "$top_netlist" "$slice_netlist"; do
  [ -s "$file" ] || fail "$file does not exist"
done

# Sessions
# Each session times one corner and one mode on one thread, four side by side.
# sta reads its script as it runs, so the sessions take a copy that an edit
# during the run cannot shift.
cp "$root/scripts/handoff_sdc.tcl" "$out/handoff_sdc.tcl" || fail "cannot copy handoff_sdc.tcl to $out"
session() {
  local role=$1 mode=$2 corner=$3 sdc_file=$4 reference=${5:-}
  local reports=$out/${role}_${mode}_$corner
  rm -rf "$reports"
  mkdir -p "$reports"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  (
    start=$SECONDS
    HANDOFF_ROLE=$role HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC=$sdc_file \
      HANDOFF_REFERENCE=$reference HANDOFF_REPORTS=$reports \
      HANDOFF_TOP_NETLIST=$top_netlist HANDOFF_SLICE_NETLIST=$slice_netlist \
      HANDOFF_TOP_SPEF=$top_spef HANDOFF_SLICE_SPEF=$slice_spef \
      timeout "$session_limit" sta -no_init -no_splash -exit -threads 1 "$out/handoff_sdc.tcl" \
      > "$reports/session.log" 2>&1
    echo "$? $((SECONDS - start))" > "$reports/status"
  ) &
}

# The session's own line, or a FAIL line that says why there is none
verdict() {
  local name=$2 reports=$1/$2 status seconds
  if [ ! -s "$reports/status" ]; then
    echo "FAIL $name: the session left no status"
    return 1
  fi
  read -r status seconds < "$reports/status"
  if [ "$status" = 124 ]; then
    echo "FAIL $name: timed out after $session_limit s"
    return 1
  fi
  if [ ! -s "$reports/summary.txt" ]; then
    echo "FAIL $name: no summary after $seconds s (exit $status), last lines of $reports/session.log:"
    grep -v '^Warning 1212' "$reports/session.log" | tail -n 5
    return 1
  fi
  grep -E '^INFO ' "$reports/session.log"
  cat "$reports/summary.txt"
  [ "$status" = 0 ] && grep -q '^PASS ' "$reports/summary.txt"
}

summary=$out/summary.txt
: > "$summary"
failed=0

# The sign-off SDC measures the arrivals in mission mode at every corner,
# and times the ports in both modes at SS and FF.
# With --signoff-from, an earlier run's sessions stand in, and they must
# have passed.
signoff_sessions=(signoff_func_SS signoff_func_FF signoff_func_TT signoff_shift_SS signoff_shift_FF)
signoff=$out
if [ -n "$signoff_from" ]; then
  [ -d "$signoff_from" ] || fail "$signoff_from does not exist"
  signoff=$(cd "$signoff_from" && pwd)
  [ "$signoff" != "$out" ] || fail "--signoff-from must name another folder than --out"
else
  for name in "${signoff_sessions[@]}"; do
    IFS=_ read -r role mode corner <<< "$name"
    session "$role" "$mode" "$corner" "$sdc"
  done
  wait
fi
for name in "${signoff_sessions[@]}"; do
  verdict "$signoff" "$name" | tee -a "$summary"
  [ "${PIPESTATUS[0]}" = 0 ] || failed=1
done

# Hand-off SDC
if [ -z "$check" ]; then
  arrivals=()
  for name in "${signoff_sessions[@]}"; do
    arrivals+=("$signoff/$name/arrival.json")
  done
  python3 "$root/scripts/handoff_sdc.py" --sdc "$sdc" --arrival "${arrivals[@]}" --out "$handoff_sdc" \
    2>&1 | tee "$out/writer.log" | tee -a "$summary"
  [ "${PIPESTATUS[0]}" = 0 ] || fail "the hand-off SDC was not written, see $out/writer.log"
fi
[ -s "$handoff_sdc" ] || fail "$handoff_sdc does not exist"

# Port check
checks=(handoff_func_SS handoff_func_FF handoff_shift_SS handoff_shift_FF)
for name in "${checks[@]}"; do
  IFS=_ read -r role mode corner <<< "$name"
  session "$role" "$mode" "$corner" "$handoff_sdc" "$signoff/signoff_${mode}_$corner/ports.tsv"
done
wait
passed=0
for name in "${checks[@]}"; do
  verdict "$out" "$name" | tee -a "$summary"
  if [ "${PIPESTATUS[0]}" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=1
  fi
done

echo
echo "hand-off SDC $handoff_sdc: $passed of ${#checks[@]} corner and mode checks agree with $(basename "$sdc"), reports in $out" \
  | tee -a "$summary"
if [ "$failed" != 0 ]; then
  echo "FAIL handoff_sdc"
  exit 1
fi
echo "PASS handoff_sdc"
