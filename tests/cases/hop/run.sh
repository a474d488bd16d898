#!/bin/bash
# The hop choice on hand-written tables: one good set, and tables that must stop it
set -u
here=$(cd "$(dirname "$0")" && pwd)
choice="python3 $here/../../../scripts/hop_choice.py"
out=$(mktemp -d)
status=0

if ! $choice --tables slow=$here/good_slow.txt typical=$here/good_typical.txt fast=$here/good_fast.txt \
    --out $out/swaps.txt > $out/good.log; then
  echo "FAIL hop choice: the good tables were refused"; status=1
elif [ "$(cat $out/swaps.txt)" != "hold1 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_SL same chain_in_data[0]" ]; then
  echo "FAIL hop choice: the good tables gave $(cat $out/swaps.txt)"; status=1
else
  echo "PASS hop choice: good tables, one threshold swap"
fi

for bad in truncated garbled other_ports; do
  if $choice --tables slow=$here/good_slow.txt typical=$here/good_typical.txt fast=$here/${bad}_fast.txt \
      --out $out/bad.txt > $out/$bad.log 2>&1; then
    echo "FAIL hop choice: the $bad table was taken"; status=1
  else
    echo "PASS hop choice: the $bad table stopped it ($(tail -1 $out/$bad.log))"
  fi
done
rm -rf $out
exit $status
