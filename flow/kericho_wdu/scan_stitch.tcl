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

# Ring branch
# The enable's paths into the ring domain are crossings, bounded at one core
# period from the clock's source edge. The enable arrives 0.3 ns after the
# mean register edge (0.55 ns at SS), which leaves about 0.1 ns from the port
# to the ring flops' SE pins, their setup included. The balanced tree took
# about 0.97 ns at SS to them when routed. So the ring flops' enable pins
# leave the tree for a branch of their own: a buffer for each group of at
# most 12 pins within 12 um, driven straight from the port buffer, since the
# ring flops lie beside the port. A root buffer between them cost 22 ps of
# that 0.1 ns, and leaves of 24 pins drove 31 fF with a 70 ps slew at the
# pins, which lengthens the flops' SE setup (the eleventh pass missed by
# 2.5 ps so).
set port_net [[[$block findInst scan_enable_tree_[expr {[llength [lsearch -all -inline -regexp \
  [lmap inst [$block getInsts] {$inst getName}] {^scan_enable_tree_\d+_0$}]] - 1}]_0] findITerm A] getNet]
# A tree buffer left without loads goes, and so on up the tree
proc drop_unloaded {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set buffer [[$net getFirstOutput] getInst]
    if {![string match scan_enable_tree_* [$buffer getName]]} {
      return
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

set points {}
foreach inst [dict get $domains ring_clk] {
  set iterm [$inst findITerm SE]
  set old_net [$iterm getNet]
  $iterm disconnect
  drop_unloaded $old_net
  lappend points [iterm_point $iterm]
}
set index 0
foreach group [bisect_points $points 12 [expr {round(12 * $dbu)}]] {
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] scan_enable_ring_$index]
  set net [odb::dbNet_create $block scan_enable_ring_${index}_net]
  $net setSigType SIGNAL
  set gx [expr {round([tcl::mathfunc::max {*}[lmap point $group {lindex $point 0}]] / 2.0 + [tcl::mathfunc::min {*}[lmap point $group {lindex $point 0}]] / 2.0)}]
  set gy [expr {round([tcl::mathfunc::max {*}[lmap point $group {lindex $point 1}]] / 2.0 + [tcl::mathfunc::min {*}[lmap point $group {lindex $point 1}]] / 2.0)}]
  $leaf setLocation $gx $gy
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $port_net
  [$leaf findITerm Y] connect $net
  foreach point $group {
    [lindex $point 2] connect $net
  }
  incr index
}
utl::info FLW 937 "scan-enable ring branch: [llength $points] ring flops, $index leaf buffers"

global_connect
