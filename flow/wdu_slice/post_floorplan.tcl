# After the floorplan step: scan flops, then the constraint check

source $::env(SLICE_ROOT)/flow/common/scan_swap.tcl
source $::env(SLICE_ROOT)/flow/common/constraint_check.tcl
