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

# No incremental routing
# The slice makes no repair at this stage, so the stock script's incremental
# route around power recovery changes nothing. With overflow left it stops
# the stage, or drops the routes, so it is left out.
if {[info commands ::slice_global_route] eq ""} {
  rename ::global_route ::slice_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      return
    }
    ::slice_global_route {*}$args
  }
}
