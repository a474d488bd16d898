#!/bin/bash
# The hold ECO's marker comparison (flow/common/window_markers.tcl) on
# hand-written detailed router reports
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../flow/common/window_markers.tcl
command -v tclsh >/dev/null || { echo "FAIL window markers: no tclsh"; exit 1; }
status=0

# case, report after, count of new markers wanted (error: the comparison must stop)
while read -r name after wanted; do
  got=$(printf 'source %s\nif {[catch {lassign [window_markers_new %s %s] b a new} m]} {puts "error [lindex [split $m \\n] 0]"} else {puts [llength $new]}\n' \
          "$script" "$here/before.rpt" "$here/$after" | tclsh 2>&1 | tail -1)
  if [ "${got%% *}" = "$wanted" ]; then
    echo "PASS window markers: $name gave $got"
  else
    echo "FAIL window markers: $name gave '$got', not $wanted"; status=1
  fi
done <<CASES
same same_after.rpt 0
new new_after.rpt 1
moved moved_after.rpt 1
empty empty_after.rpt 0
garbled garbled_after.rpt error
boxless boxless_after.rpt error
missing no_such_after.rpt error
CASES
exit $status
