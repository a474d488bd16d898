# Last setup and hold misses of the filled slice, by threshold voltage
# The hop inputs were set by the hop stage and are left alone here.
source $::env(SLICE_ROOT)/flow/common/vt_eco.tcl
vt_eco wdu_slice
