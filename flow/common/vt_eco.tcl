# Threshold-voltage repair of the last setup and hold misses, before the final report
#
# The filled database is extracted on a copy (extraction drops the router's
# patches from the database it runs on), timed one corner a session by
# scripts/vt_swap.py, and the swaps are applied here. Flavours share
# footprint and pins, so placement and wires stay as routed.

set ::vt_eco_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $::vt_eco_root/flow/common/vt_swap.tcl

proc vt_eco {level args} {
  set root $::vt_eco_root
  set dir $::env(RESULTS_DIR)/vt_eco
  file delete -force $dir
  file mkdir $dir
  write_db $dir/filled.odb
  exec env EXTRACT_DB=$dir/filled.odb EXTRACT_SPEF=$dir/filled.spef openroad -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) $root/flow/common/extract_copy.tcl > $dir/extract.log 2>&1
  exec python3 $root/scripts/vt_swap.py --level $level --odb $dir/filled.odb --spef $dir/filled.spef \
    --out $dir {*}$args > $dir/driver.log 2>@1
  set count [apply_vt_swaps $dir/vt_swaps.txt]
  utl::info FLW 1010 "vt repair: $count swaps, report in $dir/report.txt"
}
