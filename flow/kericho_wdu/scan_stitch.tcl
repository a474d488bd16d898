# Top scan chains, stitched by location after global placement
# Core chain c runs from scan_in[c] through the slices in chain order, whose
# RTL already links them, then from slice 7 through a quarter of the top's
# core flops to scan_out[c]. Chain 4 holds the ring_clk flops and ends in its
# own lockup latch at scan_out[4].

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

# A synchronizer's first stage may feed its second stage and nothing else.
# Inside a chain its other load is the next flop's scan input, which the
# scan enable blocks outside shift, but the flop that ends a chain drives
# the lockup latch or the port buffer in every mode. So no chain ends on a
# first stage (wdu_sync names it meta): the nearest flop before it that is
# none takes the end.
proc clear_chain_end {ordered} {
  if {![string match *.meta* [[lindex $ordered end] getName]]} {
    return $ordered
  }
  for {set k [expr {[llength $ordered] - 2}]} {$k >= 0} {incr k -1} {
    set flop [lindex $ordered $k]
    if {![string match *.meta* [$flop getName]]} {
      utl::info FLW 975 "scan: [$flop getName] ends the chain in place of [[lindex $ordered end] getName]"
      return [concat [lreplace $ordered $k $k] [list $flop]]
    }
  }
  utl::error FLW 976 "scan: every flop of a chain is a synchronizer's first stage"
}

set column [expr {round(6.0 * $dbu)}]
set slice [$block findInst u_slice7]
if {$slice eq "NULL"} {
  utl::error FLW 935 "scan: no slice u_slice7"
}

# Core chains out of slice 7
# The slice's scan outputs come from its lockup latches, which hold each bit
# until the falling edge, so the top's flops take them without another latch.
# Each band runs backwards, so that it ends at its bottom west corner, near
# the scan outputs on the south edge.
set chain 0
foreach band [scan_bands [dict get $domains core_clk] 4] {
  set ordered [clear_chain_end [lreverse [scan_snake $band $column]]]
  set slice_pin [$slice findITerm scan_out\[$chain\]]
  set out_net [$slice_pin getNet]
  $slice_pin disconnect
  set slice_net [odb::dbNet_create $block scan_slice_out_$chain]
  $slice_pin connect $slice_net
  set last_net [stitch_flops $block $slice_net $ordered]

  # The port keeps the buffer that placement gave it, if any
  if {[llength [$out_net getBTerms]] == 0} {
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $last_net
    }
    odb::dbNet_destroy $out_net
  } else {
    add_port_buffer $block scan_out_buffer_$chain BUFx4_ASAP7_75t_L $out_net $last_net
  }
  utl::info FLW 936 "scan chain $chain: slices 0 to 7, then [llength $ordered] top flops"
  incr chain
}

# Ring chain
set ordered [clear_chain_end [scan_snake [dict get $domains ring_clk] $column]]
set last_net [stitch_flops $block [port_net $block scan_in\[4\]] $ordered]
set out_net [port_net $block scan_out\[4\]]
free_from_ties $out_net
add_lockup $block scan_lockup_4 DLLx1_ASAP7_75t_L [[$block findBTerm ring_clk] getNet] $last_net $out_net \
  [inst_center [lindex $ordered end]]
add_port_buffer $block scan_out_buffer_4 BUFx4_ASAP7_75t_L $out_net
utl::info FLW 936 "scan chain 4: [llength $ordered] ring flops"

# Scan-enable tree, over the top's scan flops and the eight slice pins
source $::env(KERICHO_ROOT)/flow/common/scan_enable_tree.tcl
build_scan_enable_tree scan_en {
  {BUFx6f_ASAP7_75t_L 24 24}
  {BUFx12f_ASAP7_75t_L 8 60}
  {BUFx16f_ASAP7_75t_L 8 120}
  {BUFx16f_ASAP7_75t_L 4 240}
}

global_connect
