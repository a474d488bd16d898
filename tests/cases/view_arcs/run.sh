#!/bin/bash
# The view target's check of test-input checks (scripts/check_view_arcs.py)
# on hand-written Liberty views
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/check_view_arcs.py
status=0

# case, view, exit status wanted (0 pass, 1 a pin without checks, 2 unreadable)
while read -r name view wanted; do
  python3 "$script" --cell block --pin scan_en --pin test_mode --pin 'scan_in[0]' --pin 'scan_in[1]' "$here/$view" > /dev/null 2>&1
  got=$?
  if [ "$got" = "$wanted" ]; then
    echo "PASS view arcs: $name exited $got"
  else
    echo "FAIL view arcs: $name exited $got, not $wanted"; status=1
  fi
done <<CASES
good good.lib 0
bus_timing bus_timing.lib 0
no_scan_en no_scan_en.lib 1
hold_only hold_only.lib 1
no_test_mode no_test_mode.lib 1
garbled garbled.lib 2
other_cell other_cell.lib 2
missing no_such.lib 2
CASES
exit $status
