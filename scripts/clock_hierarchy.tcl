# core_clk insertion, skew and slice tap arrivals on the flat assembly, sourced by flat_timing.tcl

set insertion_limit 600.0
set skew_limit 100.0
set tap_limit 20.0
set core_clock [sta::find_clock core_clk]

# The insertion and skew limits hold at SS and are reported only at TT and
# FF. The tap spread is judged at every corner.
set judged [expr {$corner eq "slow"}]
proc judge {ok} {
  global judged
  return [expr {$judged ? $ok : "info"}]
}

# Late arrival of a core_clk edge at a pin, in ps, "" where core_clk does not
# reach it. A pin behind an inverted branch counts from the falling edge.
proc latency {pin} {
  global core_clock
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ core_clk ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
    set time [expr {[$path arrival] - [$core_clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

set source_latency [latency [sta::get_port_pin [get_ports core_clk]]]
if {$source_latency eq ""} {
  stop "core_clk has no propagated arrival at its own port"
}

# Flip-flops of the top and the slices
# Latches (the scan lockup latches), clock gates and SRAM clock pins are left
# out. The SRAMs take the clock ahead of the flip-flops by design.
set levels [dict create top {}]
foreach slice $slices {
  dict set levels $slice {}
}
set unclocked {}
set flops 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend levels [level $pin] [list [expr {$time - $source_latency}] $pin]
  incr flops
}

set gaps {}
set earliest {}
set latest {}
set table [format "%-10s %8s %14s %14s %12s" level flops "earliest ps" "latest ps" "tap ps"]
set taps {}
dict for {owner entries} $levels {
  if {![llength $entries]} {
    lappend gaps "$owner has no flip-flop that core_clk reaches"
    continue
  }
  set sorted [lsort -real -index 0 $entries]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  if {$earliest eq "" || [lindex $first 0] < [lindex $earliest 0]} {
    set earliest $first
  }
  if {$latest eq "" || [lindex $last 0] > [lindex $latest 0]} {
    set latest $last
  }

  # The tap is where the slice clock pin meets the slice's own tree: the
  # leaf inputs on the net below the pin.
  set tap ""
  if {$owner ne "top"} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $owner/core_clk] -filter "direction == input"] {
      set time [latency $pin]
      if {$time ne "" && ($tap eq "" || $time - $source_latency > $tap)} {
        set tap [expr {$time - $source_latency}]
      }
    }
    if {$tap eq ""} {
      lappend gaps "$owner has no clock arrival at its tap"
    } else {
      lappend taps [list $tap $owner]
    }
  }
  append table "\n" [format "%-10s %8d %14.1f %14.1f %12s" $owner [llength $entries] \
    [lindex $first 0] [lindex $last 0] [expr {$tap eq "" ? "-" : [format %.1f $tap]}]]
}

set file [open $reports/clock.rpt w]
puts $file "core_clk late arrivals (OCV derated) from the core_clk pin, $tag corner\n"
puts $file $table
puts $file "\nFlip-flops without a core_clk arrival: [llength $unclocked]"
puts $file [join $unclocked "\n"]
close $file
puts $table

# Figures
if {[llength $unclocked]} {
  lappend gaps "[llength $unclocked] flip-flops have no core_clk arrival"
}
if {[llength $gaps]} {
  result clock/flops 0 "$flops flip-flops timed, [join $gaps {, }]"
  set clock_summary [format "%-6s %s  clocks: not measured  FAIL" $mode $tag]
  return
}
result clock/flops 1 "$flops flip-flops on core_clk, none without an arrival"

set insertion [lindex $latest 0]
set insertion_ok [judge [expr {$insertion <= $insertion_limit}]]
result clock/insertion $insertion_ok [format "latest %.1f ps at %s, limit %.0f ps at SS" \
  $insertion [get_full_name [lindex $latest 1]] $insertion_limit]

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set skew_ok [judge [expr {$skew <= $skew_limit}]]
result clock/skew $skew_ok [format "%.1f ps over the top and eight slices, earliest %.1f ps at %s, limit %.0f ps at SS" \
  $skew [lindex $earliest 0] [get_full_name [lindex $earliest 1]] $skew_limit]

set taps [lsort -real -index 0 $taps]
set spread [expr {[lindex $taps end 0] - [lindex $taps 0 0]}]
set tap_ok [expr {$spread <= $tap_limit}]
result clock/taps $tap_ok [format "spread %.1f ps, %s %.1f ps to %s %.1f ps, limit %.0f ps" \
  $spread [lindex $taps 0 1] [lindex $taps 0 0] [lindex $taps end 1] [lindex $taps end 0] $tap_limit]

set verdict [expr {"0" in [list $insertion_ok $skew_ok $tap_ok] ? "FAIL" : "PASS"}]
set at [expr {$judged ? "" : " at SS"}]
set clock_summary [format "%-6s %s  clocks: insertion %.1f ps (limit %.0f%s), skew %.1f ps (limit %.0f%s), tap spread %.1f ps (limit %.0f)  %s%s" \
  $mode $tag $insertion $insertion_limit $at $skew $skew_limit $at $spread $tap_limit $verdict [expr {$parasitics ? "" : " (no parasitics)"}]]
