# Top floorplan: outline from the slice size, eight slices in a U, pins, and the top logic column

proc slice_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# Orders the slices along the chain: the first takes its chain_in_valid from the top logic,
# and each next one takes it from the previous slice's chain_out_valid.
proc slices_in_chain_order {block} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wdu_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 8} {
    error "expected 8 wdu_slice instances, found [llength $slices]"
  }

  set fed_by_slice {}
  foreach inst $slices {
    set net [slice_pin_net $inst chain_out_valid]
    foreach other $slices {
      if {[slice_pin_net $other chain_in_valid] eq $net} {
        dict set fed_by_slice [$other getName] $inst
      }
    }
  }

  set order {}
  foreach inst $slices {
    if {![dict exists $fed_by_slice [$inst getName]]} {
      lappend order $inst
    }
  }
  if {[llength $order] != 1} {
    error "the slice chain has [llength $order] heads"
  }
  while {[llength $order] < 8} {
    set next {}
    foreach inst $slices {
      if {[dict exists $fed_by_slice [$inst getName]]
          && [dict get $fed_by_slice [$inst getName]] eq [lindex $order end]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      error "the slice chain breaks after [[lindex $order end] getName]"
    }
    lappend order $next
  }
  return $order
}

# Places ports evenly between two points of the west edge, alternating over the given layers.
proc place_west_pins {ports from to layers} {
  set count [llength $ports]
  set step [expr {($to - $from) / double(max($count - 1, 1))}]
  set index 0
  foreach port $ports {
    set position [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set width [expr {$width / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    place_pin -pin_name $port -layer $layer -location [list 0 $position] \
      -pin_size [list 0.4 $width] -force_to_die_boundary
    incr index
  }
}

# Places ports along the south edge between two x positions on the given layers, clear of the
# vertical straps of each layer. On the second pass three M7 pins stood under M7 VSS straps and
# shorted to them. Free slots lie on a fine grid; the ports take evenly spaced ones in order.
proc place_south_pins {ports from to layers keep_clear} {
  set grid 0.08
  set slots {}
  for {set position $from} {$position <= $to + 1e-6} {set position [expr {$position + $grid}]} {
    foreach layer $layers {
      set free 1
      foreach span [dict get $keep_clear $layer] {
        lassign $span low high
        if {$position > $low && $position < $high} {
          set free 0
        }
      }
      if {$free} {
        lappend slots [list $position $layer]
      }
    }
  }
  set count [llength $ports]
  if {[llength $slots] < 2 * $count} {
    error "south edge: [llength $slots] free pin slots for $count ports"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {round($index * ([llength $slots] - 1) / double(max($count - 1, 1)))}]] \
      position layer
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set width [expr {$width / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    place_pin -pin_name $port -layer $layer -location [list $position 0] \
      -pin_size [list $width 0.4] -force_to_die_boundary
    incr index
  }
}

# Spans of the vertical straps of one layer across the column, widened by a clearance, from the
# layer's strap settings in config.mk (width, spacing between the two rails, pitch, offset). The
# grid centres the first strap on the offset.
proc strap_spans {settings column clearance} {
  lassign $settings width spacing pitch offset
  set spans {}
  for {set x [expr {$offset - $width / 2.0}]} {$x < $column} {set x [expr {$x + $pitch}]} {
    foreach start [list $x [expr {$x + $width + $spacing}]] {
      lappend spans [list [expr {$start - $clearance}] [expr {$start + $width + $clearance}]]
    }
  }
  return $spans
}

# Port names of a bus, bit 0 first
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Lowest origin coordinate at or above a wanted one that puts a pin centre, at the given offset
# from the origin, on a routing track.
proc origin_on_track {wanted offset track_offset pitch} {
  set steps [expr {ceil(($wanted + $offset - $track_offset) / $pitch - 1e-6)}]
  return [expr {$track_offset + $steps * $pitch - $offset}]
}

proc pin_centre {master pin} {
  set box [[$master findMTerm $pin] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# First track and pitch of a layer along one axis, in um
proc track_pattern {block layer axis} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "y"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set first [lindex $coordinates 0]
  set pitch [expr {[lindex $coordinates 1] - $first}]
  return [list [expr {$first / double($dbu)}] [expr {$pitch / double($dbu)}]]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slices [slices_in_chain_order $block]
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set column $::env(TOP_COLUMN_WIDTH)
set channel $::env(SLICE_CHANNEL)
set margin $::env(EAST_MARGIN)

# Slice origins
# Slices 0 to 3 run east along the bottom row in orientation R0. Slices 4 to 7 run back west
# along the top row in R180, so that every clock pin faces the central channel. Each origin is
# moved up to the next position that puts the clock pin on an M5 track and the hop pins on M4
# tracks, so channels come out a few nanometres wider than planned.
lassign [track_pattern $block M4 y] m4_offset m4_pitch
lassign [track_pattern $block M5 x] m5_offset m5_pitch
set clock_x [lindex [pin_centre $master core_clk] 0]
set hop_y [lindex [pin_centre $master chain_in_valid] 1]

# One empty row height below and above the core keeps the outer rails and their vias inside
# the die (PDN-0195 otherwise drops them and leaves the edge rows unconnected).
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set bottom_y [origin_on_track $row_height $hop_y $m4_offset $m4_pitch]
set top_y [origin_on_track [expr {$bottom_y + $slice_height + $channel}] \
  [expr {$slice_height - $hop_y}] $m4_offset $m4_pitch]
set origins {}
set x $column
for {set k 0} {$k < 4} {incr k} {
  set x [origin_on_track $x $clock_x $m5_offset $m5_pitch]
  lappend origins [list $x $bottom_y R0]
  set x [expr {$x + $slice_width + $channel}]
}
for {set k 4} {$k < 8} {incr k} {
  set x [lindex $origins [expr {7 - $k}] 0]
  set x [origin_on_track $x [expr {$slice_width - $clock_x}] $m5_offset $m5_pitch]
  lappend origins [list $x $top_y R180]
}

# Outline
# The core holds whole rows and sites, and every slice must lie inside it.
set east_edge [expr {[lindex $origins 3 0] + $slice_width + $margin}]
set die_width [expr {ceil($east_edge / $site_width - 1e-6) * $site_width}]
set core_top [expr {ceil(($top_y + $slice_height) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_top + $row_height}]
puts [format "Slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

# ORFS has already made a floorplan from the estimate in config.mk, so this one replaces it.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $core_top] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Slices
for {set k 0} {$k < 8} {incr k} {
  set inst [lindex $slices $k]
  lassign [lindex $origins $k] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Slice %d %s at (%.3f %.3f) %s" $k [$inst getName] $x $y $orientation]
}

# West edge pins
# Weights sit low, beside the chain entry of slice 0. Results face the chain exit of slice 7,
# and activations take the rest of the edge.
set west_ports [concat \
  [port_bits {wgt_in_valid wgt_in_ready wgt_in_kind* wgt_in_slice* wgt_in_addr* wgt_in_bank}] \
  [port_bits wgt_in_data*] \
  [port_bits {res_out_valid res_out_ready}] [port_bits res_out_data*] \
  [port_bits {act_in_valid act_in_ready act_in_last}] [port_bits act_in_data*]]
place_west_pins $west_ports 1.0 [expr {$die_height - 1.0}] {M4 M6}

# South edge pins, under the column
set south_ports [concat core_clk rst_n ring_clk ring_rst_n scan_en test_mode \
  [port_bits scan_in*] [port_bits scan_out*] \
  [port_bits {ring_in_valid ring_in_ready}] [port_bits ring_in_data*] \
  [port_bits {ring_out_valid ring_out_ready}] [port_bits ring_out_data*]]
set keep_clear [dict create M5 [strap_spans $::env(TOP_M5_STRAPS) $column 0.3] \
  M7 [strap_spans $::env(TOP_M7_STRAPS) $column 0.3]]
place_south_pins $south_ports 1.0 [expr {$column - 1.0}] {M5 M7} $keep_clear

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# Top logic column
# A soft blockage over the slice array keeps the top logic in the column during global placement,
# while clock and repair buffers can still be legalized into the channels.
create_blockage -region [list $column 0 $die_width $die_height] -soft

# Scan flops
source $::env(KERICHO_ROOT)/flow/common/scan_swap.tcl
