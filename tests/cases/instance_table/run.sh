#!/usr/bin/env bash
# The per-instance hop table on hand-written session logs: the good set passes, every bad one fails
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
table="python3 $root/scripts/instance_table.py"
out=$(mktemp -d)
status=0

# Four session logs with one line per hop and check, slack given by the caller's function
write_logs() {
  local folder=$1
  for session in func_slow func_fast shift_slow shift_fast; do
    local mode=${session%_*} corner=SS
    [ "${session#*_}" = fast ] && corner=FF
    mkdir -p "$folder/$session"
    local chain=(top u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7 top)
    for index in $(seq 0 8); do
      for check in setup hold; do
        echo "PASS $mode $corner hop/${chain[$index]}->${chain[$((index + 1))]}/$check: $((20 + index)).5 ps, a/Q to b/D"
      done
    done > "$folder/$session/session.log"
  done
}

expect() {
  local name=$1 wanted=$2 pattern=$3
  $table "$out/$name" > "$out/$name.log" 2>&1
  local got=$?
  if [ "$got" = "$wanted" ] && grep -q -- "$pattern" "$out/$name.log"; then
    echo "PASS instance table: $name gave $got ($(tail -1 "$out/$name.log"))"
  else
    echo "FAIL instance table: $name gave $got, not $wanted with '$pattern'"
    tail -3 "$out/$name.log"
    status=1
  fi
}

write_logs "$out/good"
expect good 0 "PASS instance_table: worst hop slack of the eight instances 20.5 ps"

write_logs "$out/missing_hop"
sed -i '/hop\/u_slice3->u_slice4\/hold/d' "$out/missing_hop/func_fast/session.log"
expect missing_hop 1 "no hold figure for the hop u_slice3 -> u_slice4"

write_logs "$out/garbled"
sed -i 's/hop\/u_slice5->u_slice6\/setup: 26.5 ps/hop\/u_slice5->u_slice6\/setup: n\/a/' "$out/garbled/shift_slow/session.log"
expect garbled 1 "hop line not understood"

write_logs "$out/negative"
sed -i 's/hop\/u_slice6->u_slice7\/hold: 27.5 ps/hop\/u_slice6->u_slice7\/hold: -1.5 ps/' "$out/negative/shift_fast/session.log"
expect negative 1 "FAIL instance_table: worst hop slack of the eight instances -1.5 ps"

write_logs "$out/wrong_corner"
sed -i 's/^PASS func FF/PASS func SS/' "$out/wrong_corner/func_fast/session.log"
expect wrong_corner 1 "a func SS line in the func FF session"

write_logs "$out/no_session"
rm -r "$out/no_session/shift_fast"
expect no_session 1 "cannot read"

rm -rf "$out"
exit $status
