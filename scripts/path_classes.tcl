# Worst path of each class in the flat assembly, sourced by flat_timing.tcl
# classes.txt holds one line a class and check (class, check, slack in ps, start, end);
# classes.rpt the full paths.

set class_lines {}
set class_report $reports/classes.rpt
set file [open $class_report w]
close $file

proc class_path {name check arguments} {
  global class_lines class_report
  set side [dict get {setup max hold min} $check]
  set path_end [worst {*}$arguments -path_delay $side]
  if {$path_end eq ""} {
    lappend class_lines [join [list $name $check none - -] \t]
    return
  }
  set from [get_full_name [[[$path_end path] start_path] pin]]
  set to [get_full_name [$path_end pin]]
  lappend class_lines [join [list $name $check [ps [$path_end slack]] $from $to] \t]
  set stream [open $class_report a]
  puts $stream "Class $name, $check"
  close $stream
  report_checks {*}$arguments -path_delay $side -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $class_report
}

# Registers by level
set register_clocks [dict create]
set register_data [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend register_clocks [level $pin] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend register_data [level $pin] $pin
}

# Top register to register
foreach check {setup hold} {
  class_path top_registers $check [list -from [dict get $register_clocks top] -to [dict get $register_data top]]
}

# Inside a slice, the worst of the eight
foreach check {setup hold} {
  set worst_slice ""
  set worst_slack ""
  foreach slice $slices {
    set path_end [worst -from [dict get $register_clocks $slice] -to [dict get $register_data $slice] \
      -path_delay [dict get {setup max hold min} $check]]
    if {$path_end ne "" && ($worst_slack eq "" || [$path_end slack] < $worst_slack)} {
      set worst_slack [$path_end slack]
      set worst_slice $slice
    }
  }
  if {$worst_slice eq ""} {
    lappend class_lines [join [list inside_slice $check none - -] \t]
  } else {
    class_path inside_slice $check [list -from [dict get $register_clocks $worst_slice] \
      -to [dict get $register_data $worst_slice]]
  }
}

# Hops by direction
# Row 0 runs east from slice 0 to 3, the turn climbs to slice 4, and row 1 runs west to slice 7.
set hop_classes [list \
  chain_start "[get_pins u_slice0/chain_in_*]" \
  east "[get_pins {u_slice1/chain_in_* u_slice2/chain_in_* u_slice3/chain_in_*}]" \
  turn "[get_pins u_slice4/chain_in_*]" \
  west "[get_pins {u_slice5/chain_in_* u_slice6/chain_in_* u_slice7/chain_in_*}]" \
  chain_end "[get_pins u_slice7/chain_out_*]"]
foreach {name pins} $hop_classes {
  foreach check {setup hold} {
    class_path hop_$name $check [list -through $pins]
  }
}

# External ports by interface
set port_groups {
  weight_in {wgt_in_valid wgt_in_data* wgt_in_kind* wgt_in_slice* wgt_in_addr* wgt_in_bank}
  weight_ready {wgt_in_ready}
  activation_in {act_in_valid act_in_data* act_in_last}
  activation_ready {act_in_ready}
  result_out {res_out_valid res_out_data*}
  result_ready {res_out_ready}
  ring_in {ring_in_valid ring_in_data* ring_out_ready}
  ring_out {ring_in_ready ring_out_valid ring_out_data*}
  scan_in {scan_in* scan_en}
  scan_out {scan_out*}
  resets {rst_n ring_rst_n}
}
foreach {name patterns} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    result "classes/$name" 0 "no ports match $patterns"
    continue
  }
  set direction [expr {[get_property [lindex $ports 0] direction] eq "output" ? "-to" : "-from"}]
  foreach check {setup hold} {
    class_path port_$name $check [list $direction $ports]
  }
}

# Ring crossings, bounded by a maximum delay, so setup only
class_path ring_to_core setup [list -from [get_clocks ring_clk] -to [get_clocks core_clk]]
class_path core_to_ring setup [list -from [get_clocks core_clk] -to [get_clocks ring_clk]]

set file [open $reports/classes.txt w]
puts $file [join $class_lines \n]
close $file
result classes info "[llength $class_lines] class figures in classes.txt"
