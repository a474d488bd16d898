# Top scan chains, stitched by location after global placement
# Core chain c runs from scan_in[c] through a quarter of the top's core flops
# and a lockup latch into slice 0, then through the slices in chain order,
# whose RTL already links them, out of slice 7 to scan_out[c]. Chain 4 holds
# the ring_clk flops and ends in its own lockup latch at scan_out[4].

source $::env(KERICHO_ROOT)/flow/common/scan_chains.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains {core_clk {} ring_clk {}}
foreach inst [scan_flops $block] {
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 934 "scan: [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

set column [expr {round(6.0 * $dbu)}]
set slice [$block findInst u_slice0]
if {$slice eq "NULL"} {
  utl::error FLW 935 "scan: no slice u_slice0"
}
set core_net [[$block findBTerm core_clk] getNet]

# Core chains into slice 0
set chain 0
foreach band [scan_bands [dict get $domains core_clk] 4] {
  set ordered [scan_snake $band $column]
  set slice_pin [$slice findITerm scan_in\[$chain\]]
  set port_net [$slice_pin getNet]
  $slice_pin disconnect
  set last_net [stitch_flops $block $port_net $ordered]
  set slice_net [odb::dbNet_create $block scan_slice_in_$chain]
  $slice_pin connect $slice_net
  add_lockup $block scan_lockup_$chain DLLx1_ASAP7_75t_L $core_net $last_net $slice_net \
    [inst_center [lindex $ordered end]]
  utl::info FLW 936 "scan chain $chain: [llength $ordered] top flops, then slices 0 to 7"
  incr chain
}

# Ring chain
set ordered [scan_snake [dict get $domains ring_clk] $column]
set last_net [stitch_flops $block [port_net $block scan_in\[4\]] $ordered]
set out_net [port_net $block scan_out\[4\]]
free_from_ties $out_net
add_lockup $block scan_lockup_4 DLLx1_ASAP7_75t_L [[$block findBTerm ring_clk] getNet] $last_net $out_net \
  [inst_center [lindex $ordered end]]
utl::info FLW 936 "scan chain 4: [llength $ordered] ring flops"
