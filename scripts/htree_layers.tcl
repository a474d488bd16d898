# Routed length by layer of every top H-tree net, and the M5 segments among them

proc stop {message} {
  puts "FAIL htree_layers: $message"
  exit 1
}

if {![info exists ::env(TOP_DB)] || ![file isfile $::env(TOP_DB)]} {
  stop "give TOP_DB, the routed top database"
}
if {[catch {read_db $::env(TOP_DB)} error]} {
  stop "$::env(TOP_DB) cannot be read: $error"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(TOP_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc point {x y} {
  return [format "(%.3f, %.3f)" [um $x] [um $y]]
}

# Expected nets, named as the H-tree script names them
# The trunk has as many nets as buffers: the port net into clock_trunk_0, one
# net into each further trunk buffer, and the last one into clock_middle.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
    lappend slices [$inst getName]
  }
}
if {[llength $slices] != 8} {
  stop "expected 8 slices with a core_clk pin, found [llength $slices]"
}
set first [$block findInst clock_trunk_0]
if {$first eq "NULL"} {
  stop "no buffer clock_trunk_0"
}
set root_net [[$first findITerm A] getNet]
if {$root_net eq "NULL"} {
  stop "clock_trunk_0 has no input net"
}
set trunk_count 1
while {[$block findInst clock_trunk_$trunk_count] ne "NULL"} {
  incr trunk_count
}

# Level, name, driver pin and one load pin that each net must hold
set expected [list [list root [$root_net getName] PIN/core_clk clock_trunk_0/A]]
for {set k 1} {$k <= $trunk_count} {incr k} {
  set load [expr {$k < $trunk_count ? "clock_trunk_$k/A" : "clock_middle/A"}]
  lappend expected [list trunk clknet_clock_trunk_$k clock_trunk_[expr {$k - 1}]/Y $load]
}
lappend expected [list middle clknet_clock_middle clock_middle/Y clock_pair_west/A]
lappend expected [list pair clknet_clock_pair_west clock_pair_west/Y clock_column_0/A]
lappend expected [list pair clknet_clock_pair_east clock_pair_east/Y clock_column_2/A]
for {set k 0} {$k < 4} {incr k} {
  lappend expected [list column clknet_clock_column_$k clock_column_$k/Y {}]
}
foreach slice $slices {
  lappend expected [list tap clknet_clock_tap_$slice clock_tap_$slice/Y $slice/core_clk]
}

proc terminal_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names PIN/[$bterm getName]
  }
  return $names
}

set missing {}
foreach entry $expected {
  lassign $entry level name driver load
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing "$name (no such net)"
    continue
  }
  set names [terminal_names $net]
  foreach pin [list $driver $load] {
    if {$pin ne "" && $pin ni $names} {
      lappend missing "$name (no $pin on it)"
    }
  }
  if {[$net getWire] eq "NULL"} {
    lappend missing "$name (not routed)"
  }
}
if {[llength $missing]} {
  stop "[llength $missing] expected H-tree nets missing or changed: [join $missing {, }]"
}

# Wires
# Each path of a wire starts at a point and runs through its shapes, and a
# segment's length is the distance between the points at its two ends. Via
# points keep the two layers they join.
proc walk {net} {
  set lengths {}
  set segments {}
  set vias {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set at [odb::dbWirePath_point_get $path]
    set x [$at getX]
    set y [$at getY]
    set layer [[odb::dbWirePath_layer_get $path] getName]
    while {[$paths getNextShape $shape]} {
      set end [odb::dbWirePathShape_point_get $shape]
      set next_layer [[odb::dbWirePathShape_layer_get $shape] getName]
      if {[[odb::dbWirePathShape_shape_get $shape] isVia]} {
        dict lappend vias "$x $y" "$layer-$next_layer"
      } else {
        set length [expr {abs([$end getX] - $x) + abs([$end getY] - $y)}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
        lappend segments [list $layer $x $y [$end getX] [$end getY] $length]
      }
      set x [$end getX]
      set y [$end getY]
      set layer $next_layer
    }
  }
  return [list $lengths $segments $vias]
}

# What a segment end meets: the vias there and the nearest terminal of the net
proc end_meets {net vias x y} {
  set found {}
  if {[dict exists $vias "$x $y"]} {
    lappend found "via [join [lsort -unique [dict get $vias "$x $y"]] {, }]"
  }
  set nearest ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {$dx + $dy}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance "pin [$bterm getName]"]
    }
  }
  if {$nearest ne ""} {
    lappend found [format "%.2f um from %s" [um [lindex $nearest 0]] [lindex $nearest 1]]
  }
  return [join $found "; "]
}

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
puts [format "%-28s %-7s %s" net level "[join [lmap layer $layers {format %8s $layer}] {}]    total (um)"]
set totals {}
set level_totals {}
set m5_segments {}
foreach entry $expected {
  lassign $entry level name
  set net [$block findNet $name]
  lassign [walk $net] lengths segments vias
  set row {}
  set total 0.0
  foreach layer $layers {
    set length [expr {[dict exists $lengths $layer] ? [um [dict get $lengths $layer]] : 0.0}]
    lappend row [format %8.1f $length]
    set total [expr {$total + $length}]
    dict set totals $layer [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0.0) + $length}]
    dict set level_totals $level $layer \
      [expr {([dict exists $level_totals $level $layer] ? [dict get $level_totals $level $layer] : 0.0) + $length}]
  }
  puts [format "%-28s %-7s %s %8.1f" $name $level [join $row {}] $total]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1 length
    if {$layer eq "M5"} {
      lappend m5_segments [list $name $level $x0 $y0 $x1 $y1 $length [end_meets $net $vias $x0 $y0] \
        [end_meets $net $vias $x1 $y1]]
    }
  }
}
set row {}
set total 0.0
foreach layer $layers {
  lappend row [format %8.1f [dict get $totals $layer]]
  set total [expr {$total + [dict get $totals $layer]}]
}
puts [format "%-28s %-7s %s %8.1f" "all H-tree nets" "" [join $row {}] $total]

puts ""
puts "By level (um):"
dict for {level lengths} $level_totals {
  set used {}
  dict for {layer length} $lengths {
    if {$length > 0} {
      lappend used [format "%s %.1f" $layer $length]
    }
  }
  puts "  $level: [join $used {, }]"
}

# M5 segments
# Segments shorter than a tenth of a micron are via landing patches and are
# only counted.
set short_count 0
set short_length 0.0
puts ""
puts "M5 segments of 0.1 um and longer:"
foreach segment $m5_segments {
  lassign $segment name level x0 y0 x1 y1 length start end
  if {[um $length] < 0.1} {
    incr short_count
    set short_length [expr {$short_length + [um $length]}]
    continue
  }
  puts [format "  %s (%s) %.2f um from %s to %s" $name $level [um $length] [point $x0 $y0] [point $x1 $y1]]
  puts "    start: $start"
  puts "    end: $end"
}
puts [format "  and %d shorter M5 pieces, %.2f um in all" $short_count $short_length]

set upper 0.0
foreach level {trunk middle pair} {
  if {[dict exists $level_totals $level M5]} {
    set upper [expr {$upper + [dict get $level_totals $level M5]}]
  }
}
puts [format "M5 on the trunk, middle and pair nets: %.2f um" $upper]
puts "htree_layers: done"
