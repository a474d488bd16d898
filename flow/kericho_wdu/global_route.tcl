# Vertical capacity at the east margin
# The platform takes a quarter off every layer. With that the first global
# route of the fourth pass overflowed M5 by 17,486 at the east margin (x 660
# to 700 um), where the 3-to-4 turn's 560 hop nets climb from slice 3 to
# slice 4, and with 15% off M3, M5 and M7 it still overflowed by 16,604. The
# router counts M3 in the margin's vertical capacity but assigns none of the
# turn to it (its pins are on M4 at the slices' edge), so M5 took it all.
# With M3 taken out of the margin, the router sends part of the turn over the
# slices on M7. A trial at 4 threads routed with no overflow; the flow at 8
# threads left 695 (M4 166, M5 277, M6 135, M7 117), which goes on to
# detailed routing.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M7 0.15
set block [ord::get_db_block]
set margin_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set margin_west [expr {max($margin_west, [[$inst getBBox] xMax])}]
  }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set_global_routing_region_adjustment [list [expr {$margin_west / double($dbu)}] 0 \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -layer M3 -adjustment 1.0
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"
# ASAP7 has no antenna rules, and with overflow left the antenna step drops
# the global routes: the fourth pass's stage then stopped at its last
# parasitics estimate (EST-0005) after 86 minutes of hold repair.
set ::env(SKIP_ANTENNA_REPAIR) 1

# Long wires
# On the sixth pass the activation inputs' wires from their port buffers at
# the west pins to the ingress registers in the column (up to 190 um from a
# BUFx4) reached 0.356 ns of slew at SS on 16 pins after routing, against the
# limit of 0.32 ns, while the global-route estimate of the worst of them read
# 0.217 ns. A slew margin that catches 0.217 ns would buffer half the top, so
# the repair on the global routes also breaks every wire longer than 120 um.
# Nets on slice pins are held for it: in a trial it put 219 buffers on the
# hop nets of the 3-to-4 turn, 201 of them in the east margin, where those
# nets already met their slew and their budgets. On the seventh pass two
# fan-out nets of the placement's buffering (a BUFx5 driving 34 loads over
# 90 um, a BUFx10 driving 76) still reached 0.320 ns at SS and 0.3202 ns at
# FF after routing, so this repair also aims a fifth below the slew limit,
# as the slice's repair at global routing does.
if {[info commands ::stock_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::stock_repair_design_helper
  proc ::repair_design_helper {} {
    ::stock_repair_design_helper
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend held $net
          $net setDoNotTouch 1
          break
        }
      }
    }
    log_cmd repair_design -max_wire_length 120 -slew_margin 20 -verbose
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
}

# Hold cells beside their loads
# On the third pass hold repair put HB4xp67 cells at the start of the
# activation inputs' long wires into the column (hold4580 drove 18.9 fF over
# 66 um with 0.44 ns of slew at SS), which left 18 pins over the slew limit
# and four activation inputs 30 ps short of setup at SS. A repair_design
# after the hold repair found none of that slew on global-route parasitics
# (a trial of the fourth pass's placement: 0 violations, 11 HB cells still
# driving more than 30 um). So after the stock repairs every HB cell whose
# loads lie more than 30 um away moves to their centre, a chain of them one
# cell a round, and the wire is left to the cell ahead of the chain; then
# setup and hold are repaired again on what that changed.
proc ::hold_cells_to_loads {reach rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved_total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match HB* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          if {$ok} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs]} {
        continue
      }
      set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      lassign [$inst getLocation] x y
      if {(abs($cx - $x) + abs($cy - $y)) / double($dbu) <= $reach} {
        continue
      }
      $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
      incr moved
    }
    incr moved_total $moved
    if {!$moved} {
      break
    }
  }
  utl::info FLW 978 "hold cells moved beside their loads: $moved_total in $round rounds"
  return $moved_total
}

if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$args
    # The moves happen inside an incremental route of their own, so that the
    # global router sees the nets that they change.
    global_route -start_incremental
    set moved [::hold_cells_to_loads 30.0 4]
    detailed_placement
    global_route -end_incremental
    if {$moved} {
      estimate_parasitics -global_routing
      ::stock_repair_timing_helper -setup {*}$args
      ::stock_repair_timing_helper -hold {*}$args
    }
  }
}

# Incremental routes after the repairs
# The stock script ends each incremental route without the stage's
# arguments, and with overflow left it then stops the stage.
if {[info commands ::top_global_route] eq ""} {
  rename ::global_route ::top_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::top_global_route {*}$args
  }
}
