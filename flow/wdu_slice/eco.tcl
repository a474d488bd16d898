# Timing and electrical repair on the routed slice
# The routed database is timed with its extracted parasitics, repaired by
# sizing and buffering, and only the nets whose pins changed or moved are
# routed again. The scan outputs get the port buffers that the stitching
# left out.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SLICE_ROOT)/flow/common/route_again.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Where every cell stands before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Routing resources as the flow's global routing had them
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
remove_fillers
global_route -start_incremental -congestion_iterations 15 -allow_congestion

# Scan output buffers
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    regexp {\[([0-9]+)\]} [$bterm getName] -> chain
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
  }
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0
# Only new and resized cells move: every other cell is held where it is
# around the legalization, so few nets lose their wires.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM} || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Nets of new, resized or moved cells, and those in the router's last
# violations, lose their wires
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [violating_nets $::env(REPORTS_DIR)/5_route_drc.rpt] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 981 "slice repair: [dict size $nets] nets to route again"

global_route -end_incremental -congestion_iterations 15 -allow_congestion
route_again $::env(REPORTS_DIR)/5_route_drc_eco.rpt
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
