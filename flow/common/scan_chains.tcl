# Scan chain stitching by location

# Every scan flop of the block; their SE pins may sit behind repair buffers
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops into count bands of equal size by height, lowest first
proc scan_bands {flops count} {
  set sorted [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[inst_center $inst]}]]
  set bands {}
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend bands [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
  }
  return $bands
}

# Orders flops from west to east in columns of the given width, up one column
# and down the next, so that each link is short
proc scan_snake {flops column_width} {
  set entries {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend entries [list $inst $column $key]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $entries]]
  return [lmap entry $ordered {lindex $entry 0}]
}

# Net on an output pin, created if the pin is open
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Net of a port, created if the port has none
proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Links the flops in order from the net first_net; returns the last QN net
proc stitch_flops {block first_net flops} {
  set net $first_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $block [$inst findITerm QN] [$inst getName]_scan]
  }
  return $net
}

# Lockup latch, open while the clock is low, between the net data_net and the
# net out_net; it holds the last bit of a chain for half a cycle, so the next
# chain may be clocked later
proc add_lockup {block name master_name clock_net data_net out_net location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 932 "scan: no cell $master_name"
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out_net
  lassign $location x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Frees a port net from the tie cells that drive it in the RTL's netlist
proc free_from_ties {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# Output buffer beside a scan output port, driven from driver_net, or else
# between the port and its present driver
proc add_port_buffer {block name master_name port_net {driver_net ""}} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 934 "scan: no cell $master_name"
  }
  if {$driver_net eq ""} {
    set driver_net [odb::dbNet_create $block ${name}_in]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $driver_net
      }
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $port_net

  # Placed at the pin, clamped into the core; legalization finishes it
  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
