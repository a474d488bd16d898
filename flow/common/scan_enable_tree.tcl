# Scan-enable buffer tree, built by location after global placement
#
# Left to repair_design, the scan enable became chains of weak buffers with
# up to 86 pins a net, whose routed slew exceeded the limit while their
# estimates passed. Here the enable's pins are split by recursive bisection
# into compact groups, each group gets a buffer at its centre, and the
# buffers are grouped the same way, level by level, until one buffer is
# left at the port. The group sizes bound both the load and the wire of
# every net, so the slew is set by the tree rather than by a repair.

# Groups of at most `size` points whose bounding box spans at most `span`
# database units on each side. A point is {x y object}.
proc bisect_points {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width <= $span && $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect_points [lrange $sorted $half end] $size $span]]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# levels: one {master size span_um} a level, from the leaves up; the last
# entry repeats until one buffer is left.
proc build_scan_enable_tree {port levels} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set root [[$block findBTerm $port] getNet]
  if {$root eq "NULL"} {
    utl::error FLW 1021 "scan-enable tree: port $port has no net"
  }

  # The port keeps its own buffer, which drives the tree
  set port_buffers [lsearch -all -inline -regexp [lmap iterm [$root getITerms] {[$iterm getInst] getName}] {^input[0-9]+$}]
  if {[llength $port_buffers] == 1 && [llength [$root getITerms]] == 1} {
    set root [[[$block findInst [lindex $port_buffers 0]] findITerm Y] getNet]
  }

  # Timing-driven placement keeps the buffers that its repair put on the
  # enable, so the pins are collected through them and the buffers go.
  set sinks {}
  set old_buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  utl::info FLW 1026 "scan-enable tree: [llength $old_buffers] placement buffers removed"

  set points [lmap iterm $sinks {iterm_point $iterm}]
  if {[llength $points] < 2} {
    utl::error FLW 1022 "scan-enable tree: $port drives [llength $points] pins"
  }
  set pin_count [llength $points]

  set level 0
  set buffers 0
  while {1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] master_name size span
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1023 "scan-enable tree: no master $master_name"
    }
    # A level must join some points, or the tree would never end.
    set span [expr {round($span * $dbu)}]
    set groups [bisect_points $points $size $span]
    while {[llength $groups] == [llength $points]} {
      set span [expr {$span * 2}]
      set groups [bisect_points $points $size $span]
    }
    set next {}
    set index 0
    foreach group $groups {
      set name scan_enable_tree_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType SIGNAL
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - [$master getWidth] / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 - [$master getHeight] / 2.0)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $root
      lappend next [iterm_point [$inst findITerm A]]
      incr index
      incr buffers
    }
    utl::info FLW 1024 "scan-enable tree level $level: [llength $groups] $master_name for [llength $points] pins"
    set points $next
    incr level
    if {[llength $points] == 1} {
      break
    }
  }
  # The last buffer goes beside the driver of the enable, so that the
  # subtrees nearest the port do not wait on a wire to the middle.
  set driver [$root getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation $x $y
  utl::info FLW 1025 "scan-enable tree: $buffers buffers in $level levels for $pin_count pins"
  return $buffers
}
