# Clock arrival at the eight slice clock pins of the top, against the tap spread limit

set spread_limit 20.0
set corner slow
if {[info exists ::env(TAP_CORNER)]} {
  set corner $::env(TAP_CORNER)
}
if {$corner ni {slow fast}} {
  puts "tap_arrivals: unknown corner $corner"
  exit 1
}
foreach name {TAP_DB TAP_SDC TECH_LEF SC_LEF SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "tap_arrivals: $name is not set"
    exit 1
  }
}
foreach path [list $::env(TAP_DB) $::env(TAP_SDC)] {
  if {![file exists $path]} {
    puts "tap_arrivals: $path does not exist"
    exit 1
  }
}

# One corner per session, as sign-off reads it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(TAP_DB)
read_sdc $::env(TAP_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A routed database comes with its SPEF. Before routing, clock wires are estimated on the
# H-tree's layers.
if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
  read_spef $::env(TAP_SPEF)
  set source "SPEF [file tail $::env(TAP_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  set source "placement estimate"
}

# Slice clock pins
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm core_clk] ne "NULL"} {
    lappend pins [get_pins [$inst getName]/core_clk]
  }
}
if {[llength $pins] != 8} {
  puts "tap_arrivals: expected 8 slice clock pins, found [llength $pins]"
  exit 1
}

set arrivals {}
puts [format "Clock arrival at the slice pins, %s corner, %s" $corner $source]
puts [format "%-18s %12s %10s" pin "arrival ps" "slew ps"]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
  set rise [get_property $pin arrival_max_rise]
  if {![string is double -strict $rise]} {
    puts "tap_arrivals: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals $rise
  puts [format "%-18s %12.1f %10.1f" [get_full_name $pin] $rise [get_property $pin slew_max_rise]]
}

set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set spread [expr {$latest - $earliest}]
puts [format "Insertion %.1f to %.1f ps, spread %.1f ps (limit %.1f ps)" $earliest $latest $spread $spread_limit]

# The limit holds at SS. The fast corner is reported only.
if {$corner eq "slow" && $spread > $spread_limit} {
  puts "tap_arrivals: FAIL, the slice clock arrivals spread over more than $spread_limit ps"
  exit 1
}
puts "tap_arrivals: PASS"
exit 0
