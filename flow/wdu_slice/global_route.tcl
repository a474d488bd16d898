# Global routing capacity
# The platform takes a quarter off every layer. The slice takes a tenth, since
# its overflow is over the SRAMs and not in the channels.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Clock nets without their non-default rule
# With overflow left, the router frees one clock net from its rule at a time
# and starts its iterations again, which never ends here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Setup repair on global-route parasitics
# The extracted SRAM write-data nets came out 130 ps slower than the
# placement estimate, so setup is repaired here again with a margin. Hold
# stays with the clock tree stage: here the hop inputs' hold estimates moved
# by up to 50 ps against that stage's and extraction's, and a hold pass
# stalled on them and spent their setup budget (-39 ps).
set ::env(SETUP_SLACK_MARGIN) 20
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper -setup {*}$args
  }
}

# Incremental routes after the repairs
# The stock script ends each incremental route without the stage's
# arguments, and with overflow left it then stops the stage.
if {[info commands ::slice_global_route] eq ""} {
  rename ::global_route ::slice_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -congestion_iterations 15 -allow_congestion
    }
    ::slice_global_route {*}$args
  }
}
