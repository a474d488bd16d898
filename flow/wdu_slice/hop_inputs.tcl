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

# First round on the routed slice, then a full detailed route
# Routing only the nets with new pins left 250 markers at the crowded west
# edge after 20 iterations, so every wire goes and the router starts again
# from the global routes, which still hold.
set block [ord::get_db_block]
hop_round routed $::env(HOP_HOLD_MARGIN) $::env(HOP_SETUP_MARGIN) $::env(HOP_REROUTE_MARGIN)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_again $::env(REPORTS_DIR)/5_route_drc.rpt [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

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
