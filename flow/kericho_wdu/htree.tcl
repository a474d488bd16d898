# Top clock H-tree from the corner pin to one tap at each slice clock pin

set block [ord::get_db_block]
set tree_cell BUFx16f_ASAP7_75t_SL
set trunk_segment 180.0

# The placed-slice abstract lumps every slice register onto its clock pin (about 1.3 pF), which
# only the largest buffer may drive. A slice with its own tree presents one buffer input there.
set tap_cell BUFx24_ASAP7_75t_SL

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Places a new buffer with its centre at (x, y) um; legalization comes later.
proc add_buffer {name cell x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend ::htree_buffers $inst
  return $inst
}

# A new clock net from a buffer output to buffer inputs or other sink pins
# Nets take a prefix, because a net named like an instance loses its
# parasitics when a SPEF is read (node NAME:1 reads as a pin of NAME).
proc add_clock_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] clknet_$name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[odb::dbObject_getTypeName [$load getObjectType]] eq "dbInst"} {
      [$load findITerm A] connect $net
    } else {
      $load disconnect
      $load connect $net
    }
  }
  return $net
}

# Evenly spaced points strictly between two points on one horizontal or vertical line
proc repeater_points {from to longest} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $longest - 1e-6))}]
  set points {}
  for {set k 1} {$k < $count} {incr k} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $k / $count}] [expr {$y0 + ($y1 - $y0) * $k / $count}]]
  }
  return $points
}

# Slices and their clock pins
set slice_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm core_clk] ne "NULL"} {
    lappend slice_pins [$inst findITerm core_clk]
  }
}
if {[llength $slice_pins] != 8} {
  error "htree: expected 8 slice clock pins, found [llength $slice_pins]"
}
set clock_net [[lindex $slice_pins 0] getNet]
set clock_port [lindex [$clock_net getBTerms] 0]
if {$clock_port eq ""} {
  error "htree: the slice clock pins are not on a port net"
}
lassign [box_centre [$clock_port getBBox]] port_x port_y

# Central channel
# Slice pins below the channel face north, those above it face south.
set die [$block getDieArea]
set below {}
set above {}
foreach pin $slice_pins {
  set box [$pin getBBox]
  lassign [box_centre $box] x y
  if {$y < [um [$die yMax]] / 2} {
    lappend below [list $x $pin [um [$box yMax]]]
  } else {
    lappend above [list $x $pin [um [$box yMin]]]
  }
}
if {[llength $below] != 4 || [llength $above] != 4} {
  error "htree: expected four slice clock pins on each side of the channel"
}
set below [lsort -real -index 0 $below]
set above [lsort -real -index 0 $above]
set channel_bottom [tcl::mathfunc::max {*}[lmap entry $below {lindex $entry 2}]]
set channel_top [tcl::mathfunc::min {*}[lmap entry $above {lindex $entry 2}]]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]

# Columns of facing pins, pairs of columns and the middle of the array
set column_x {}
for {set k 0} {$k < 4} {incr k} {
  lappend column_x [expr {([lindex $below $k 0] + [lindex $above $k 0]) / 2}]
}
set pair_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set middle_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
puts [format "H-tree: channel at y %.3f, columns at x %s, middle at x %.3f" $channel_y \
  [lmap x $column_x {format %.3f $x}] $middle_x]

# Top logic column
# The column is everything west of the westmost slice, and the trunk climbs at its middle.
set column_edge [tcl::mathfunc::min {*}[lmap pin $slice_pins {um [[[$pin getInst] getBBox] xMin]}]]
set trunk_x [expr {$column_edge / 2}]

# Trunk
# One buffer beside the port, then repeaters up the column to the channel and east to the middle.
# An LVT stage costs more at SS than the M6 it saves below about 180 um, so repeaters stand no closer.
set root_point [list $trunk_x [expr {$port_y + 1.0}]]
set corner_point [list $trunk_x $channel_y]
set middle_point [list $middle_x $channel_y]
set trunk_points [concat [list $root_point] \
  [repeater_points $root_point $corner_point $trunk_segment] [list $corner_point] \
  [repeater_points $corner_point $middle_point $trunk_segment]]

# Slice and top sinks leave the port net before it is cut down to the first buffer.
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $slice_pins $iterm] < 0} {
    lappend top_sinks $iterm
  }
}

set ::htree_buffers {}
set index 0
set previous ""
foreach point $trunk_points {
  set buffer [add_buffer clock_trunk_$index $tree_cell {*}$point]
  if {$previous eq ""} {
    foreach iterm [concat $slice_pins $top_sinks] {
      $iterm disconnect
    }
    [$buffer findITerm A] connect $clock_net
  } else {
    add_clock_net clock_trunk_$index $previous [list $buffer]
  }
  set previous $buffer
  incr index
}

# Middle split along the channel
set middle [add_buffer clock_middle $tree_cell {*}$middle_point]
add_clock_net clock_trunk_$index $previous [list $middle]

set pairs {}
foreach side {west east} x $pair_x {
  lappend pairs [add_buffer clock_pair_$side $tree_cell $x $channel_y]
}
add_clock_net clock_middle $middle $pairs

# Pair splits along the channel
set columns {}
for {set k 0} {$k < 4} {incr k} {
  lappend columns [add_buffer clock_column_$k $tree_cell [lindex $column_x $k] $channel_y]
}
add_clock_net clock_pair_west [lindex $pairs 0] [lrange $columns 0 1]
add_clock_net clock_pair_east [lindex $pairs 1] [lrange $columns 2 3]

# Column splits across the channel, one tap beside each slice pin
# Column 0 also feeds the top logic's tap, so the chain-end registers share the path to slices 0 and 7.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
for {set k 0} {$k < 4} {incr k} {
  set x [lindex $column_x $k]
  set taps {}
  foreach entry [list [lindex $below $k] [lindex $above $k]] y [list \
      [expr {$channel_bottom + 2 * $row_height}] [expr {$channel_top - 2 * $row_height}]] {
    set pin [lindex $entry 1]
    set slice [[$pin getInst] getName]
    set tap [add_buffer clock_tap_$slice $tap_cell [lindex $entry 0] $y]
    add_clock_net clock_tap_$slice $tap [list $pin]
    lappend taps $tap
  }
  if {$k == 0} {
    set top_tap [add_buffer clock_tap_top $tree_cell [expr {$x - 4.0}] $channel_y]
    lappend taps $top_tap
  }
  add_clock_net clock_column_$k [lindex $columns $k] $taps
}

# Top logic tap
# Its net gets the top logic's own tree from the tree builder.
set top_tap_net [add_clock_net clock_tap_top $top_tap $top_sinks]
puts "H-tree: [llength $top_sinks] top clock sinks on [$top_tap_net getName]"

# Legalizes the given cells with every other placed cell held where it is, then fixes them.
proc legalize_held {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
}

# Legalize
# The tree buffers stay fixed afterwards, so later legalization and repair leave the tree as built.
set wanted [dict create]
foreach inst $::htree_buffers {
  dict set wanted $inst [$inst getLocation]
}
# The new buffers' supply pins join the grid's nets.
global_connect
legalize_held $::htree_buffers
foreach inst $::htree_buffers {
  lassign [dict get $wanted $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set shift [um [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
  if {$shift > 5.0} {
    utl::warn FLW 960 [format "%s moved %.1f um in legalization" [$inst getName] $shift]
  }
}

# Routing rules
# The global router keeps its clock layer range for clock nets that drive no register, while the
# short tap nets reach the M5 slice pins from the signal layers. The range is set once the whole
# tree is built (post_cts.tcl). Nets above the taps get five times the minimum width on M5 to M7
# (the deck bars even multiples) and the spacing of such a width; M5 carries the vertical trunk.
create_ndr -name htree -width {M5 0.12 M6:M7 0.16} -spacing {M5 0.072 M6:M7 0.072}
set ::htree_nets {}
foreach inst $::htree_buffers {
  set net [[$inst findITerm Y] getNet]
  if {$net ne $top_tap_net} {
    lappend ::htree_nets $net
    if {![string match clock_tap_* [$net getName]]} {
      assign_ndr -ndr htree -net [$net getName]
    }
  }
}
lappend ::htree_nets $clock_net
foreach net $::htree_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $::htree_buffers {
  if {$inst ne $top_tap} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
