# H-tree trunk on M7
# The global router takes M5 for the H-tree's vertical trunk in the column
# (post_cts.tcl gives the reason), while the plan puts the tree's upper levels
# on M6 and M7. Before detailed routing, every M5 guide of an H-tree net above
# the taps that runs over more than 20 um moves to M7, two gcells wider
# on each side so that the router can step past the M7 supply straps. M5 and
# M6 guides at its two end gcells carry the via stacks between M5 and M7.
# The short M5 runs (about 2.7 um) where a column split crosses the channel
# to its taps move to M7 the same way, because the router takes M5 there
# only as the lowest layer of the clock range.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers [dict create]
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 990 "trunk guides: no layer $name"
  }
  dict set layers $name $layer
}

# gcell size from the grid's first two lines
set grid_x [[$block getGCellGrid] getGridX]
if {[llength $grid_x] < 2} {
  utl::error FLW 991 "trunk guides: no gcell grid; global routing has not run"
}
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set die [$block getDieArea]

set moved 0
set moved_length 0.0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "htree"} {
    continue
  }
  set kept {}
  set runs {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set entry [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
    set length [expr {[$box yMax] - [$box yMin]}]
    set long [expr {$length > 20.0 * [$block getDbUnitsPerMicron]}]
    set hop [expr {[string match clknet_clock_column_* [$net getName]] && $length > 2 * $gcell}]
    if {[[$guide getLayer] getName] eq "M5" && ($long || $hop)} {
      lappend runs $entry
    } else {
      lappend kept $entry
    }
  }
  if {![llength $runs]} {
    continue
  }
  $net clearGuides
  foreach entry $kept {
    lassign $entry layer via x0 y0 x1 y1 congested term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
  }
  foreach entry $runs {
    lassign $entry layer via x0 y0 x1 y1 congested term
    set m5 [dict get $layers M5]
    set m6 [dict get $layers M6]
    set m7 [dict get $layers M7]
    set wx0 [expr {max([$die xMin], $x0 - 2 * $gcell)}]
    set wx1 [expr {min([$die xMax], $x1 + 2 * $gcell)}]
    # via stacks at both ends
    # A column hop can lie under an M7 supply strap (column 3 does), so its
    # M6 end guides are as wide as its M7 guide, to step along M6 to a free
    # M7 track.
    set hop [string match clknet_clock_column_* [$net getName]]
    foreach {e0 e1} [list $y0 [expr {$y0 + $gcell}] [expr {$y1 - $gcell}] $y1] {
      odb::dbGuide_create $net $m5 $m6 [odb::new_Rect $x0 $e0 $x1 $e1] 0
      if {$hop} {
        odb::dbGuide_create $net $m6 $m7 [odb::new_Rect $wx0 $e0 $wx1 $e1] 0
      } else {
        odb::dbGuide_create $net $m6 $m7 [odb::new_Rect $x0 $e0 $x1 $e1] 0
      }
    }
    odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $wx0 $y0 $wx1 $y1] 0
    incr moved
    set moved_length [expr {$moved_length + ($y1 - $y0) / double([$block getDbUnitsPerMicron])}]
    utl::info FLW 992 [format "trunk guides: %s moves %.1f um of M5 to M7" [$net getName] \
      [expr {($y1 - $y0) / double([$block getDbUnitsPerMicron])}]]
  }
}
if {$moved == 0} {
  utl::error FLW 993 "trunk guides: no long M5 run on an H-tree net"
}
utl::info FLW 994 [format "trunk guides: %d runs, %.1f um moved to M7" $moved $moved_length]
