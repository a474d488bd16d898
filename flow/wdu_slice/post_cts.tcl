# After the clock tree: pin buffer, SRAM clocks, port budgets and repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock pin buffer
# The tree builder puts its root buffer in the middle of the registers, so
# the port's own driver would see the whole trunk from the north edge.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu) - 3.0}]
insert_buffer -net core_clk -buffer_cell $::env(SLICE_CLOCK_BUFFER) \
  -location [list $pin_x $pin_y] -buffer_name clkbuf_pin -net_name clknet_pin
set ::pin_buffer [[lindex [[$block findNet core_clk] getITerms] 0] getInst]
detailed_placement

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

proc fast_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times core_clk fast] * 1e12}]
}

proc register_mean {corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# The buffer that drives a tree buffer, or NULL at the pin buffer or a clock gate
proc upper_buffer {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set upper [$driver getInst]
  if {$upper eq $::pin_buffer || [$upper findITerm A] eq "NULL"} {
    return NULL
  }
  return $upper
}

# Tree nodes: every buffer output of the ungated tree, with its arrival at FF
set mean_fast [register_mean fast]
set nodes {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || $inst eq $::pin_buffer} {
    continue
  }
  set upper $inst
  while {[set next [upper_buffer $upper]] ne "NULL"} {
    set upper $next
  }
  set root [[[$upper findITerm A] getNet] getFirstOutput]
  if {$root eq "NULL" || [$root getInst] ne $::pin_buffer} {
    continue
  }
  set output [$inst findITerm Y]
  set pin [sta::find_pin [$inst getName]/Y]
  set box [$inst getBBox]
  lappend nodes [list [$output getNet] [fast_arrival $pin] [$box xMin] [$box yMin]]
}

# SRAM clock lead
# Each SRAM gets its own clock buffer beside its pin, fed from the tree node
# that comes nearest the wanted lead at FF, and close to the pin. The lead
# is then measured: a short one moves the buffer's input one node up the
# tree, a long one makes the buffer weaker.
set lead_least $::env(SLICE_SRAM_LEAD_PS)
set lead_aim [expr {$lead_least + 12}]
set sizes {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set size_start 1
set buffer_delay 20.0
set drivers {}
foreach pin $::sram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach node $nodes {
    lassign $node net arrival node_x node_y
    set miss [expr {abs($mean_fast - $arrival - $buffer_delay - $lead_aim)}]
    set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu)}]
    set cost [expr {$miss + 0.1 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  set name [string map {. _ [ _ ] _ \\ {}} [[$pin getInst] getName]]
  set master [[ord::get_db] findMaster [lindex $sizes $size_start]]
  set driver [odb::dbInst_create $block $master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$driver findITerm A] connect [lindex $best 1]
  [$driver findITerm Y] connect $net
  $pin connect $net
  $driver setLocation [expr {$x - [$master getWidth] / 2}] $y
  $driver setPlacementStatus PLACED
  lappend drivers [list $driver $pin $size_start]
}
global_connect
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 8} {incr round} {
  set changed 0
  set mean_fast [register_mean fast]
  set next {}
  foreach entry $drivers {
    lassign $entry driver pin size
    set sram [[$pin getInst] getName]
    set lead [expr {$mean_fast - [fast_arrival [sta::find_pin $sram/clk]]}]
    utl::info FLW 957 [format "round %d: %s %.1f ps ahead at FF, %s" $round $sram $lead [[$driver getMaster] getName]]
    if {$lead < $lead_least + 3} {
      set input [$driver findITerm A]
      set node [[[$input getNet] getFirstOutput] getInst]
      if {$node ne $::pin_buffer} {
        set parent [[$node findITerm A] getNet]
        $input disconnect
        $input connect $parent
        utl::info FLW 952 "[$driver getName] moved up to [$parent getName]"
        set changed 1
      }
    } elseif {$lead > $lead_aim + 8 && $size < [llength $sizes] - 1} {
      incr size
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
      set changed 1
    }
    lappend next [list $driver $pin $size]
  }
  set drivers $next
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

set mean_slow [register_mean slow]
set mean_fast [register_mean fast]
foreach pin $::sram_clock_pins {
  set inst [$pin getInst]
  set sta_pin [sta::find_pin [$inst getName]/clk]
  set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
  utl::info FLW 953 [format "SRAM clock lead %s: %.1f ps at SS, %.1f ps at FF" [$inst getName] \
    [expr {$mean_slow - [dict get $times core_clk slow] * 1e12}] \
    [expr {$mean_fast - [dict get $times core_clk fast] * 1e12}]]
}

# The reference register for the port budgets is chosen again on the final tree
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree and repair figures
lassign [::clock_arrival::measure core_clk] name pins means
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  utl::info FLW 954 [format "register clock arrival at %s: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $corner \
    [expr {[dict get $means $corner] * 1e12}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
foreach pin $::sram_clock_pins {
  set inst [$pin getInst]
  set sta_pin [sta::find_pin [$inst getName]/clk]
  set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
  utl::info FLW 955 [format "SRAM clock lead %s after repair: %.1f ps at SS, %.1f ps at FF" [$inst getName] \
    [expr {[dict get $means slow] * 1e12 - [dict get $times core_clk slow] * 1e12}] \
    [expr {[dict get $means fast] * 1e12 - [dict get $times core_clk fast] * 1e12}]]
}

set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
utl::info FLW 956 [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
