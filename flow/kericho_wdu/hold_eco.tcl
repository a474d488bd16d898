# Hold ECO on the routed top
#
# The routed clocks can take a few ps of the hold that the repair at global
# routing left on its estimates, on paths where no cell can change flavour
# (one INVx1 of the slowest flavour between two result FIFO registers). So
# the filled database is extracted on a copy, timed one corner and mode a
# session as sign-off does, and a delay cell goes in at each endpoint below
# the margin. Only the new cells are legalised and only their nets are
# routed again, in a scratch session where every other net is held as
# special wiring, since a detailed route of the whole top takes most of an
# hour however small the change. That router keeps no corner spacing to the
# corners of special wiring, so the router's checker then compares a box
# round the changed nets before and after, each read afresh with every net
# regular. A new marker moves the new cell beside it by a step, or keeps the
# router out of its place where no new cell is near, and the round's nets are
# routed again; markers left after the last attempt make the stage route the
# whole top again in place, from every wire as it is. Then the layout is
# extracted and timed once more. A second round treats the misses that the
# first round's check finds, and the stage stops on any miss left or router
# marker.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(KERICHO_ROOT)/flow/common/route_changed_nets.tcl
source $::env(KERICHO_ROOT)/flow/common/window_markers.tcl
source $::env(KERICHO_ROOT)/flow/common/route_again.tcl
source $::env(KERICHO_ROOT)/flow/kericho_wdu/hold_eco_table.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set root $::env(KERICHO_ROOT)
set dir $::env(RESULTS_DIR)/hold_eco
file delete -force $dir
file mkdir $dir
# Margins in ps, for the new wires, which are chosen on estimates
set hold_margin 3.0
set setup_margin 3.0
set route_iterations 20
# Routing attempts of a round, the steps in um by which a new cell that a
# marker touches moves in the attempts after the first, and the margin in um
# of a keep-out round a marker away from the new cells
set route_attempts 4
set move_steps {0.54 -1.08 1.62}
set keepout_margin 0.06
# Both checks read one copy of the constraints, taken as the stage starts
file copy -force $root/constraints/kericho_wdu.sdc $dir/kericho_wdu.sdc
set helper [list python3 $root/scripts/hold_eco.py --slice-views $::env(HOLD_ECO_SLICE_VIEWS) --sdc $dir/kericho_wdu.sdc \
  --hold-margin $hold_margin --setup-margin $setup_margin --jobs $::env(NUM_CORES) --threads 1]
set times {}

proc hold_eco_extract {dir stem} {
  write_db $dir/$stem.odb
  exec env EXTRACT_DB=$dir/$stem.odb EXTRACT_SPEF=$dir/$stem.spef openroad -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) $::env(KERICHO_ROOT)/flow/common/extract_copy.tcl > $dir/${stem}_extract.log 2>&1
}

proc hold_eco_time {name start} {
  global times
  dict set times $name [expr {([clock milliseconds] - $start) / 60000.0}]
  utl::info FLW 1041 [format "hold ECO: %s took %.1f min" $name [dict get $times $name]]
}

# Legalisation of the given cells alone: every other cell is locked around
# the legaliser and gets its own status back after it, and the stage stops
# if a cell of the routed layout moved or changed.
proc hold_eco_legalise {free before} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {$inst in $free || [$inst getPlacementStatus] ni {PLACED FIRM}} {
      continue
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 1046 "hold ECO: legalisation moved or changed $moved cells of the routed layout"
  }
}

# Extraction before the first round
# Extraction drops the router's patches from the database it runs on, so it
# works on a copy.
set start [clock milliseconds]
hold_eco_extract $dir routed
hold_eco_time "extraction before" $start

# Rounds
# The port budgets count from the register nearest the mean clock arrival,
# and the new extraction may pick another one, which can move hold on a port
# path by several ps. A second round puts cells at the misses that the first
# round's check finds, on its own routes. Every round's check is made against
# the layout before the first.
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt
file delete -force $drc_report
set nets {}
set all_choices {}
set stem routed
set report_parts {}
set in_place {}
set marker_counts {}
for {set round 1} {$round <= 2} {incr round} {
  set out [expr {$round == 1 ? $dir : "$dir/round$round"}]
  file mkdir $out

  # Choice of cells
  set start [clock milliseconds]
  if {[catch {exec {*}$helper choose --odb $dir/$stem.odb --spef $dir/$stem.spef --out $out \
               --prefix [expr {$round == 1 ? "holdeco_" : "holdeco${round}_"}] > $out/choose.log 2>@1} message]} {
    utl::error FLW 1042 "hold ECO: the choice failed ($message), see $out/choose.log"
  }
  hold_eco_time "round $round sessions and choice" $start
  set choices {}
  if {[file exists $out/choices.txt]} {
    set file [open $out/choices.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line ne ""} {
        lappend choices [split $line \t]
      }
    }
    close $file
  }
  lappend report_parts $out/choice.txt
  utl::info FLW 1043 "hold ECO: round $round, [llength $choices] delay cells chosen, see $out/choice.txt"
  set all_choices [concat $all_choices $choices]
  set file [open $dir/all_choices.txt w]
  foreach choice $all_choices {
    puts $file [join $choice \t]
  }
  close $file

  if {[llength $choices]} {
    # Insertion
    set start [clock milliseconds]
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    source $::env(FASTROUTE_TCL)
    # The routing stage's capacity (global_route.tcl)
    set_global_routing_layer_adjustment M3 0.15
    set_global_routing_layer_adjustment M5 0.15
    set_global_routing_layer_adjustment M7 0.15
    global_route -start_incremental

    set round_nets {}
    set added {}
    foreach choice $choices {
      lassign $choice pin_name master name
      if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 1044 "hold ECO: an instance $name is there already"
      }
      set pin [get_pins $pin_name]
      set driven [[sta::sta_to_db_pin $pin] getNet]
      set inst [$block findInst [hold_eco_insert $pin $master $name]]
      set output [[$inst findITerm Y] getNet]
      # The resizer appends a number to the names it is given
      $inst rename $name
      if {[$block findNet ${name}_net] eq "NULL"} {
        $output rename ${name}_net
      }
      lappend added $inst
      foreach net [list $driven $output] {
        dict set round_nets [$net getName] $net
        dict set nets [$net getName] $net
      }
    }
    global_connect
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          utl::error FLW 1045 "hold ECO: [$inst getName] [[$iterm getMTerm] getName] has no supply net"
        }
      }
    }

    hold_eco_legalise $added $before
    foreach inst $added {
      lassign [$inst getLocation] x y
      utl::info FLW 1047 [format "hold ECO: %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
    hold_eco_time "round $round insertion and legalisation" $start

    # Incremental route of the changed nets, in attempts
    # Each attempt after the first moves a new cell that a marker touches by
    # a step, or keeps the router out of a marker's place on its layer where
    # no new cell is near, and routes the round's nets again.
    set keepouts {}
    set to_move {}
    for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
      set where [expr {$attempt == 1 ? $out : "$out/attempt$attempt"}]
      file mkdir $where
      set start [clock milliseconds]
      if {$attempt > 1} {
        remove_fillers
        global_route -start_incremental
        set step [expr {round([lindex $move_steps [expr {$attempt - 2}]] * [$block getDbUnitsPerMicron])}]
        foreach inst $to_move {
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + $step}] $y
        }
        hold_eco_legalise $to_move $before
        foreach inst $to_move {
          lassign [$inst getLocation] x y
          utl::info FLW 1069 [format "hold ECO: attempt %d, %s moved to %.3f %.3f um" $attempt [$inst getName] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
        }
      }
      dict for {name net} $round_nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::info FLW 1048 "hold ECO: round $round, attempt $attempt, [dict size $round_nets] nets routed again"
      global_route -end_incremental -allow_congestion
      hold_eco_time "round $round attempt $attempt global route" $start

      set start [clock milliseconds]
      set obstructions {}
      foreach keepout $keepouts {
        lassign $keepout layer_name kx0 ky0 kx1 ky1
        lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $kx0 $ky0 $kx1 $ky1]
      }
      # The scratch folder stays out of the reports folder, whose files the
      # flow's clean targets remove with rm -f.
      route_changed_nets [dict values $round_nets] $drc_report $route_iterations $where/route_scratch
      foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
      }
      hold_eco_time "round $round attempt $attempt detailed route" $start

      filler_placement $::env(FILL_CELLS)
      check_placement

      # Wiring of every other net as it was at the round's start
      write_db $dir/held_after.odb
      if {[catch {exec $::env(OPENROAD_EXE) -python -exit $root/scripts/check_held_wires.py \
             $dir/$stem.odb $dir/held_after.odb {*}[dict keys $round_nets] \
             > $where/held_wires.log 2>@1} message]} {
        utl::error FLW 1053 "hold ECO: wiring outside the changed nets moved, or a changed net is open ($message), see $where/held_wires.log"
      }

      # Markers to the held wiring, which the scratch router does not see
      set start [clock milliseconds]
      set new_markers [window_markers $dir/$stem.odb $dir/held_after.odb [dict values $round_nets] \
                         $where/window_markers.rpt $where/window_markers]
      hold_eco_time "round $round attempt $attempt marker check" $start
      lappend marker_counts "round $round attempt $attempt: $new_markers"
      if {!$new_markers} {
        break
      }
      # A marker's cause: a new cell near it on one of its nets, or one of
      # the marker's own sources, moves; otherwise a keep-out, unless that
      # would cover a pin of the round's nets, where every new cell on the
      # marker's nets moves instead.
      set to_move {}
      set units [$block getDbUnitsPerMicron]
      foreach record [window_markers_read $where/window_markers.rpt] {
        set sources {}
        set instances {}
        foreach {- kind name} [regexp -all -inline {(net|inst):(\S+)} [dict get $record sources]] {
          lappend [expr {$kind eq "net" ? "sources" : "instances"}] [string map {\\ {}} $name]
        }
        lassign [lmap value [dict get $record box] {expr {round($value * $units)}}] mx0 my0 mx1 my1
        set causes {}
        set on_nets {}
        foreach inst $added {
          set on_net 0
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] in $sources} {
              set on_net 1
            }
          }
          if {$on_net} {
            lappend on_nets $inst
          }
          set box [$inst getBBox]
          set close [expr {!([$box xMax] + $units < $mx0 || [$box xMin] - $units > $mx1 ||
                             [$box yMax] + $units < $my0 || [$box yMin] - $units > $my1)}]
          if {[$inst getName] in $instances || ($close && $on_net)} {
            lappend causes $inst
          }
        }
        if {![llength $causes]} {
          set k [expr {round($keepout_margin * $units)}]
          set keepout [list [dict get $record layer] [expr {$mx0 - $k}] [expr {$my0 - $k}] [expr {$mx1 + $k}] [expr {$my1 + $k}]]
          set covers 0
          dict for {name net} $round_nets {
            foreach iterm [$net getITerms] {
              set box [$iterm getBBox]
              if {!([$box xMax] < [lindex $keepout 1] || [$box xMin] > [lindex $keepout 3] ||
                    [$box yMax] < [lindex $keepout 2] || [$box yMin] > [lindex $keepout 4])} {
                set covers 1
              }
            }
          }
          if {$covers} {
            set causes $on_nets
          } else {
            lappend keepouts $keepout
          }
        }
        foreach inst $causes {
          if {$inst ni $to_move} {
            lappend to_move $inst
          }
        }
      }
      utl::warn FLW 1066 "hold ECO: round $round, attempt $attempt left $new_markers new markers by the held wiring (see $where/window_markers.rpt); [llength $to_move] cells to move, [llength $keepouts] keep-outs"
    }
    if {$new_markers} {
      # The whole top in place: the router starts from every wire as it is,
      # and its report covers every net.
      set start [clock milliseconds]
      utl::warn FLW 1067 "hold ECO: round $round, markers left after $route_attempts attempts; the top is routed again in place"
      remove_fillers
      route_again $drc_report [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
      if {![design_is_routed]} {
        utl::error FLW 1070 "hold ECO: the top is not fully routed after routing it again in place"
      }
      filler_placement $::env(FILL_CELLS)
      check_placement
      lappend in_place $round
      hold_eco_time "round $round detailed route in place" $start
    }
  } elseif {$round == 1} {
    set file [open $drc_report w]
    close $file
  }

  # The check on the new routes
  set start [clock milliseconds]
  hold_eco_extract $dir rerouted
  hold_eco_time "round $round extraction after" $start
  set start [clock milliseconds]
  set status [catch {exec {*}$helper verdict --odb $dir/rerouted.odb --spef $dir/rerouted.spef --out $out \
                       --before $dir/before/measure.json --drc $drc_report --report $out/check.txt \
                       {*}[expr {[llength $all_choices] ? [list --choices $dir/all_choices.txt] : {}}] \
                       > $out/check.log 2>@1} message]
  hold_eco_time "round $round sessions after" $start
  lappend report_parts $out/check.txt
  set markers 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  if {!$status || ![llength $choices] || $markers} {
    break
  }
  set stem rerouted
}

set file [open $dir/report.txt w]
foreach name $report_parts {
  if {[file exists $name]} {
    set stream [open $name]
    puts $file [read $stream]
    close $stream
  }
}
puts $file "New markers by the held wiring, by routing attempt:"
foreach line $marker_counts {
  puts $file "  $line"
}
puts $file "Top routed again in place after round: [expr {[llength $in_place] ? [join $in_place {, }] : {none}}]"
puts $file "Stage run time:"
dict for {name minutes} $times {
  puts $file [format "  %-36s %6.1f min" $name $minutes]
}
close $file
if {$status} {
  utl::error FLW 1049 "hold ECO: the check after the reroute failed ($message), see $dir/report.txt"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 1050 "hold ECO: passed, see $dir/report.txt"
