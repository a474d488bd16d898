#!/bin/bash
# The slew ECO's judgement on hand-written session results: one set within
# the limit, and sets that must fail it or stop it
set -u
here=$(cd "$(dirname "$0")" && pwd)
judge="python3 $here/../../../scripts/slew_eco.py --limit 0.32 --margin 10 --fail-over-limit"
out=$(mktemp -d)
status=0

# result.tsv of one corner: summary lines, then the given slew lines, then the count and end
session() {
  local folder=$out/$1/sessions/slew_$2_func
  mkdir -p $folder
  {
    printf 'summary\tbefore\tmax\t1.200\t0\t0\t0\n'
    printf 'summary\tbefore\tmin\t1.100\t0\t0\t0\n'
    printf '%b' "$3"
  } > $folder/result.tsv
}
for corner in SS TT FF; do
  session good $corner 'slew\tu1/A\tnet1\t300.000\nslew\tu2/A\tnet2\t280.000\nslews\t100\t300.000\nend\n'
  session over $corner 'slew\tu1/A\tnet1\t300.000\nslews\t100\t300.000\nend\n'
  session garbled $corner 'slew\tu1/A\tnet1\t300.000\nslews\t100\t300.000\nend\n'
  session truncated $corner 'slew\tu1/A\tnet1\t300.000\nslews\t100\t300.000\n'
  session uncounted $corner 'slew\tu1/A\tnet1\t300.000\nend\n'
done
session over SS 'slew\tu1/A\tnet1\t352.100\nslews\t100\t352.100\nend\n'
session garbled FF 'slew\tu1/A\t300.000\nslews\t100\t300.000\nend\n'
session truncated TT 'slew\tu1/A\tnet1\t300.000\n'

if ! $judge --from-results $out/good --out $out/good_judged > $out/good.log 2>&1; then
  echo "FAIL slew ECO: the results within the limit failed ($(tail -1 $out/good.log))"; status=1
elif [ "$(cat $out/good_judged/nets.txt)" != "net1" ]; then
  echo "FAIL slew ECO: the results within the limit listed $(cat $out/good_judged/nets.txt | tr '\n' ' ')"; status=1
else
  echo "PASS slew ECO: results within the limit, net1 listed and net2 (under the threshold) not"
fi

$judge --from-results $out/over --out $out/over_judged > $out/over.log 2>&1
code=$?
if [ $code -ne 1 ]; then
  echo "FAIL slew ECO: a pin over the limit gave exit $code"; status=1
else
  echo "PASS slew ECO: a pin over the limit failed it ($(tail -1 $out/over.log))"
fi

for bad in garbled truncated uncounted; do
  $judge --from-results $out/$bad --out $out/${bad}_judged > $out/$bad.log 2>&1
  code=$?
  if [ $code -ne 2 ]; then
    echo "FAIL slew ECO: the $bad results gave exit $code"; status=1
  else
    echo "PASS slew ECO: the $bad results stopped it ($(tail -1 $out/$bad.log))"
  fi
done
rm -rf $out
exit $status
