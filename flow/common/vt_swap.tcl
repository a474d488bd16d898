# Threshold-voltage swaps on a routed database
#
# The R, L and SL flavours of an ASAP7 cell share footprint and pin shapes,
# so a swap keeps placement and wires and only the GDS changes.

namespace eval vt_swap {
  # Slowest first
  variable flavours {R L SL}
  variable kinds
  variable registers {}
  variable instances {}
  variable settings {}
}

proc vt_swap::split_master {name} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# The next flavour down (min, for hold) or up (max, for setup), or ""
proc vt_swap::next_master {name side} {
  variable flavours
  set parts [split_master $name]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts stem flavour
  set at [expr {[lsearch $flavours $flavour] + ($side eq "min" ? -1 : 1)}]
  if {$at < 0 || $at >= [llength $flavours]} {
    return ""
  }
  return $stem[lindex $flavours $at]
}

proc vt_swap::pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
      lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

proc vt_swap::same_footprint {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  if {[llength [$master getMTerms]] != [llength [$other getMTerms]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [pin_boxes $mterm] ne [pin_boxes $twin]} {
      return 0
    }
  }
  return 1
}

# Swap list: instance, old master, new master on each line; # starts a comment
proc vt_swap::read_list {file} {
  if {![file readable $file]} {
    utl::error FLW 1001 "vt swap: cannot read $file"
  }
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set swaps {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
      utl::error FLW 1002 "vt swap: $file line $number is not 'instance old new': $line"
    }
    lappend swaps $fields
  }
  return $swaps
}

proc apply_vt_swaps {file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swaps [vt_swap::read_list $file]
  foreach swap $swaps {
    lassign $swap name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1003 "vt swap: no instance $name in the design"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $old} {
      utl::error FLW 1004 "vt swap: $name is [$master getName], the list has $old"
    }
    set target [$db findMaster $new]
    if {$target eq "NULL"} {
      utl::error FLW 1005 "vt swap: no master $new for $name"
    }
    set stem [lindex [vt_swap::split_master $old] 0]
    if {$stem eq "" || $stem ne [lindex [vt_swap::split_master $new] 0]} {
      utl::error FLW 1006 "vt swap: $old and $new are not flavours of one cell ($name)"
    }
    if {![vt_swap::same_footprint $master $target]} {
      utl::error FLW 1007 "vt swap: $new differs from $old in footprint or pins ($name)"
    }
    if {![$inst swapMaster $target]} {
      utl::error FLW 1008 "vt swap: swapMaster refused $new on $name"
    }
  }
  utl::info FLW 1009 "vt swap: [llength $swaps] cells swapped from $file"
  return [llength $swaps]
}

# Timing queries

proc vt_swap::emit {stream args} {
  puts $stream [join $args "\t"]
}

proc vt_swap::ps {value} {
  format %.3f $value
}

# Worst slack through a pin in ps; no path counts as very large
proc vt_swap::slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return 1e30
  }
  return $value
}

proc vt_swap::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Worst path to each endpoint below the limit, worst first: {pin slack start}
proc vt_swap::ends {side limit} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 \
                 -endpoint_path_count 1 -slack_max $limit] {
    set pin [$end pin]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $found $pin] && [lindex [dict get $found $pin] 0] <= $slack} {
      continue
    }
    dict set found $pin [list $slack [get_full_name [get_property $end startpoint]]]
  }
  set ranked {}
  dict for {pin entry} $found {
    lappend ranked [list $pin {*}$entry]
  }
  return [lsort -real -index 1 $ranked]
}

# The worst slack by a path search: worst_slack_cmd keeps an incremental
# record that can go stale after a swap and its undo (-1117 ps against a
# true -61.7 ps on the slice), while path searches stay exact.
proc vt_swap::worst {side} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

proc vt_swap::summary {stream phase} {
  variable settings
  foreach side {max min} {
    set margin [dict get $settings margin $side]
    set worst [worst $side]
    set below 0
    set short 0
    set left 0
    set listed {}
    foreach entry [ends $side $margin] {
      lassign $entry pin value start
      set alone [matches $start [dict get $settings leave]]
      incr short
      incr left $alone
      if {$value < 0} {
        incr below
      }
      lappend listed [list endpoint $phase $side [ps $value] [get_full_name $pin] $start $alone]
    }
    emit $stream summary $phase $side [ps $worst] $below $short $left
    foreach line $listed {
      emit $stream {*}$line
    }
  }
}

# Cell classes

proc vt_swap::kind {inst} {
  variable kinds
  variable registers
  variable settings
  set name [get_full_name $inst]
  if {[info exists kinds($name)]} {
    return $kinds($name)
  }
  if {![dict size $registers]} {
    foreach register [all_registers -cells] {
      dict set registers [get_full_name $register] 1
    }
  }
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set on_clock 0
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      set on_clock 1
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $registers $name]} {
    set kind register
  } elseif {$on_clock} {
    set kind clock
  } elseif {[matches $name [dict get $settings skip]]} {
    set kind skipped
  } elseif {![llength [split_master [$master getName]]]} {
    set kind plain
  } elseif {[matches $name [dict get $settings port_buffers]]} {
    set kind port
  } else {
    set kind cell
  }
  set kinds($name) $kind
  return $kind
}

proc vt_swap::master_of {inst} {
  [[sta::sta_to_db_inst $inst] getMaster] getName
}

# The move of a cell towards the side, or "" with the reason in why
proc vt_swap::move {inst side avoid why} {
  upvar $why reason
  set name [get_full_name $inst]
  set master [master_of $inst]
  set target [next_master $master $side]
  if {$target eq ""} {
    set reason "$name $master is the [expr {$side eq "min" ? "slowest" : "fastest"}] flavour"
    return ""
  }
  if {[dict exists $avoid $name $target]} {
    set reason "$name $target is held back"
    return ""
  }
  set other [[ord::get_db] findMaster $target]
  if {$other eq "NULL" || ![llength [get_lib_cells -quiet */$target]]} {
    set reason "$name $target has no view here"
    return ""
  }
  if {![same_footprint [[sta::sta_to_db_inst $inst] getMaster] $other]} {
    set reason "$name $target has another footprint"
    return ""
  }
  return $target
}

proc vt_swap::swap {inst master} {
  if {![[sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $master]]} {
    error "swapMaster refused $master on [get_full_name $inst]"
  }
}

# The cell's pins and the drivers of its inputs: every path whose delay a
# swap changes runs through one of them.
proc vt_swap::around {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    set direction [sta::pin_direction $pin]
    if {$direction ni {input output}} {
      continue
    }
    lappend pins $pin
    if {$direction ne "input"} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[sta::pin_direction $other] eq "output"} {
          lappend pins $other
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
          lappend pins $port
        }
      }
    }
  }
  return $pins
}

proc vt_swap::worst_around {pins} {
  set worst {max 1e30 min 1e30}
  foreach pin $pins {
    foreach side {max min} {
      dict set worst $side [expr {min([dict get $worst $side], [slack $pin $side])}]
    }
  }
  return $worst
}

# A swap may not take a side below its margin, nor make it worse where it
# was below already. The answer is "" or what went wrong.
proc vt_swap::verdict {before after} {
  variable settings
  set problems {}
  foreach side {max min} {
    set limit [expr {min([dict get $settings rule $side], [dict get $before $side]) - 0.01}]
    if {[dict get $after $side] < $limit} {
      lappend problems "[dict get {max setup min hold} $side] [ps [dict get $after $side]] ps\
        (was [ps [dict get $before $side]])"
    }
  }
  return [join $problems ", "]
}

proc vt_swap::path_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
      continue
    }
    set inst [$pin instance]
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# Moves on the worst path to an endpoint: {inst target ...}; why gets the
# reason when there is none.
proc vt_swap::candidates {end side avoid why} {
  variable settings
  upvar $why reason
  set moves {}
  set ports {}
  set others 0
  set reasons {}
  foreach inst [path_cells $end] {
    set kind [kind $inst]
    if {$kind in {macro register clock}} {
      continue
    }
    if {$kind ne "port"} {
      incr others
    }
    if {$kind eq "skipped"} {
      lappend reasons "[get_full_name $inst] is never swapped"
      continue
    }
    if {$kind eq "plain"} {
      lappend reasons "[get_full_name $inst] [master_of $inst] has no flavours"
      continue
    }
    set target [move $inst $side $avoid note]
    if {$target eq ""} {
      lappend reasons $note
    } elseif {$kind eq "port"} {
      lappend ports $inst $target
    } else {
      lappend moves $inst $target
    }
  }
  # The flow chose the port buffers for the boundary, so by default they
  # move only on a path that has no other cell.
  set fallback [expr {[dict get $settings port_rule] eq "fallback" && ![llength $moves]}]
  if {$others == 0 || $fallback} {
    lappend moves {*}$ports
  } elseif {[llength $ports]} {
    lappend reasons "port buffer [get_full_name [lindex $ports 0]] left as it is"
  }
  if {![llength $moves]} {
    set reason [expr {[llength $reasons] ? [join $reasons "; "] : "no cell between the registers"}]
  }
  return $moves
}

# Proposals

proc vt_swap::propose {stream side avoid} {
  variable settings
  set target [dict get $settings margin $side]
  set origin {}
  set cause {}
  foreach entry [ends $side $target] {
    lassign $entry pin first start
    set endpoint [get_full_name $pin]
    if {[matches $start [dict get $settings leave]]} {
      continue
    }
    for {set step 0} {$step <= 16} {incr step} {
      set now [slack $pin $side]
      if {$now >= $target} {
        break
      }
      if {$step == 16} {
        emit $stream unfixed $side [ps $now] $endpoint $start "16 swaps on its paths fell short"
        break
      }
      set end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1 \
                         -endpoint_path_count 1] 0]
      set moves [candidates $end $side $avoid reason]
      if {![llength $moves]} {
        emit $stream unfixed $side [ps $now] $endpoint $start $reason
        break
      }
      set best ""
      set best_gain 0.01
      set refused {}
      foreach {inst master} $moves {
        set old [master_of $inst]
        set pins [around $inst]
        set before [worst_around $pins]
        swap $inst $master
        set gain [expr {[slack $pin $side] - $now}]
        set problem [verdict $before [worst_around $pins]]
        swap $inst $old
        if {$problem ne ""} {
          lappend refused "[get_full_name $inst] $master: $problem"
        } elseif {$gain > $best_gain} {
          set best [list $inst $master]
          set best_gain $gain
        }
      }
      if {$best eq ""} {
        set reason [expr {[llength $refused] ? [join $refused "; "] : "no swap on the path gains"}]
        emit $stream unfixed $side [ps $now] $endpoint $start $reason
        break
      }
      lassign $best inst master
      set name [get_full_name $inst]
      if {![dict exists $origin $name]} {
        dict set origin $name [master_of $inst]
      }
      swap $inst $master
      dict set cause $name [list $master $endpoint [ps $best_gain]]
    }
  }
  dict for {name entry} $cause {
    emit $stream propose $name [dict get $origin $name] {*}[linsert $entry 1 $side]
  }
  return [dict size $cause]
}

# Proposals are applied together; those that break the rule are taken back
# until the rest holds. Each pass takes one back at least, so it ends.
proc vt_swap::check {stream proposals} {
  variable instances
  set open {}
  foreach proposal $proposals {
    lassign $proposal name from to
    if {![dict exists $instances $name]} {
      utl::error FLW 1010 "vt swap: no instance $name for a proposal"
    }
    set inst [dict get $instances $name]
    if {[master_of $inst] ne $from} {
      utl::error FLW 1011 "vt swap: $name is [master_of $inst], the proposal has $from"
    }
    set pins [around $inst]
    dict set open $name [list $inst $from $to $pins [worst_around $pins]]
  }
  dict for {name entry} $open {
    swap [lindex $entry 0] [lindex $entry 2]
  }
  set refused {}
  while {1} {
    set failing {}
    dict for {name entry} $open {
      lassign $entry inst from to pins before
      set problem [verdict $before [worst_around $pins]]
      if {$problem ne ""} {
        dict set failing $name $problem
      }
    }
    if {![dict size $failing]} {
      break
    }
    dict for {name problem} $failing {
      lassign [dict get $open $name] inst from
      swap $inst $from
      dict set refused $name $problem
      dict unset open $name
    }
  }
  foreach proposal $proposals {
    lassign $proposal name from to
    if {[dict exists $refused $name]} {
      emit $stream verdict $name $from $to reject [dict get $refused $name]
    } else {
      emit $stream verdict $name $from $to accept ""
    }
  }
}

# Every pin whose slew is over the threshold (ps), with its net,
# for the slew ECO (scripts/slew_eco.py)
proc vt_swap::slews {stream threshold} {
  set count 0
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew <= $threshold} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    # The database's name, in which brackets are escaped
    set name [expr {$net eq "" ? "-" : [[sta::sta_to_db_net $net] getName]}]
    emit $stream slew [get_full_name $pin] $name [ps $slew]
  }
  emit $stream slews $count [ps $worst]
}

# One corner and one mode, loaded as sign-off loads them
proc vt_swap_session {session} {
  set vt_swap::settings $session
  set here [pwd]

  suppress_message STA 1212
  foreach library [dict get $session libraries] {
    read_liberty $library
  }
  read_db [dict get $session database]
  if {[dict get $session swaps] ne ""} {
    apply_vt_swaps [dict get $session swaps]
  }
  read_spef [dict get $session parasitics]

  # Port budgets count from the reference register that the SDC picks for
  # this corner alone. The flow's variable frees the test ports for repair,
  # which sign-off does not do.
  unset -nocomplain ::env(KERICHO_FLOW)
  foreach {name key} {SIGNOFF_CORNER corner SIGNOFF_ROLE role SIGNOFF_MODE mode} {
    set ::$name [dict get $session $key]
    set ::env($name) [dict get $session $key]
  }
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  cd [dict get $session root]
  foreach file [dict get $session constraints] {
    uplevel #0 [list source $file]
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # The SDC's arrival lookups leave reduced net models behind; reading the
  # parasitics again replaces them.
  read_spef [dict get $session parasitics]
  set_cmd_units -time ps

  set stream [open [dict get $session output] w]
  vt_swap::summary $stream before

  set avoid {}
  if {[dict get $session avoid] ne ""} {
    foreach entry [vt_swap::read_list [dict get $session avoid]] {
      dict set avoid [lindex $entry 0] [lindex $entry 2] 1
    }
  }
  set task [dict get $session task]
  switch $task {
    measure {}
    hold {
      vt_swap::propose $stream min $avoid
      vt_swap::summary $stream after
    }
    setup {
      vt_swap::propose $stream max $avoid
      vt_swap::summary $stream after
    }
    slew {
      vt_swap::slews $stream [dict get $session threshold]
    }
    check {
      foreach inst [sta::network_leaf_instances] {
        dict set vt_swap::instances [get_full_name $inst] $inst
      }
      vt_swap::check $stream [vt_swap::read_list [dict get $session proposals]]
      vt_swap::summary $stream after
    }
    default {
      utl::error FLW 1012 "vt swap: unknown task $task"
    }
  }
  vt_swap::emit $stream end
  close $stream
}
