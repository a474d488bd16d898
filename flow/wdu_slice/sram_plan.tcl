# SRAM row of the slice: positions, orientations and pin channels

# Each pair of facing macros sends all its signal pins north through the
# channel between them, on the vertical layers M3 and M5. A channel gets the
# width at which those nets fill SLICE_CHANNEL_TRACK_USE of its tracks,
# rounded up to 0.432 um (the common grid of sites, M3 and M5 tracks).
proc channel_width {block masters} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set nets 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr nets
      }
    }
  }
  set tracks_per_um 0.0
  foreach layer {M3 M5} {
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $layer] getPitchX])}]
  }
  set grid 0.432
  set width [expr {$nets / ($tracks_per_um * $::env(SLICE_CHANNEL_TRACK_USE))}]
  set width [expr {ceil($width / $grid - 1e-9) * $grid}]
  return [list $nets $tracks_per_um [expr {round($width * $dbu)}]]
}

# Macros by master, in name order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The plan, from west to east along the south edge of the core:
#   bank 0 payload pair  MY | channel | R0
#   header stack         channel | R0, bank 0 below bank 1
#   bank 1 payload pair  MY | channel | R0, flush with the east edge
# Returns a dict with the list of placements {inst x y orient} and of
# channels {name x0 y0 x1 y1 nets width}, in database units.
proc sram_plan {block} {
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set site [expr {round(0.054 * $dbu)}]
  set payload [macros_of $block fakeram_256x128]
  set header [macros_of $block fakeram_256x64]
  if {[llength $payload] != 4 || [llength $header] != 2} {
    utl::error FLW 921 "sram plan: [llength $payload] payload and [llength $header] header macros, 4 and 2 expected"
  }
  set payload_master [[lindex $payload 0] getMaster]
  set header_master [[lindex $header 0] getMaster]
  set width [$payload_master getWidth]
  set height [$payload_master getHeight]
  lassign [channel_width $block [list $payload_master $payload_master]] payload_nets tracks payload_channel
  lassign [channel_width $block [list $header_master $header_master]] header_nets tracks header_channel

  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set top [expr {$y0 + $height}]
  set snap [list apply {{x0 site x} {expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}}} $x0 $site]

  set places {}
  set channels {}

  # Bank 0 pair
  set east [{*}$snap [expr {$x0 + $width + $payload_channel}]]
  lappend places [list [lindex $payload 0] $x0 $y0 MY]
  lappend places [list [lindex $payload 1] $east $y0 R0]
  lappend channels [list bank0 [expr {$x0 + $width}] $y0 $east $top $payload_nets $payload_channel]

  # Header stack
  set channel_west [expr {$east + $width}]
  set stack [{*}$snap [expr {$channel_west + $header_channel}]]
  lappend places [list [lindex $header 0] $stack $y0 R0]
  # The upper header's lowest pin lies 48 nm above its edge, and the router's
  # access to it broke M4 spacing to the lower header when the two abutted.
  # Six M4 tracks between them keep the pins on track and clear that rule.
  set header_gap [expr {round(0.288 * $dbu)}]
  lappend places [list [lindex $header 1] $stack [expr {$y0 + [$header_master getHeight] + $header_gap}] R0]
  lappend channels [list header $channel_west $y0 $stack $top $header_nets $header_channel]

  # Bank 1 pair
  set east [expr {$x1 - $width}]
  set west [expr {$east - $payload_channel - $width}]
  set west [expr {$x0 + (($west - $x0) / $site) * $site}]
  lappend places [list [lindex $payload 2] $west $y0 MY]
  lappend places [list [lindex $payload 3] $east $y0 R0]
  lappend channels [list bank1 [expr {$west + $width}] $y0 $east $top $payload_nets $payload_channel]

  set gap [expr {$west - ($stack + [$header_master getWidth])}]
  if {$gap < 0} {
    utl::error FLW 922 "sram plan: the SRAM row is [expr {-$gap / double($dbu)}] um wider than the core"
  }
  set gap_box [list [expr {$stack + [$header_master getWidth]}] $y0 $west $top]
  return [dict create places $places channels $channels gap $gap gap_box $gap_box tracks $tracks]
}
