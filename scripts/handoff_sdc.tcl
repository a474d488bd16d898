# Clock arrivals and port slacks of kericho_wdu for the hand-off SDC, on the flat assembly, one corner and one mode per session

proc stop {message} {
  puts "FAIL handoff_sdc: $message"
  exit 1
}

foreach name {HANDOFF_ROLE HANDOFF_CORNER HANDOFF_MODE HANDOFF_SDC HANDOFF_REPORTS
  HANDOFF_TOP_NETLIST HANDOFF_SLICE_NETLIST HANDOFF_TOP_SPEF HANDOFF_SLICE_SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set role $::env(HANDOFF_ROLE)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
if {$role ni {signoff handoff}} {
  stop "HANDOFF_ROLE must be signoff or handoff, not $role"
}
if {$corner ni {SS TT FF}} {
  stop "HANDOFF_CORNER must be SS, TT or FF, not $corner"
}
if {$mode ni {func shift}} {
  stop "HANDOFF_MODE must be func or shift, not $mode"
}
set label "$role $mode $corner"
set sdc $::env(HANDOFF_SDC)
set inputs [list $sdc $::env(HANDOFF_TOP_NETLIST) $::env(HANDOFF_SLICE_NETLIST) \
  $::env(HANDOFF_TOP_SPEF) $::env(HANDOFF_SLICE_SPEF)]
if {$role eq "handoff"} {
  if {![info exists ::env(HANDOFF_REFERENCE)] || $::env(HANDOFF_REFERENCE) eq ""} {
    stop "HANDOFF_REFERENCE is not set"
  }
  lappend inputs $::env(HANDOFF_REFERENCE)
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$path does not exist or is empty"
  }
}
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
package require json::write

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc write_file {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Libraries of the corner
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      stop "expected one $group ${vt}VT $corner library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
# The SRAM macros have one typical view, used at every corner.
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {[sta::time_sta_ui 1e-12] < 0.999 || [sta::time_sta_ui 1e-12] > 1.001} {
  stop "the library time unit is not 1 ps"
}

# Netlists
read_verilog $::env(HANDOFF_TOP_NETLIST)
read_verilog $::env(HANDOFF_SLICE_NETLIST)
if {![link_design kericho_wdu] && ![sta::network_is_linked]} {
  stop "kericho_wdu does not link"
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    stop "$slice is not a wdu_slice netlist instance"
  }
}

# Parasitics
# The slice SPEF is one file, annotated below each of the eight instances.
sta::redirect_string_begin
read_spef $::env(HANDOFF_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(HANDOFF_SLICE_SPEF)
}
set spef_log [sta::redirect_string_end]
write_file $reports/spef.log $spef_log
set warnings [lsearch -all -inline -regexp [split $spef_log "\n"] {^(Warning|Error)}]
if {[llength $warnings]} {
  stop "[llength $warnings] warnings reading the SPEF files, first: [lindex $warnings 0]"
}

# Scan shift controls
# As in flat_timing.tcl: OpenSTA takes SE=1 on a clock gate as a constant
# that stops its clock, while the cell then passes the clock. In shift mode
# the constants on scan_en and test_mode move from the ports to the pins they
# reach through buffers and inverters, and clock gate enables stay free.
proc hold_at_loads {port} {
  set port_pin [sta::get_port_pin $port]
  set value [sta::pin_case_logic_value $port_pin]
  if {$value ni {0 1}} {
    error "[get_full_name $port] is not held at 0 or 1"
  }
  unset_case_analysis $port
  set constants {0 {} 1 {}}
  set drivers [list $port_pin $value]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver level]
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} continue
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set output [get_pins -of_objects $instance -filter "direction == output"]
        lappend drivers $output [expr {[$cell is_inverter] ? 1 - $level : $level}]
      } elseif {![string match ICG* [get_name $cell]] || [$pin port_name] ni {SE ENA}} {
        dict lappend constants $level $pin
      }
    }
    $pins finish
  }
  dict for {level pins} $constants {
    if {[llength $pins]} {
      sta::set_case_analysis $level $pins
    }
  }
}

# Constraints
# The sign-off SDC takes its reference registers from the top level only, as
# flat_timing.tcl does, so both sessions time against the same pin. Ports the
# SDC holds constant are noted, because they have no paths to compare.
set ::env(SIGNOFF_MODE) $mode
set ::env(HANDOFF_CORNER) $corner
set ::clock_tree_built 1
set held_ports {}
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set top [sta::top_instance]
  set found {}
  foreach object [::sta::flat_all_registers {*}$args] {
    set instance [expr {[string match *_p_Pin $object] ? [$object instance] : $object}]
    if {[$instance parent] eq $top} {
      lappend found $object
    }
  }
  return $found
}
rename ::set_case_analysis ::flat_set_case_analysis
proc ::set_case_analysis {value objects} {
  global mode held_ports
  foreach port [get_ports -quiet $objects] {
    lappend held_ports [get_full_name $port]
  }
  sta::set_case_analysis $value $objects
  if {$mode ne "shift"} {
    return
  }
  foreach port [get_ports -quiet {scan_en test_mode}] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
      hold_at_loads $port
    }
  }
}
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc} sdc_error]
set sdc_log [sta::redirect_string_end]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
rename ::set_case_analysis {}
rename ::flat_set_case_analysis ::set_case_analysis
write_file $reports/sdc.log $sdc_log
if {$sdc_status} {
  stop "$sdc: $sdc_error"
}
set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {^(Warning|Error)}]
if {[llength $warnings]} {
  stop "[llength $warnings] warnings reading [file tail $sdc], first: [lindex $warnings 0]"
}
if {$role eq "handoff" && ([info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival])} {
  stop "[file tail $sdc] sourced /opt/signoff/sdc.tcl; the hand-off SDC must stand alone"
}
set_propagated_clock [all_clocks]
foreach clock {core_clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "the SDC defines no clock $clock"
  }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Clock arrival at the top level's registers
# Only the sign-off session measures, with /opt/signoff/sdc.tcl, which the SDC
# loaded. Its port budgets count from the register nearest the mean of all
# top-level registers, and the hand-off SDC takes that mean. A register's
# arrival is midway between its early and late one, as ::clock_arrival
# counts it; early and late are averaged apart as well. The registers that
# the timed ports reach are measured for the record: in mission mode they sit
# a few ps later than the mean of all.
proc top_level {pin} {
  return [expr {[[$pin instance] parent] eq [sta::top_instance]}]
}

proc port_registers {ports} {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_full_name $port] ni $ports} continue
    if {[sta::port_direction $port] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return $found
}

proc arrival_summary {clock pins} {
  set means {}
  set earlies {}
  set lates {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set early {}
    set late {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key name
        if {$name ne $clock} continue
        lappend [expr {$side eq "min" ? "early" : "late"}] $time
      }
    }
    if {![llength $early] || ![llength $late]} continue
    set early [tcl::mathfunc::min {*}$early]
    set late [tcl::mathfunc::max {*}$late]
    lappend earlies [ps $early]
    lappend lates [ps $late]
    lappend means [ps [expr {($early + $late) / 2}]]
  }
  set count [llength $means]
  if {!$count} {
    return [list registers 0]
  }
  return [list registers $count \
    mean [expr {[tcl::mathop::+ {*}$means] / $count}] \
    early [expr {[tcl::mathop::+ {*}$earlies] / $count}] \
    late [expr {[tcl::mathop::+ {*}$lates] / $count}] \
    least [tcl::mathfunc::min {*}$means] \
    most [tcl::mathfunc::max {*}$means]]
}

proc pin_arrival {pin clock side} {
  set times {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
      lappend times [ps $time]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

if {$role eq "signoff"} {
  set timed_ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $held_ports && $name ni {rst_n ring_rst_n}} {
      lappend timed_ports $name
    }
  }
  set port_register_names [port_registers $timed_ports]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set arrival {}
  foreach clock {core_clk ring_clk} {
    if {![dict exists $all $clock]} {
      stop "$clock reaches no register"
    }
    set top_pins {}
    set port_pins {}
    dict for {pin corners} [dict get $all $clock] {
      if {![top_level $pin]} continue
      lappend top_pins $pin
      if {[dict exists $port_register_names [get_full_name [$pin instance]]]} {
        lappend port_pins $pin
      }
    }
    set top_summary [arrival_summary $clock $top_pins]
    if {[dict get $top_summary registers] == 0} {
      stop "$clock reaches no top-level register"
    }
    set reference {}
    foreach key [array names ::clock_arrival::chosen $clock,*] {
      set pin $::clock_arrival::chosen($key)
      set reference [list pin [get_full_name $pin] \
        early [pin_arrival $pin $clock min] late [pin_arrival $pin $clock max]]
    }
    if {![dict size $reference]} {
      stop "the sign-off SDC chose no reference register for $clock"
    }
    set port_pin [sta::get_port_pin [get_ports $clock]]
    set at_port [list early [pin_arrival $port_pin $clock min] late [pin_arrival $port_pin $clock max]]
    dict set arrival $clock [list top $top_summary ports [arrival_summary $clock $port_pins] \
      reference $reference clock_port $at_port]
  }

  proc json_value {value} {
    if {[string is double -strict $value]} {
      return [format %.3f $value]
    }
    if {[llength $value] > 1 && [llength $value] % 2 == 0} {
      set pairs {}
      dict for {key item} $value {
        lappend pairs $key [json_value $item]
      }
      return [json::write object {*}$pairs]
    }
    return [json::write string $value]
  }
  write_file $reports/arrival.json "[json::write object corner [json::write string $corner] \
    mode [json::write string $mode] sdc [json::write string [file normalize $sdc]] \
    netlists [json::write array [json::write string [file normalize $::env(HANDOFF_TOP_NETLIST)]] \
      [json::write string [file normalize $::env(HANDOFF_SLICE_NETLIST)]]] \
    spef [json::write array [json::write string [file normalize $::env(HANDOFF_TOP_SPEF)]] \
      [json::write string [file normalize $::env(HANDOFF_SLICE_SPEF)]]] \
    clocks [json_value $arrival]]\n"
  dict for {clock entry} $arrival {
    set top [dict get $entry top]
    set reference [dict get $entry reference]
    puts [format "INFO %s arrival/%s: mean %.1f ps (early %.1f, late %.1f) at %d top-level registers, %.1f to %.1f;\
      sign-off reference %s early %.1f late %.1f; %d port registers at %.1f ps; clock port %.1f ps" \
      $label $clock [dict get $top mean] [dict get $top early] [dict get $top late] \
      [dict get $top registers] [dict get $top least] [dict get $top most] \
      [dict get $reference pin] [dict get $reference early] [dict get $reference late] \
      [dict get $entry ports registers] [dict get $entry ports mean] [dict get $entry clock_port late]]
  }
}

# Port timing
# Each external port, clocks aside, takes the worst setup and hold slack of
# its pin, which covers every path from an input or to an output in any path
# group. A port without a path passes only where the SDC holds it constant,
# or for hold on the asynchronous resets, which have none. OpenSTA gives a
# port held by case analysis a slack of 0, so such a port is listed as held.
set rows {}
set missing {}
set worst {setup {} hold {}}
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
  foreach name [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set row [list $name $direction]
    if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
      lappend rows [list $name $direction held held]
      continue
    }
    foreach {check side} {setup max hold min} {
      set slack [get_property [get_ports $name] slack_$side]
      if {[finite $slack] && ([dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $slack $name]
      }
      if {![finite $slack]} {
        lappend row none
        if {$name ni $held_ports && !($check eq "hold" && $name in {rst_n ring_rst_n})} {
          lappend missing "$name $check"
        }
        continue
      }
      lappend row [format %.3f $slack]
    }
    lappend rows $row
  }
}
set table [join [lmap row $rows {join $row "\t"}] "\n"]
write_file $reports/ports.tsv "port\tdirection\tsetup\thold\n$table\n"
write_file $reports/held_ports.txt "[join [lsort -unique $held_ports] \n]\n"
file delete $reports/ports.rpt
foreach {direction ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
  foreach side {max min} {
    report_checks $direction $ports -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $reports/ports.rpt
  }
}

set failures {}
if {[llength $missing]} {
  lappend failures "[llength $missing] port checks without a path, first: [lindex $missing 0]"
}
if {[llength $rows] < 10} {
  lappend failures "only [llength $rows] ports timed"
}

# Comparison with the sign-off SDC
set compared 0
set worst_difference 0.0
if {$role eq "handoff"} {
  set reference {}
  set file [open $::env(HANDOFF_REFERENCE)]
  set header [gets $file]
  if {$header ne "port\tdirection\tsetup\thold"} {
    stop "unexpected header in $::env(HANDOFF_REFERENCE): $header"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      stop "unparsed line in $::env(HANDOFF_REFERENCE): $line"
    }
    dict set reference [lindex $fields 0] $fields
  }
  close $file
  set off {}
  set lines {}
  foreach row $rows {
    set name [lindex $row 0]
    if {![dict exists $reference $name]} {
      lappend off "$name is not in the sign-off table"
      continue
    }
    set other [dict get $reference $name]
    dict unset reference $name
    foreach {check index} {setup 2 hold 3} {
      set ours [lindex $row $index]
      set theirs [lindex $other $index]
      if {$ours in {none held} || $theirs in {none held}} {
        if {$ours ne $theirs} {
          lappend off "$name $check: hand-off $ours, sign-off $theirs"
        }
        lappend lines [format "%-24s %-5s %10s %10s" $name $check $theirs $ours]
        continue
      }
      set difference [expr {$ours - $theirs}]
      incr compared
      if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
      }
      lappend lines [format "%-24s %-5s %10.3f %10.3f %8.3f" $name $check $theirs $ours $difference]
      if {abs($difference) > 1.0} {
        lappend off [format "%s %s: hand-off %.1f ps, sign-off %.1f ps" $name $check $ours $theirs]
      }
    }
  }
  foreach name [dict keys $reference] {
    lappend off "$name is in the sign-off table only"
  }
  write_file $reports/compare.rpt [format "%-24s %-5s %10s %10s %8s\n%s\n" port check sign-off hand-off difference [join $lines "\n"]]
  if {[llength $off]} {
    lappend failures "[llength $off] port checks disagree by more than 1 ps: [join [lrange $off 0 4] {, }][expr {[llength $off] > 5 ? " and more in differ.rpt" : ""}]"
    write_file $reports/differ.rpt "[join $off "\n"]\n"
  }
}

# Summary
set text "[llength $rows] ports"
foreach check {setup hold} {
  set entry [dict get $worst $check]
  if {$entry eq ""} {
    lappend failures "no port has a $check slack"
    continue
  }
  append text [format ", worst %s %.1f ps at %s" $check {*}$entry]
}
if {$role eq "handoff"} {
  append text [format ", %d slacks compared, largest difference %.3f ps" $compared $worst_difference]
}
if {[llength $failures]} {
  append text ", [join $failures {; }]"
}
set line "[expr {[llength $failures] ? "FAIL" : "PASS"}] $label: $text"
write_file $reports/summary.txt "$line\n"
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
