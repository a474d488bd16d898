# Repair of the routed and filled database on its own extraction, before the final report
#
# The hop stage repairs the slice on the extraction of its routes and then
# routes every net again, and the new routes differ: on the seventh pass the
# scan-enable tree came out with 0.333 ns of slew at SS (limit 0.32 ns) at
# two large buffers that one BUFx10 drove at the far end of a 27 um net
# through 74 scan-enable pins, and 72 scan-enable pins missed setup by
# 25.4 ps. Here the routed database is extracted (on a copy, since extraction
# drops the router's patches from the database it runs on), repair_design and
# repair_timing work on that extraction, new and resized cells are legalized
# with every other cell locked, and only the nets whose pins changed lose
# their wires and are routed again.
#
# Held: the nets and cells from each input port named by ECO_HELD_PORTS
# (glob patterns) along its chain of single-load buffers to the first other
# cell. The slice's hop inputs are the hop stage's choice, in a window a few
# picoseconds wide, and its scan inputs were placed by that stage too.

set ::slew_eco_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $::slew_eco_root/flow/common/route_again.tcl

# Nets and cells from the ports along chains of single-load buffers
proc slew_eco_held {patterns} {
  set block [ord::get_db_block]
  set held {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      lappend held $net
      set inputs {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set cell [[lindex $inputs 0] getInst]
      if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        break
      }
      lappend held $cell
      set net [[$cell findITerm Y] getNet]
    }
  }
  return $held
}

# Master and place of every cell
proc slew_eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc slew_eco {sdc held_ports} {
  set block [ord::get_db_block]
  # route_again reads the step's log for the pins that it names: the newest
  # log of the step's folder is this step's own
  set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
    [glob $::env(LOG_DIR)/*.log]]
  set ::env(RUN_LOG_NAME_STEM) [file rootname [file tail [lindex $logs end]]]
  set dir $::env(RESULTS_DIR)/slew_eco
  file delete -force $dir
  file mkdir $dir

  # The fillers go, and come back in their own masters after routing (the
  # final stage has no FILL_CELLS)
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set fillers [[$inst getMaster] getName] 1
    }
  }
  if {![dict size $fillers]} {
    utl::error FLW 1025 "slew repair: the routed database has no filler cells"
  }
  remove_fillers
  write_db $dir/routed.odb
  exec env EXTRACT_DB=$dir/routed.odb EXTRACT_SPEF=$dir/routed.spef openroad -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) $::slew_eco_root/flow/common/extract_copy.tcl > $dir/extract.log 2>&1
  if {![file exists $dir/routed.spef]} {
    utl::error FLW 1020 "slew repair: extraction wrote no $dir/routed.spef"
  }

  # The SDC's port budgets and loads are set on the extraction
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $dir/routed.spef
  }
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $dir/routed.spef
  }
  utl::info FLW 1021 "slew repair: before"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators

  set held [slew_eco_held $held_ports]
  foreach object $held {
    $object setDoNotTouch 1
  }
  utl::info FLW 1022 "slew repair: [llength $held] nets and cells of the ports $held_ports held"
  set before [slew_eco_cells]

  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
  global_route -start_incremental -congestion_iterations 15 -allow_congestion

  # New and changed nets have no extraction: placement estimates stand behind
  # it (without them the resizer takes such nets as bare loads, EST-0027).
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $dir/routed.spef
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 2 -repair_tns 100
  repair_timing -hold -hold_margin 1 -setup_margin 0
  utl::info FLW 1023 "slew repair: after, on the extraction with estimates for new nets"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators

  foreach object $held {
    $object setDoNotTouch 0
  }

  # Only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM} || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # Nets with a new, resized or moved cell on them lose their wires
  set after [slew_eco_cells]
  set nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1024 "slew repair: $changed cells new, resized or moved; [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_iterations 15 -allow_congestion
  route_again $::env(REPORTS_DIR)/6_slew_eco_drc.rpt [list -droute_end_iter 20 -verbose 1]
  write_db $dir/rerouted.odb
  filler_placement [dict keys $fillers]
  check_placement
  global_connect
}
