# Flat timing of kericho_wdu with the eight slices read as netlists, one corner and one mode per session

set failures {}
proc stop {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_REPORTS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {slow typical fast}} {
  stop "FLAT_CORNER must be slow, typical or fast, not $corner"
}
if {$mode ni {func shift}} {
  stop "FLAT_MODE must be func or shift, not $mode"
}
set tag [dict get {slow SS typical TT fast FF} $corner]
set label "$mode $tag"
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc $root/constraints/kericho_wdu.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set parasitics 1
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) eq "none"} {
  set parasitics 0
}
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $sdc]
if {$parasitics} {
  foreach name {FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set (FLAT_SPEF=none runs without parasitics, which is not a sign-off)"
    }
    lappend inputs $::env($name)
  }
}
foreach path $inputs {
  if {![file isfile $path]} {
    stop "$path does not exist"
  }
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set unannotated_limit 10
if {[info exists ::env(FLAT_UNANNOTATED_LIMIT)]} {
  set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# Every figure line ends in PASS, FAIL or INFO. Without parasitics each one says so.
proc result {name ok text} {
  global failures label parasitics
  set status [dict get {1 PASS 0 FAIL info INFO} $ok]
  if {!$parasitics} {
    append text ", no parasitics"
  }
  puts "$status $label $name: $text"
  if {$status eq "FAIL"} {
    lappend failures $name
  }
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# An arrival that OpenSTA reports as INF or -INF is none
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# Libraries of the corner
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      stop "expected one $group ${vt}VT $tag library, found [llength $files]"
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
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
if {![link_design kericho_wdu] && ![sta::network_is_linked]} {
  stop "kericho_wdu does not link"
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    stop "$slice is not a wdu_slice netlist instance"
  }
}

# A cell without a Liberty view is a black box. One without connections is a
# physical-only cell that the netlist writer kept, and times nothing.
set unlinked {}
set physical 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  if {[[$instance cell] liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  } else {
    incr physical
  }
}
$leaves finish
result link [expr {[llength $unlinked] == 0}] \
  "[llength $unlinked] connected cells without a Liberty view, $physical unconnected ones left out[expr {[llength $unlinked] ? ", first [lindex $unlinked 0]" : ""}]"

# Parasitics
# The slice SPEF is one file, annotated below each of the eight instances.
if {$parasitics} {
  sta::redirect_string_begin
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
  set spef_log [sta::redirect_string_end]
  set file [open $reports/spef.log w]
  puts -nonewline $file $spef_log
  close $file
  set warnings [lsearch -all -inline -regexp [split $spef_log "\n"] {^(Warning|Error)}]
  result spef_read [expr {[llength $warnings] == 0}] \
    "[llength $warnings] warnings reading the SPEF files[expr {[llength $warnings] ? ", first: [lindex $warnings 0]" : ""}]"

  # A driver without a net or load has nothing to annotate, for example a
  # dummy clock load or an unused SRAM output.
  proc has_loads {driver} {
    set found 0
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        set found 1
        break
      }
    }
    $pins finish
    return $found
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set floating 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL}} {
        lappend missing "$name (not in the netlist)"
      } elseif {$section eq "none" && ![has_loads $pin]} {
        incr floating
      } else {
        lappend missing "$name ($section)"
      }
    } elseif {![regexp {^(  \S.*)?$} $line]} {
      stop "unexpected line in the annotation report: $line"
    }
  }
  set file [open $reports/annotation.rpt w]
  puts $file $annotation
  puts $file "Drivers with loads and missing parasitics:"
  puts $file [join $missing "\n"]
  close $file
  result annotation [expr {[llength $missing] <= $unannotated_limit}] \
    "[llength $missing] drivers with loads lack parasitics, limit $unannotated_limit ($floating floating drivers left out)[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"
} else {
  result annotation 0 "FLAT_SPEF=none given"
}

# Scan shift controls
# OpenSTA takes SE=1 on a clock gate as a constant that disables its CLK to
# GCLK arc, while the cell then passes the clock. In shift mode the constants
# on scan_en and test_mode are therefore moved from the ports to the pins
# they reach through buffers and inverters, and the clock gate enables are
# left free. This happens as the SDC sets them, because the SDC measures the
# clock arrivals for its port budgets while it is read.
set held 0
set free_enables {}
proc hold_at_loads {port} {
  global held free_enables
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
      } elseif {[string match ICG* [get_name $cell]] && [$pin port_name] in {SE ENA}} {
        lappend free_enables [get_full_name $pin]
      } else {
        dict lappend constants $level $pin
      }
    }
    $pins finish
  }
  dict for {level pins} $constants {
    if {[llength $pins]} {
      sta::set_case_analysis $level $pins
      incr held [llength $pins]
    }
  }
}

# Constraints
# The port budgets of the SDC count from the mean clock arrival at the top's
# own registers, as they do when the top is signed off with slice abstracts.
# The register list is held to the top level while the SDC is read, so that
# the slice registers do not move that reference.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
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
  global mode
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
if {$sdc_status} {
  stop "$sdc: $sdc_error"
}
set file [open $reports/sdc.log w]
puts -nonewline $file $sdc_log
close $file
set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {^(Warning|Error)}]
result sdc [expr {[llength $warnings] == 0}] \
  "[llength $warnings] warnings reading [file tail $sdc][expr {[llength $warnings] ? ", first: [lindex $warnings 0]" : ""}]"
set_propagated_clock [all_clocks]
foreach clock {core_clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "the SDC defines no clock $clock"
  }
}
if {$mode eq "shift"} {
  result shift_constants [expr {$held > 0}] \
    "scan_en and test_mode held at $held load pins, [llength $free_enables] clock gate enables left free"
}

# Clock gates
# A disabled arc to the gated clock output leaves the flip-flops behind the
# gate without a clock. Arcs to the enable checks only follow the constants.
sta::worst_slack_cmd max
set gate_arcs {}
set clock_arcs {}
foreach edge [sta::disabled_edges_sorted] {
  set from [[$edge from] pin]
  set to [[$edge to] pin]
  set instance [$from instance]
  if {![string match ICG* [get_property $instance ref_name]] || [$edge role] eq "wire"} continue
  set entry "[get_full_name $instance] [$from port_name] to [$to port_name] [sta::edge_disable_reason_verbose $edge]"
  lappend gate_arcs $entry
  if {[$to port_name] eq "GCLK"} {
    lappend clock_arcs $entry
  }
}
set file [open $reports/clock_gates.rpt w]
puts $file "[llength $gate_arcs] disabled clock gate arcs, [llength $clock_arcs] of them to GCLK"
puts $file [join $gate_arcs "\n"]
close $file
result clock_gates [expr {[llength $clock_arcs] == 0}] \
  "[llength $clock_arcs] clock gate arcs to GCLK disabled, [llength $gate_arcs] disabled in all[expr {[llength $clock_arcs] ? ", first [lindex $clock_arcs 0]" : ""}]"

# Timing checks
# Two kinds of entries are expected and counted apart. The reset inputs are
# bounded by set_max_delay from the port and have no hold relation, so their
# ports and the registers they alone reach are listed. In shift mode the test
# ports and the clock gate enables freed above have no input delay, because
# they stay static for the whole shift.
proc reset_bounded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  return [expr {$path_end ne "" && [get_full_name [[[$path_end path] start_path] pin]] in {rst_n ring_rst_n}}]
}

set waived {reset 0 released 0}
set problems {}
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  regsub {^Warning: There (?:is|are) \d+ (.*?)\.?$} [lindex $problem 0] {\1} message
  set objects [lrange $problem 1 end]
  if {![llength $objects]} {
    lappend problems $message
  }
  foreach object $objects {
    set unconstrained [string match "*unconstrained endpoints*" $message]
    if {[string match "*missing set_input_delay*" $message] && $object in {rst_n ring_rst_n}} {
      dict incr waived reset
    } elseif {$mode eq "shift" && [string match "*missing set_input_delay*" $message] && $object in {scan_en test_mode}} {
      dict incr waived released
    } elseif {$unconstrained && $object in $free_enables} {
      dict incr waived released
    } elseif {$unconstrained && [reset_bounded $object]} {
      dict incr waived reset
    } else {
      lappend problems "$message: $object"
    }
  }
}
set file [open $reports/check_setup.rpt w]
puts $file "[llength $problems] problems, [dict get $waived reset] reset entries, [dict get $waived released] freed test ports and clock gate enables"
puts $file [join $problems "\n"]
close $file
result check_setup [expr {[llength $problems] == 0}] \
  "[llength $problems] problems, [dict get $waived reset] reset entries and [dict get $waived released] freed test pins expected[expr {[llength $problems] ? ", first: [lindex $problems 0]" : ""}]"

# Register clocks
# A register whose clock edge does not arrive is left out of the path groups,
# and check_setup does not list it when a disabled arc stops one edge. Both
# edges must reach every register clock pin.
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  if {![finite [get_property $pin arrival_max_rise]] || ![finite [get_property $pin arrival_max_fall]]} {
    lappend unclocked [get_full_name $pin]
  }
}
set file [open $reports/unclocked.rpt w]
puts $file [join $unclocked "\n"]
close $file
result clocked [expr {[llength $registers] && ![llength $unclocked]}] \
  "[llength $unclocked] of [llength $registers] register clock pins miss a clock edge[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

# Slack totals and path groups
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
result setup [expr {$setup_wns >= 0}] "WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps, $setup_count violating endpoints"
result hold [expr {$hold_wns >= 0}] "WNS [ps $hold_wns] ps, TNS [ps [sta::total_negative_slack_cmd min]] ps, $hold_count violating endpoints"

# The worst path and its slack, of all path ends the arguments find
proc worst {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# top, or the slice instance that holds a leaf pin
proc level {pin} {
  set instance [$pin instance]
  if {$instance eq [sta::top_instance]} {
    return top
  }
  set parent [$instance parent]
  return [expr {$parent eq [sta::top_instance] ? "top" : [get_full_name $parent]}]
}

foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach {check side} {setup max hold min} {
    set path_end [worst -path_group [list $group] -path_delay $side]
    if {$path_end eq ""} {
      result "$check/$group" info "no paths"
      continue
    }
    result "$check/$group" [expr {[$path_end slack] >= 0}] "WNS [ps [$path_end slack]] ps at [get_full_name [$path_end pin]]"
  }
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/hold.rpt
report_tns -digits 1 > $reports/totals.rpt
report_wns -digits 1 >> $reports/totals.rpt

# Chain hops
# OpenSTA matches one hierarchical -through on a net, not two, so each hop is
# taken through the pins on its receiving side. The far end of a path is
# checked to lie in the sending slice.
set hops {}
for {set index 0} {$index < 8} {incr index} {
  set receiver u_slice$index
  set sender [expr {$index ? "u_slice[expr {$index - 1}]" : "top"}]
  lappend hops $sender $receiver "[get_pins $receiver/chain_in_*]"
}
lappend hops u_slice7 top "[get_pins u_slice7/chain_out_*]"
set hop_worst {setup {} hold {}}
set file [open $reports/hops.rpt w]
close $file
foreach {sender receiver pins} $hops {
  set name "hop/$sender->$receiver"
  foreach {check side} {setup max hold min} {
    set path_end [worst -through $pins -path_delay $side]
    if {$path_end eq ""} {
      result "$name/$check" 0 "no path found"
      continue
    }
    set from [[[$path_end path] start_path] pin]
    set to [$path_end pin]
    if {[level $from] ne $sender || [level $to] ne $receiver} {
      result "$name/$check" 0 "the worst path runs from [get_full_name $from] to [get_full_name $to], outside the hop"
      continue
    }
    set slack [$path_end slack]
    result "$name/$check" [expr {$slack >= 0}] "[ps $slack] ps, [get_full_name $from] to [get_full_name $to]"
    if {[dict get $hop_worst $check] eq "" || $slack < [lindex [dict get $hop_worst $check] 0]} {
      dict set hop_worst $check [list $slack "$sender -> $receiver"]
    }
    report_checks -through $pins -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 >> $reports/hops.rpt
  }
}

# Top ports
set file [open $reports/ports.rpt w]
close $file
foreach {name direction} {inputs -from outputs -to} {
  set ports [expr {$name eq "inputs" ? [all_inputs -no_clocks] : [all_outputs]}]
  foreach {check side} {setup max hold min} {
    set path_end [worst $direction $ports -path_delay $side]
    if {$path_end eq ""} {
      result "ports/$name/$check" 0 "no path found"
      continue
    }
    result "ports/$name/$check" [expr {[$path_end slack] >= 0}] \
      "WNS [ps [$path_end slack]] ps, [get_full_name [[[$path_end path] start_path] pin]] to [get_full_name [$path_end pin]]"
    report_checks $direction $ports -path_delay $side -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 >> $reports/ports.rpt
  }
}

# Worst path of each class
source [file dirname [file normalize [info script]]]/path_classes.tcl

# Clock figures of the hierarchy, in mission mode
set clock_summary ""
if {$mode eq "func"} {
  source [file dirname [file normalize [info script]]]/clock_hierarchy.tcl
}

# Derates
# The SDC's 5% OCV is global and the SRAMs take 10%. The clock tree of one
# flip-flop per level, and the clock-to-output arc of one SRAM in each slice,
# are timed again without derates at the end of the session. Early and late
# delays differ even then, so each is compared with its own plain value.
proc delays {from to} {
  set delays {}
  foreach side {max min} {
    set times {}
    foreach pin [list $from $to] {
      set time [get_property $pin arrival_${side}_rise]
      if {![finite $time]} {
        stop "no $side arrival at [get_full_name $pin]"
      }
      lappend times $time
    }
    lappend delays [expr {[lindex $times 1] - [lindex $times 0]}]
  }
  return $delays
}
set clock_port [sta::get_port_pin [get_ports core_clk]]
set samples {}
set sampled {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set owner [level $pin]
  if {[dict exists $sampled $owner] || ![finite [get_property $pin arrival_min_rise]]} continue
  dict set sampled $owner 1
  lappend samples "clock $owner" $clock_port $pin {1.05 0.95}
}
foreach slice $slices {
  set instance [lindex [get_cells -quiet $slice/* -filter "ref_name =~ fakeram*"] 0]
  if {$instance eq ""} continue
  set clock_pin [get_pins [get_full_name $instance]/clk]
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[finite [get_property $pin arrival_max_rise]]} {
      lappend samples "SRAM [get_full_name $instance]" $clock_pin $pin {1.10 0.90}
      break
    }
  }
}
set derated {}
foreach {what from to factors} $samples {
  lappend derated [delays $from $to]
}
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set off {}
foreach {what from to factors} $samples derated_pair $derated {
  foreach derated_delay $derated_pair plain_delay [delays $from $to] factor $factors {
    if {$plain_delay <= 0} {
      lappend off "$what has no delay from [get_full_name $from] to [get_full_name $to]"
      continue
    }
    set ratio [expr {$derated_delay / $plain_delay}]
    if {abs($ratio / $factor - 1) > 0.002} {
      lappend off [format "%s %.4f instead of %.2f" $what $ratio $factor]
    }
  }
}
# One clock sample for the top and each slice, one SRAM for each slice
result derates [expr {[llength $samples] == 4 * 17 && [llength $off] == 0}] \
  "[expr {[llength $samples] / 4}] delays checked early and late, [llength $off] off the SDC's factors[expr {[llength $off] ? ", first [lindex $off 0]" : ""}]"

# Summary
set hop_text {}
foreach check {setup hold} {
  set entry [dict get $hop_worst $check]
  lappend hop_text [expr {$entry eq "" ? "$check none" : "$check [ps [lindex $entry 0]] ps ([lindex $entry 1])"}]
}
set verdict [expr {[llength $failures] ? "FAIL ([llength $failures] checks)" : "PASS"}]
set line [format "%-6s %s  setup WNS %s ps TNS %s ps  hold WNS %s ps  violations %d setup %d hold  worst hop %s  check_setup %d  %s%s" \
  $mode $tag [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] $setup_count $hold_count [join $hop_text ", "] \
  [llength $problems] $verdict [expr {$parasitics ? "" : " (no parasitics)"}]]
set lines [list $line]
if {$clock_summary ne ""} {
  lappend lines $clock_summary
}
if {[info exists ::env(FLAT_SUMMARY)] && $::env(FLAT_SUMMARY) ne ""} {
  set file [open $::env(FLAT_SUMMARY) w]
  puts $file [join $lines "\n"]
  close $file
}
puts [join $lines "\n"]

if {[llength $failures]} {
  puts "FAIL flat_timing: [llength $failures] checks failed: [join $failures {, }]"
  if {!$parasitics} {
    puts "FAIL flat_timing: timed without parasitics (FLAT_SPEF=none), which is no sign-off"
  }
  exit 1
}
puts "PASS flat_timing"
exit 0
