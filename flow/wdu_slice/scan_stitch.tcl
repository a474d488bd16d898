# Scan chains of the slice, stitched by location after global placement

source $::env(SLICE_ROOT)/flow/common/scan_chains.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains 4
set flops [scan_flops $block]
set clock_net [[$block findBTerm core_clk] getNet]

# Four bands of equal length, each snaking from the west edge to the east
# edge, where its lockup latch drives the scan output
set column [expr {round(8.0 * $dbu)}]
set chain 0
foreach band [scan_bands $flops $chains] {
  set ordered [scan_snake $band $column]
  set last_net [stitch_flops $block [port_net $block scan_in\[$chain\]] $ordered]
  set out_net [port_net $block scan_out\[$chain\]]
  free_from_ties $out_net
  add_lockup $block scan_lockup_$chain DLLx1_ASAP7_75t_L $clock_net $last_net $out_net \
    [inst_center [lindex $ordered end]]
  add_port_buffer $block scan_out_buffer_$chain BUFx4_ASAP7_75t_L $out_net
  utl::info FLW 933 "scan chain $chain: [llength $ordered] flops"
  incr chain
}

# Hop registers free to move
# They sit side by side beside their pins, so the resizing that follows
# would leave an upsized one overlapping its neighbour. Legalization now
# moves them by a site or two.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Scan-enable tree
source $::env(SLICE_ROOT)/flow/common/scan_enable_tree.tcl
build_scan_enable_tree scan_en {
  {BUFx6f_ASAP7_75t_L 24 24}
  {BUFx12f_ASAP7_75t_L 8 60}
  {BUFx16f_ASAP7_75t_L 8 120}
}

global_connect
