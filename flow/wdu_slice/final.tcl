# Last repairs of the filled slice, before the final report
# First slew and setup on the extraction of the routes, with only the nets
# whose cells changed routed again; the hop inputs and the scan inputs were
# set by the hop stage and are held. Then the last setup and hold misses by
# threshold voltage, on a new extraction.
source $::env(SLICE_ROOT)/flow/common/slew_eco.tcl
slew_eco $::env(SLICE_SDC_FILE) {chain_in_* scan_in*}
source $::env(SLICE_ROOT)/flow/common/vt_eco.tcl
vt_eco wdu_slice
