# Routing repair on the routed database: the nets named in the detailed
# router's last violation report lose their wires and are routed again, with
# every other wire kept. Rounds repeat while violations remain and fall, and
# the database is written after each round that reduced them.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_again.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set count [violation_count $report]
utl::info FLW 971 "routing repair: $count violations to start with"
for {set round 1} {$round <= 3 && $count > 0} {incr round} {
  set rerouted 0
  foreach name [violating_nets $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set report $::env(REPORTS_DIR)/5_route_drc_repair_$round.rpt
  route_again $report
  set previous $count
  set count [violation_count $report]
  utl::info FLW 972 "routing repair round $round: $rerouted nets routed again, $count violations left"
  if {$count >= $previous} {
    break
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
