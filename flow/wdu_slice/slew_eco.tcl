# Slew ECO on the routed slice
#
# The hop stage's detailed route takes a few long nets round the congested
# east column on M2 and M3: on the tenth pass two nets from repair buffers in
# the west to gates beside the east hop registers, about 105 um apart, were
# routed over about 175 um and reached 0.352 ns of slew at SS against the
# limit of 0.32 ns, where global routing's estimate, repaired a fifth below
# the limit, had seen them pass. So the routed and filled database is
# extracted on a copy and timed one corner a session as sign-off does
# (scripts/slew_eco.py), and each net with a pin within the margin of the
# limit gets repeaters: only those nets may be buffered or have their
# drivers resized, and only the new and resized cells are legalised. The
# nets on them lose their wires and the slice is routed again in detail,
# keeping the wires of every other net where the router leaves them. The
# result is extracted and timed again, and the stage stops if a pin is still
# over the limit or if the router leaves a marker.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SLICE_ROOT)/flow/common/route_again.tcl
load_design hop_inputs/repaired.odb 5_1_grt.sdc

set root $::env(SLICE_ROOT)
set dir $::env(RESULTS_DIR)/slew_eco
file delete -force $dir
file mkdir $dir
# The limit is the specification's (signoff/wdu_slice.limits.toml, slew_ns).
# Nets with a pin within the margin of it are repaired, and the repeaters
# split them into wires of at most the length given.
set limit_ns 0.32
set select_margin 10
set wire_length 50
set route_iterations 20
set rounds 2
set block [ord::get_db_block]
set times {}

proc slew_eco_time {name start} {
  global times
  dict set times $name [expr {([clock milliseconds] - $start) / 60000.0}]
  utl::info FLW 1071 [format "slew ECO: %s took %.1f min" $name [dict get $times $name]]
}

# Extraction works on a copy, since it drops the router's patches from the
# database that it runs on.
proc slew_eco_extract {stem} {
  global dir
  write_db $dir/$stem.odb
  exec env EXTRACT_DB=$dir/$stem.odb EXTRACT_SPEF=$dir/$stem.spef openroad -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) $::env(SLICE_ROOT)/flow/common/extract_copy.tcl > $dir/${stem}_extract.log 2>&1
  if {![file exists $dir/$stem.spef]} {
    utl::error FLW 1072 "slew ECO: extraction wrote no $dir/$stem.spef"
  }
}

# Slew of each corner in a session of its own; returns the nets listed
proc slew_eco_measure {stem margin strict} {
  global dir root limit_ns
  set flags [list --odb $dir/$stem.odb --spef $dir/$stem.spef --out $dir/$stem --limit $limit_ns \
               --margin $margin --threads 2 --jobs 3]
  if {$strict} {
    lappend flags --fail-over-limit
  }
  set status [catch {exec python3 $root/scripts/slew_eco.py {*}$flags > $dir/${stem}_measure.log 2>@1} message]
  if {$status && !($strict && [string match "*over the limit*" $message])} {
    utl::error FLW 1073 "slew ECO: the slew sessions of $stem failed ($message), see $dir/${stem}_measure.log"
  }
  set file [open $dir/$stem/summary.txt]
  foreach line [split [string trimright [read $file]] \n] {
    utl::info FLW 1074 "slew ECO $stem: $line"
  }
  close $file
  set file [open $dir/$stem/nets.txt]
  set nets [split [string trim [read $file]] \n]
  close $file
  return [list $status [lsearch -all -inline -not $nets ""]]
}

# Master and place of every cell
proc slew_eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc slew_eco_round {number nets} {
  global dir block wire_length route_iterations
  set start [clock milliseconds]
  set before [slew_eco_cells]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set fillers [[$inst getMaster] getName] 1
    }
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  # The routing stage's capacity (global_route.tcl)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
  global_route -start_incremental -congestion_iterations 15 -allow_congestion

  # The extraction stands for every routed net; estimates only for new ones
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $dir/round$number.spef
  }

  # Only the listed nets may be buffered or have their drivers resized
  set touched {}
  foreach net [$block getNets] {
    if {[$net getName] ni $nets && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend touched $net
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1075 "slew ECO: no net $name"
    }
    if {[$net isDoNotTouch]} {
      utl::error FLW 1076 "slew ECO: $name is held by an earlier stage"
    }
  }
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $wire_length
  foreach object $touched {
    $object setDoNotTouch 0
  }

  # Only new and resized cells move; every other cell is locked around the
  # legaliser
  set added {}
  set resized {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
      continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      continue
    }
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  if {![llength $added] && ![llength $resized]} {
    utl::error FLW 1078 "slew ECO: round $number changed no cell on [llength $nets] nets"
  }
  global_connect
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ni $resized && [dict exists $before $name] &&
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 1079 "slew ECO: legalisation moved $moved cells of the routed layout"
  }
  set changed {}
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [concat $added $resized] {
    lassign [$inst getLocation] x y
    set was [expr {$inst in $resized ? " (was [lindex [dict get $before [$inst getName]] 0])" : ""}]
    utl::info FLW 1080 [format "slew ECO: round %d, %s %s%s at %.3f %.3f um" $number [$inst getName] \
      [[$inst getMaster] getName] $was [expr {$x / $dbu}] [expr {$y / $dbu}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  slew_eco_time "round $number insertion" $start
  write_db $dir/round${number}_placed.odb

  set start [clock milliseconds]
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1081 "slew ECO: round $number, [llength $added] cells added, [llength $resized] resized,\
    [dict size $changed] nets routed again"
  global_route -end_incremental -congestion_iterations 15 -allow_congestion
  # The changed nets are routed by a detailed route of the whole slice, in
  # which the router may move the wires of other nets beside them. Routing
  # only the changed nets, with every other net held as special wiring
  # (flow/common/route_changed_nets.tcl), left 14 M2 shorts on the first
  # trial after three rounds in which the nets named in its markers were
  # freed too: each new cell stood under held M2 wires in the congested east.
  set report $dir/round${number}_drc.rpt
  route_again $report [list -droute_end_iter $route_iterations -verbose 1]
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  if {$markers} {
    utl::error FLW 1086 "slew ECO: $markers router markers left, see $report"
  }
  filler_placement [dict keys $fillers]
  check_placement
  slew_eco_time "round $number routing" $start

  return [list [llength $added] [llength $resized] [dict size $changed]]
}

set start [clock milliseconds]
slew_eco_extract round1
lassign [slew_eco_measure round1 $select_margin 0] status nets
slew_eco_time "extraction and sessions before" $start
set history {}
set number 1
while {[llength $nets]} {
  if {$number > $rounds} {
    utl::error FLW 1083 "slew ECO: [llength $nets] nets still within the margin after $rounds rounds"
  }
  lassign [slew_eco_round $number $nets] cells resized routed
  lappend history [list $number [llength $nets] $cells $resized $routed]
  incr number
  set start [clock milliseconds]
  slew_eco_extract round$number
  # After a round only pins over the limit call for another one
  lassign [slew_eco_measure round$number 0 1] status nets
  slew_eco_time "extraction and sessions after round [expr {$number - 1}]" $start
}

set file [open $dir/report.txt w]
puts $file "Slew ECO of the routed slice (flow/wdu_slice/slew_eco.tcl)\n"
foreach stem [lsort [glob -nocomplain -directory $dir -type d round*]] {
  set stream [open $stem/summary.txt]
  puts $file "[file tail $stem]:\n[read $stream]"
  close $stream
}
foreach entry $history {
  lassign $entry round listed cells resized routed
  puts $file "Round $round: $listed nets listed, $cells cells added, $resized resized, $routed nets routed again"
}
puts $file "Stage run time:"
dict for {name minutes} $times {
  puts $file [format "  %-44s %6.1f min" $name $minutes]
}
close $file

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 1084 "slew ECO: passed, see $dir/report.txt"
