# Floorplan and scan check of the placed slice (SLICE_DB) against its flow settings (SLICE_CONFIG)

source [file join [file dirname [info script]] check_result.tcl]

foreach name {SLICE_DB SLICE_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name must name an existing file"
    exit 1
  }
}

# Flow settings, from the plain assignments of the configuration
set settings {}
set config [open $::env(SLICE_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {SLICE_UTILIZATION SLICE_UTILIZATION_TOLERANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
              MAX_ROUTING_LAYER SLICE_CHANNEL_TRACK_USE} {
  if {![dict exists $settings $name]} {
    puts "FAIL setup: $name is not set in $::env(SLICE_CONFIG)"
    exit 1
  }
}
set ::env(SLICE_CHANNEL_TRACK_USE) [dict get $settings SLICE_CHANNEL_TRACK_USE]
set keep_patterns {}
if {[dict exists $settings SCAN_KEEP_INSTANCES]} {
  set keep_patterns [dict get $settings SCAN_KEEP_INSTANCES]
}

read_db $::env(SLICE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
set target [dict get $settings SLICE_UTILIZATION]
set tolerance [dict get $settings SLICE_UTILIZATION_TOLERANCE]
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% of a %s x %s um core, target %s%% +- %s" $utilization [um [$core dx]] [um [$core dy]] $target $tolerance]

# SRAMs where the plan puts them, which also fixes the channel widths
source [file join [file dirname [info script]] .. flow wdu_slice sram_plan.tcl]
set plan [sram_plan $block]
set misplaced {}
foreach place [dict get $plan places] {
  lassign $place inst x y orient
  lassign [$inst getLocation] actual_x actual_y
  if {$actual_x != $x || $actual_y != $y || [$inst getOrient] ne $orient || ![$inst isFixed]} {
    lappend misplaced "[$inst getName] at ([um $actual_x], [um $actual_y]) [$inst getOrient] [$inst getPlacementStatus],\
      planned ([um $x], [um $y]) $orient"
  }
}
result macro_placement [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join $misplaced "; "] : "[llength $macros] macros as planned, fixed"}]

# Channels: the free width between the macros on either side
set narrow {}
set widths {}
foreach channel [dict get $plan channels] {
  lassign $channel name x0 y0 x1 y1 nets width
  set west $x0
  set east $x1
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    if {[$box xMax] <= ($x0 + $x1) / 2} {
      set west [expr {max($west, [$box xMax])}]
    } elseif {[$box xMin] >= ($x0 + $x1) / 2} {
      set east [expr {min($east, [$box xMin])}]
    } else {
      set east $west
    }
  }
  lappend widths "$name [um [expr {$east - $west}]] um for $nets nets"
  if {$east - $west < $width} {
    lappend narrow "$name is [um [expr {$east - $west}]] um, designed [um $width] um"
  }
}
result channels [expr {[llength $narrow] == 0}] [join [expr {[llength $narrow] ? $narrow : $widths}] ", "]

# Halos: no standard cell within the keep-out around a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders "[$cell getName] by [$macro getName]"
    }
  }
}
result halos [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells in a halo: [lrange $intruders 0 4]" : "[um $halo_x] x [um $halo_y] um around each macro free"}]

# Pin sides and heights
proc pin_box {bterm} {
  set box NULL
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box $shape
    }
  }
  return $box
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq "NULL"} {
    lappend wrong "$name unplaced"
    continue
  }
  set side ""
  if {[string match chain_in_* $name] || [string match scan_in* $name]} {
    set side west
  } elseif {[string match chain_out_* $name] || [string match scan_out* $name]} {
    set side east
  } elseif {$name in {core_clk scan_en test_mode}} {
    set side north
  } elseif {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}]]
  if {$side eq "" || ![dict get $on $side]} {
    lappend wrong "$name not on the [expr {$side eq {} ? {planned} : $side}] edge"
    continue
  }
  incr pins
  if {$side eq "west"} {
    regsub {^chain_in_} $name chain_out_ partner
    regsub {^scan_in} $partner scan_out partner
    set other [$block findBTerm $partner]
    if {$other eq "NULL" || [pin_box $other] eq "NULL" || [[pin_box $other] yMin] != [$box yMin]} {
      lappend wrong "$name and $partner not at the same height"
    }
  }
}
result pins [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong: [lrange $wrong 0 4]" : "$pins pins: chain_in west, chain_out east at the same heights, core_clk north"}]

# Routing layers: the flow's limit, pins and supply wires on M5 and below
set top_layer [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set limit [$tech findLayer M5]
set above {}
if {[$top_layer getRoutingLevel] > [$limit getRoutingLevel]} {
  lappend above "MAX_ROUTING_LAYER is [$top_layer getName]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
        lappend above "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
        lappend above "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
result layers [expr {[llength $above] == 0}] \
  [expr {[llength $above] ? [join [lrange $above 0 4] ", "] : "routing to [$top_layer getName], pins and supply wires on M5 and below"}]

# Scan: every flop a scan flop, bar the listed synchronizers
set plain {}
set scan 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master]} {
    set listed 0
    foreach pattern $keep_patterns {
      if {[string match $pattern [$cell getName]]} {
        set listed 1
      }
    }
    if {!$listed} {
      lappend plain [$cell getName]
    }
  }
}
result scan_flops [expr {[llength $plain] == 0 && $scan > 0}] \
  [expr {[llength $plain] ? "[llength $plain] plain flops: [lrange $plain 0 4]" : "$scan scan flops, no plain flop"}]

# Scan enables: SE of each scan flop reaches scan_en, and of each clock gate
# scan_en or test_mode, through buffers only
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set loose {}
set enables 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDF* $master]} {
    set allowed {scan_en}
  } elseif {[string match ICG* $master]} {
    set allowed {scan_en test_mode}
  } else {
    continue
  }
  set port [source_port [[$cell findITerm SE] getNet]]
  if {$port ni $allowed} {
    lappend loose "[$cell getName]/SE"
  } else {
    incr enables
  }
}
result scan_enables [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] enables not on scan_en or test_mode: [lrange $loose 0 4]" : "$enables scan and test enables reach their ports"}]

# Scan chains: scan_in[c] reaches scan_out[c] through scan flops, SI to QN,
# and one lockup latch, through buffers only; every scan flop on one chain
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match BUF* $master] || [string match HB* $master]) && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set chained {}
set broken {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1 || [string match *BTerm* $loads]} {
      set end "[llength $loads] chain loads on [$net getName]"
      break
    }
    set inst [$loads getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set outputs [chain_loads [[$inst findITerm Q] getNet]]
      set port [expr {[llength $outputs] == 1 && [string match *BTerm* $outputs] ? [$outputs getName] : ""}]
      set end [expr {$port eq "scan_out\[$chain\]" ? "ok" : "lockup [$inst getName] does not drive scan_out\[$chain\]"}]
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      set end "[$inst getName] on two chains"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {$end ne "ok"} {
    lappend broken "chain $chain after $length flops: $end"
  }
}
set unchained [expr {$scan - [dict size $chained]}]
result scan_chains [expr {$chain_count == 4 && [llength $broken] == 0 && $unchained == 0}] \
  [expr {[llength $broken] || $unchained || $chain_count != 4 ? "$chain_count chains, [join $broken {, }], $unchained scan flops on no chain" : "4 chains of [join $lengths {, }] flops, each ending in a lockup latch at its scan output"}]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
