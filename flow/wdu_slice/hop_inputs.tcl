# Hop input delay cells on the extracted routes
#
# A hop input has a narrow window at its register: at least 30 ps from the pin
# at FF, plus the on-chip variation of both clock paths, and at most the
# 250 ps budget at SS less the same. The tree stage's hold repair chose its
# delay cells on placement estimates, and the routed capture clocks and port
# wires at the west edge came out up to 18 ps and 60 ps off them. So the
# routed slice is extracted here, each corner is timed in a session of its
# own as sign-off does, and every hold cell and port buffer on a hop input
# takes the master of its own width that centres the input in its window.
# Only cells that change to a master with other pins lose the wires of their
# nets, and those nets are routed again inside their old guides.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SLICE_ROOT)/flow/common/route_again.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set hop_dir $::env(RESULTS_DIR)/hop_inputs
file delete -force $hop_dir
file mkdir $hop_dir

# Extraction drops the router's patches from the database it runs on, and
# the router then found 784,735 markers, so each extraction works on a copy.
proc hop_tables {stem options} {
  global hop_dir
  write_db $hop_dir/$stem.odb
  exec env HOP_DB=$hop_dir/$stem.odb HOP_SPEF=$hop_dir/$stem.spef openroad -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) $::env(SLICE_FLOW_DIR)/hop_extract.tcl > $hop_dir/${stem}_extract.log 2>&1
  set jobs {}
  foreach corner {slow typical fast} {
    lappend jobs "HOP_CORNER=$corner HOP_OPTIONS=$options HOP_DB=$hop_dir/$stem.odb HOP_SPEF=$hop_dir/$stem.spef\
      HOP_OUT=$hop_dir/${stem}_$corner.txt openroad -exit -no_init -no_splash -threads 1\
      $::env(SLICE_FLOW_DIR)/hop_table.tcl > $hop_dir/${stem}_$corner.log 2>&1 &"
  }
  set ::env(HOP_SDC) $::env(SLICE_SDC_FILE)
  set ::env(HOP_MACRO_LIBS) [join $::env(ADDITIONAL_LIBS)]
  exec sh -c "[join $jobs \n]\nwait"
  foreach corner {slow typical fast} {
    if {[catch {exec grep -l {^\[ERROR\|^Error} $hop_dir/${stem}_$corner.log}] == 0} {
      utl::error FLW 991 "hop inputs: the $corner session failed, see $hop_dir/${stem}_$corner.log"
    }
  }
  return [lmap corner {slow typical fast} {string cat $corner = $hop_dir/${stem}_$corner.txt}]
}

# Choice and swaps
# Returns the nets whose cells changed to a master with other pins.
proc hop_round {stem hold_margin setup_margin reroute_margin} {
  global hop_dir
  set tables [hop_tables $stem 1]
  set report [exec python3 $::env(SLICE_ROOT)/scripts/hop_choice.py --tables {*}$tables \
    --hold-margin $hold_margin --setup-margin $setup_margin --reroute-margin $reroute_margin \
    --out $hop_dir/${stem}_swaps.txt]
  foreach line [split $report \n] {
    utl::info FLW 992 "hop inputs, $stem: $line"
  }
  set block [ord::get_db_block]
  set file [open $hop_dir/${stem}_swaps.txt]
  set swaps [split [string trim [read $file]] \n]
  close $file
  set nets {}
  foreach swap $swaps {
    lassign $swap name old new kind port
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      utl::error FLW 993 "hop inputs: $name is not a $old"
    }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} {
      utl::error FLW 994 "hop inputs: no master $new"
    }
    $inst swapMaster $master
    if {$kind eq "reroute"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  utl::info FLW 995 "hop inputs, $stem: [llength $swaps] cells swapped, [dict size $nets] nets with new pins"
  return $nets
}

# Sizing repair on the extracted routes
# The sixth pass's routed slice missed what the flow's repairs had judged on
# estimates: setup by 9.4 ps at SS on 22 scan-enable pins of hop registers
# (every buffer SLVT already), hold by 6.8 ps at FF on two scan inputs
# between neighbouring hop registers (no cell between them), and the slew
# limit on 7 pins at SS (a BUFx2 driving 97 um). In the assembly the shadow
# registers of each copy stood within 0.1 ps of hold. Here the slice is
# timed on the extraction of its routes, and repair_design and repair_timing
# resize and buffer ahead of the full detailed route, which routes every net
# anyway. The hop inputs' nets and cells are held (dont_touch): they are the
# hop choice's, and a repair on them would spend their narrow window.
#
# Scan inputs in func mode: in the assembly a slice's lockup latch, which
# opens half a cycle after the edge, reached the next slice's scan input pin
# up to 673 ps after the mean edge (sixth pass, chain 1 from slice 3 to 4),
# against the 600 ps that the slice constraints allow, and four scan hops
# missed setup by up to 9.8 ps in the flat timing. Inside the slice the scan
# input's hold cell stood at the pin and drove the wire to its register
# (HB4xp67, 190 ps at SS into 10 fF). So each scan input's cell moves to its
# register, where it drives a short wire and the port's driver takes the long
# one, and the scan inputs are held like the hop inputs during the repair: a
# first try that aimed repair_timing at 740 ps instead, and then at 690 ps,
# sped the cells up until the scan inputs of chains 2 and 3 missed hold by 7
# to 13 ps at FF, which the hold repair could not mend.
proc hop_repair {stem} {
  global hop_dir
  set block [ord::get_db_block]
  set held {}
  foreach bterm [$block getBTerms] {
    if {![string match chain_in_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {1} {
      lappend held $net
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        break
      }
      lappend held $inst
      set net [[$inst findITerm Y] getNet]
    }
  }
  # The flow's global routing capacity (global_route.tcl), so that the
  # incremental router finds the same room. It starts before the scan input
  # cells move, so that their nets are routed again: started after the
  # moves, the first setup repair that timed through them stopped on their
  # old routes (GRT-0703).
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
  global_route -start_incremental -congestion_iterations 15 -allow_congestion

  # Where every cell stands before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set cell [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match HB* [[$cell getMaster] getName]]} {
      utl::error FLW 987 "slice repair: [$bterm getName] does not drive one hold cell"
    }
    set out [[$cell findITerm Y] getNet]
    set ends [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $ends] != 1} {
      utl::error FLW 988 "slice repair: [$cell getName] drives [llength $ends] pins"
    }
    lassign [[lindex $ends 0] getAvgXY] ok x y
    lassign [$cell getLocation] cx cy
    utl::info FLW 989 [format "slice repair: %s moves %.1f um to its register" [$cell getName] \
      [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]]
    $cell setLocation $x $y
    lappend held $net $cell $out
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  utl::info FLW 985 "slice repair: [llength $held] nets and cells of the hop and scan inputs held"

  # Parasitics first, so that the SDC's port budgets and loads are timed on them
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $hop_dir/$stem.spef
  }
  set ::clock_tree_built 1
  source $::env(SLICE_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $hop_dir/$stem.spef
  }
  report_worst_slack -max
  report_worst_slack -min

  # Nets that the repair makes or changes have no extraction. Without an
  # estimate the resizer took them as bare wire loads (EST-0027), and a first
  # run left buffers driving up to 38 fF with 1.0 ns of slew. So placement
  # estimates stand behind the extraction, which is read again over them.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $hop_dir/$stem.spef
  }
  repair_design -slew_margin 10 -cap_margin 10
  # Removing a buffer here stopped the incremental router on a pin that its
  # routes no longer reached (GRT-0703, ninth pass), so buffers stay, as they
  # do at global routing. A repair that still stops leaves the setup misses
  # to the final stage's threshold repair and is reported.
  if {[catch {repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal} message]} {
    utl::warn FLW 1030 "slice repair: setup repair stopped ($message)"
  }
  repair_timing -hold -hold_margin 2 -setup_margin 0
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  # The legalizer leaves dont_touch cells where they are, and the moved scan
  # input cells must reach a site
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
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
  global_route -end_incremental -congestion_iterations 15 -allow_congestion
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    }
  }
  utl::info FLW 986 "slice repair: $changed cells new, resized or moved"
}

# First round on the routed slice, the repair, then a full detailed route
# Routing only the nets with new pins left 250 markers at the crowded west
# edge after 20 iterations, so every wire goes and the router starts again
# from the global routes, which still hold. On the sixth pass 10 iterations
# left 17 markers (53, 53, 17 over the last three), so it runs 20 now.
set block [ord::get_db_block]
hop_round routed $::env(HOP_HOLD_MARGIN) $::env(HOP_SETUP_MARGIN) $::env(HOP_REROUTE_MARGIN)
hop_repair routed
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_again $::env(REPORTS_DIR)/5_route_drc.rpt [list -droute_end_iter $::env(HOP_ROUTE_ITERATIONS) -verbose 1]

# Second round on the new routes
# The new routes move the port wires and the capture clocks again. Masters
# with the same pins come first here, and the few nets with new pins are
# routed again alone.
set nets [hop_round rerouted 2 2 2]
if {[dict size $nets]} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_again $::env(REPORTS_DIR)/5_route_drc.rpt [list -droute_end_iter 20 -verbose 1]
}

# Filling, as the stock flow's stage after detailed routing
filler_placement $::env(FILL_CELLS)
check_placement

# Slacks after the repair
set tables [hop_tables repaired 0]
set report [exec python3 $::env(SLICE_ROOT)/scripts/hop_choice.py --tables {*}$tables \
  --hold-margin 0 --setup-margin 0 --reroute-margin 0 --out $hop_dir/left.txt]
foreach line [split $report \n] {
  utl::info FLW 996 "hop inputs after the repair: $line"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set file [open $hop_dir/summary.txt w]
puts $file $report
close $file
