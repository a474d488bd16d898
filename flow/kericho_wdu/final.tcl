# Before the final report: supply mesh resistance, then the last setup and hold misses by threshold voltage
source $::env(KERICHO_ROOT)/flow/kericho_wdu/layer_rc.tcl

# The port buffers may change flavour too: wgt_in_data[498] had no other
# cell on its path that a swap could slow down.
source $::env(KERICHO_ROOT)/flow/common/vt_eco.tcl
vt_eco kericho_wdu --port-buffers fallback
