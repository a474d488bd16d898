# Bump feed points of the top supply mesh, as power.sources lines for signoff
# Environment: BUMP_DB (a database with the power grid), BUMP_PITCH (um, each rail), BUMP_PAD (um), BUMP_OUT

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

# The two rails' bumps interleave: VSS sits half a pitch east of VDD. A bump
# feeds its rail through every strap under its pad, so each strap gets feed
# points along the pad at the strap's own width.
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pad $::env(BUMP_PAD)
set step 1.6
set lines {}
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
  set points {}
  set bumps 0
  set all [straps $block $net]
  for {set x [expr {$pitch / 2.0 + $offset}]} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 2.0}]} {$y < $height} {set y [expr {$y + $pitch}]} {
      set fed 0
      foreach strap $all {
        lassign $strap strap_x y0 y1
        if {abs($strap_x - $x) > ($pad - $step) / 2.0} {
          continue
        }
        for {set point [expr {$y - ($pad - $step) / 2.0}]} {$point <= $y + ($pad - $step) / 2.0 + 1e-6} \
          {set point [expr {$point + $step}]} {
          if {$point >= $y0 + $step / 2.0 && $point <= $y1 - $step / 2.0} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point]
            set fed 1
          }
        }
      }
      if {!$fed} {
        error "bump_sources: the $net bump at ($x, $y) meets no strap of its rail"
      }
      incr bumps
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "bump_sources: $net $bumps bumps, [llength $points] feed points"
}
set file [open $::env(BUMP_OUT) w]
puts $file [join $lines "\n"]
close $file
