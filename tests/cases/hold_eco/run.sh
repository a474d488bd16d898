#!/bin/bash
# The hold ECO's check after the reroute, on hand-written slack figures and router reports
set -u
here=$(cd "$(dirname "$0")" && pwd)
verdict="python3 $here/../../../scripts/hold_eco.py verdict --before $here/before.json"
out=$(mktemp -d)
status=0

if $verdict --after $here/good_after.json --drc $here/clean_drc.rpt --choices $here/choices.txt > $out/good.log 2>&1; then
  echo "PASS hold ECO check: the good figures pass"
else
  echo "FAIL hold ECO check: the good figures were refused ($(tail -1 $out/good.log))"; status=1
fi

# case, figures after, router report, cells chosen, exit status wanted
while read -r name after drc choices wanted; do
  extra=""
  [ "$choices" != "-" ] && extra="--choices $here/$choices"
  $verdict --after $here/$after --drc $here/$drc $extra > $out/$name.log 2>&1
  got=$?
  if [ $got -eq $wanted ]; then
    echo "PASS hold ECO check: $name gave $got ($(tail -1 $out/$name.log))"
  else
    echo "FAIL hold ECO check: $name gave exit status $got, not $wanted"; status=1
  fi
done <<CASES
new_setup_miss new_setup_miss_after.json clean_drc.rpt choices.txt 0
setup_with_cell setup_with_cell_after.json clean_drc.rpt choices.txt 1
new_hold_miss new_hold_miss_after.json clean_drc.rpt choices.txt 1
hold_left hold_left_after.json clean_drc.rpt choices.txt 1
marker good_after.json marker_drc.rpt choices.txt 1
no_shift_ff no_shift_ff_after.json clean_drc.rpt choices.txt 2
garbled_report good_after.json garbled_drc.rpt choices.txt 2
missing_report good_after.json no_such_drc.rpt choices.txt 2
garbled_choices good_after.json clean_drc.rpt garbled_choices.txt 2
left_without_cell hold_left_after.json clean_drc.rpt - 0
CASES
rm -rf $out
exit $status
