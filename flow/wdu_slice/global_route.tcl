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

# Slew margin for the repair on global-route parasitics
# On the second pass the extracted scan enable of the east hop registers had
# 0.40 ns of slew at SS against the limit of 0.32 ns, on a net that this
# repair had left alone, so the repair here aims a fifth below the limit.
set ::env(SLEW_MARGIN) 20

# Setup, then hold, repair on global-route parasitics
# The extracted SRAM write-data nets came out 130 ps slower than the
# placement estimate, so setup is repaired here again with a margin. On the
# second pass no hold repair followed it, and 560 endpoints inside the slice
# (worst chain.beat_data to activations.shadow_high) missed hold by 32 ps at
# FF after routing. Hold is repaired here too, except from the hop inputs, which keep the tree
# stage's repair: their hold estimates here moved by up to 50 ps against that
# stage's and extraction's, and a pass that included them stalled on them and
# spent their setup budget (-39 ps). Their hold is set aside by a false path
# for this pass alone and taken off again before the stage writes its SDC;
# it is in no constraint file.
#
# The hop output registers' own nets are held from buffering during the setup
# repair. Each drives the output inverter towards its port and the scan input of
# the next register in the chain. On the ninth pass the repair strung chains of
# up to 38 BUFx2 (rebuffer*) on that scan-input side, 229 in 15 chains, all in
# the east hop register column, where global routing then overflowed (102, on
# M2 and M4) and the data nets beside it detoured. Resizing stays allowed, and
# the hold repair that follows may buffer them again.
set ::env(SETUP_SLACK_MARGIN) 20
proc ::hop_output_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {chain.chain_out_*} [$inst getName]]} {
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 1051 "global route: no hop output register nets"
  }
  return $nets
}
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    set held [::hop_output_nets]
    foreach net $held {
      $net setDoNotTouch 1
    }
    utl::info FLW 1052 "global route: [llength $held] hop output register nets held from setup buffering"
    ::stock_repair_timing_helper -setup {*}$args
    foreach net $held {
      $net setDoNotTouch 0
    }
    set hop_inputs [get_ports chain_in_*]
    if {[llength $hop_inputs] == 0} {
      utl::error FLW 974 "global route: no hop input ports chain_in_*"
    }
    set_false_path -hold -from $hop_inputs
    ::stock_repair_timing_helper -hold {*}$args
    unset_path_exceptions -hold -from $hop_inputs
    report_worst_slack -min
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
