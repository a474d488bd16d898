# Bump feed points of the top supply mesh, as power.sources lines for signoff
# Environment: BUMP_DB (a database with the power grid), BUMP_PITCH (um, each rail), BUMP_OUT

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pitch $::env(BUMP_PITCH)
set die [$block getDieArea]

# M9 straps of a net, as {x y0 y1} in um
proc straps {block net_name} {
  set dbu [$block getDefUnits]
  set found {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bump_sources: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $found]} {
    error "bump_sources: $net_name has no M9 strap"
  }
  return $found
}

# The two rails' bumps interleave: VSS sits half a pitch east of VDD.
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set lines {}
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
  set points {}
  set all [straps $block $net]
  for {set x [expr {$pitch / 2.0 + $offset}]} {$x < $width} {set x [expr {$x + $pitch}]} {
    set best {}
    foreach strap $all {
      if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
        set best $strap
      }
    }
    lassign $best strap_x y0 y1
    for {set y [expr {$pitch / 2.0}]} {$y < $height} {set y [expr {$y + $pitch}]} {
      if {$y >= $y0 && $y <= $y1} {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "bump_sources: $net [llength $points] bumps"
}
set file [open $::env(BUMP_OUT) w]
puts $file [join $lines "\n"]
close $file
