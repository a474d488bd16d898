# Hop registers in columns beside their pins
#
# The hop leaves 250 ps on each side of a slice pin, which holds only with
# the input and output registers near the edge. Each chain_in capture
# flop and chain_out launch flop is placed in the row of its pin, as close to
# the edge as the row allows, and fixed there before global placement.

set block [ord::get_db_block]
set core [$block getCoreArea]

# Flops fed by an input port, through buffers
proc captured_by {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
      lappend flops {*}[captured_by [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

# The flop that launches an output port, through buffers and inverters
proc launched_by {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list $inst]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
      return [launched_by [[$inst findITerm A] getNet]]
    }
  }
  return {}
}

proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows by bottom edge, with the intervals that taps and endcaps already take
set rows {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] $row
  dict set taken [$box yMin] {}
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[dict exists $taken [$box yMin]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
set row_bottoms [lsort -integer [dict keys $rows]]

# First free x in a row, stepping away from the edge one site at a time
proc free_x {row intervals width side} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  if {$side eq "west"} {
    set x [$box xMin]
    set step $site
  } else {
    set x [expr {[$box xMax] - $width}]
    set step [expr {-$site}]
  }
  while {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
    set clear 1
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x < $x1 && $x0 < $x + $width} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
    incr x $step
  }
  return ""
}

set limit [expr {round(8.0 * [$block getDefUnits])}]
set placed 0
foreach side {west east} pattern {chain_in_* chain_out_*} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    if {$side eq "west"} {
      set found [captured_by [$bterm getNet]]
    } else {
      set found [launched_by [$bterm getNet]]
    }
    foreach flop $found {
      lappend flops [list [pin_y $bterm] $flop]
    }
  }
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry y flop
    if {[$flop isFixed]} {
      continue
    }
    set width [[$flop getMaster] getWidth]
    set index [expr {max(0, [lsearch -bisect -integer $row_bottoms $y])}]
    # The pin's row first, then its neighbours
    set x ""
    foreach offset {0 1 -1 2 -2} {
      set bottom [lindex $row_bottoms [expr {$index + $offset}]]
      if {$bottom eq ""} {
        continue
      }
      set row [dict get $rows $bottom]
      set x [free_x $row [dict get $taken $bottom] $width $side]
      if {$x ne "" && ($side eq "west" ? $x - [$core xMin] : [$core xMax] - $x - $width) <= $limit} {
        break
      }
      set x ""
    }
    if {$x eq ""} {
      utl::warn FLW 961 "hop register [$flop getName] found no site near its pin"
      continue
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $bottom
    $flop setPlacementStatus FIRM
    dict lappend taken $bottom [list $x [expr {$x + $width}]]
    incr placed
  }
}
utl::info FLW 962 "hop registers: $placed placed beside their pins"
