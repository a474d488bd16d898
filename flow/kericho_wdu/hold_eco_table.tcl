# Hold ECO slacks at one corner and mode, with each delay cell tried at each endpoint

proc hold_eco_emit {stream args} {
  puts $stream [join $args "\t"]
}

proc hold_eco_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return 1e30
  }
  return [format %.3f $value]
}

# The endpoint and the other loads of its driver: a cell at the endpoint
# changes the driver's load, so their slacks move too. Loads that are
# endpoints of the list themselves get their own cell, and are judged with
# every cell in.
proc hold_eco_neighbours {pin ends} {
  set pins [list $pin]
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {$other ne $pin && [sta::pin_direction $other] eq "input" && ![dict exists $ends [get_full_name $other]]} {
        lappend pins $other
      }
    }
  }
  return $pins
}

proc hold_eco_worst {pins side} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [hold_eco_slack $pin $side])}]
  }
  return [format %.3f $worst]
}

proc hold_eco_row {stream pin master neighbours} {
  hold_eco_emit $stream slack [get_full_name $pin] $master [hold_eco_slack $pin min] [hold_eco_slack $pin max] \
    [hold_eco_worst $neighbours min] [hold_eco_worst $neighbours max]
}

proc hold_eco_worst_path {side} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return [format %.3f $worst]
}

# A delay cell at the pin, placed on it; the wire between them is a stub
proc hold_eco_insert {pin master name} {
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # With several corners loaded each has its own cell; the first stands for all
  set cells [get_lib_cells -quiet */$master]
  if {![llength $cells]} {
    error "hold ECO: no library cell $master"
  }
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  # The resizer may append a number to the name, so the cell is found from
  # the pin that it now drives.
  set cell [[[$db_pin getNet] getFirstOutput] getInst]
  if {[[$cell getMaster] getName] ne $master} {
    error "hold ECO: no $master drives [get_full_name $pin] after the insertion"
  }
  return [$cell getName]
}

proc hold_eco_session {session} {
  suppress_message STA 1212
  foreach library [dict get $session libraries] {
    read_liberty $library
  }
  read_db [dict get $session database]
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef [dict get $session parasitics]

  # Sign-off's reading of the SDC: one corner, the mode by SIGNOFF_MODE, and
  # the test ports held, so the flow's variable goes.
  unset -nocomplain ::env(KERICHO_FLOW)
  foreach {name key} {SIGNOFF_CORNER corner SIGNOFF_ROLE role SIGNOFF_MODE mode} {
    set ::$name [dict get $session $key]
    set ::env($name) [dict get $session $key]
  }
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set here [pwd]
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
  # parasitics again replaces them. The estimates stand behind the
  # extraction for the nets that a trial cell splits.
  estimate_parasitics -placement
  read_spef [dict get $session parasitics]
  set_cmd_units -time ps

  set stream [open [dict get $session output] w]
  hold_eco_emit $stream worst [hold_eco_worst_path min] [hold_eco_worst_path max]

  # Endpoints below the margin, or those named
  set ends {}
  if {[dict get $session endpoints] eq ""} {
    foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
                   -slack_max [dict get $session margin]] {
      set pin [$end pin]
      if {[sta::is_top_level_port $pin]} {
        continue
      }
      lappend ends [get_full_name $pin]
    }
    set ends [lsort -unique $ends]
  } else {
    set file [open [dict get $session endpoints]]
    foreach line [split [read $file] \n] {
      if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
        lappend ends [lindex $line 0]
      }
    }
    close $file
  }

  set listed {}
  foreach name $ends {
    dict set listed $name 1
  }

  switch [dict get $session task] {
    table {
      # Every endpoint gets a cell of the one master at once. Trial cells
      # taken out again one by one, by remove_buffers or by hand, left the
      # timer with a pin that it no longer knew (ORD-2018) some hundred
      # trials on, and replace_cell dropped the extraction of the driver's
      # net, so each master has a session of its own.
      set master [dict get $session cells]
      if {[llength $master] != 1} {
        error "hold ECO: a table session takes one master, not [llength $master]"
      }
      set rows {}
      foreach name $ends {
        set pin [get_pins $name]
        set neighbours [hold_eco_neighbours $pin $listed]
        hold_eco_row $stream $pin - $neighbours
        lappend rows [list $pin $neighbours]
      }
      set number 0
      foreach row $rows {
        hold_eco_insert [lindex $row 0] $master hold_eco_trial[incr number]
      }
      foreach row $rows {
        hold_eco_row $stream [lindex $row 0] $master [lindex $row 1]
      }
    }
    check {
      set file [open [dict get $session choices]]
      set choices [split [string trim [read $file]] \n]
      close $file
      set rows {}
      foreach choice $choices {
        lassign $choice name master cell
        set pin [get_pins $name]
        lappend rows [list $pin $master [hold_eco_neighbours $pin {}]]
      }
      foreach choice $choices {
        lassign $choice name master cell
        hold_eco_insert [get_pins $name] $master $cell
      }
      foreach row $rows {
        hold_eco_row $stream {*}$row
      }
      hold_eco_emit $stream worst [hold_eco_worst_path min] [hold_eco_worst_path max]
    }
    default {
      error "hold ECO: unknown task [dict get $session task]"
    }
  }
  hold_eco_emit $stream end
  close $stream
}
