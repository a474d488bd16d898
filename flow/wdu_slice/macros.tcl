# SRAM placement along the south edge, with soft blockages over the channels

source $::env(SLICE_FLOW_DIR)/sram_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set plan [sram_plan $block]

foreach place [dict get $plan places] {
  lassign $place inst x y orient
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Only repair and hold buffers may go into the channels, which are full of
# SRAM pin wiring. Logic is kept out by soft blockages.
foreach channel [dict get $plan channels] {
  lassign $channel name x0 y0 x1 y1 nets width
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  utl::info FLW 923 [format "sram channel %s: %d nets, %.2f um wide (%.1f tracks/um)" \
    $name $nets [expr {($x1 - $x0) / double($dbu)}] [dict get $plan tracks]]
}

# The space between the header stack and bank 1 faces no SRAM pins. Logic
# placed there wires sideways over the SRAMs, where M1 to M4 are taken, and
# overflowed M2, so it is kept out as well.
lassign [dict get $plan gap_box] x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$blockage setSoft
utl::info FLW 924 [format "sram row: %.2f um left between the header stack and bank 1" [expr {[dict get $plan gap] / double($dbu)}]]
