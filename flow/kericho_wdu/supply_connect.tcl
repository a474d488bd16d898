# Supply pins of the routed top joined to the grid's nets
# The H-tree script added its buffers without global_connect until the flow
# was mended; this stage connects the supply pins of such a database in place.
# global_connect passes over dont_touch cells, so those are freed meanwhile.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open $inst
      break
    }
  }
}
set held [lmap inst $open {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set left 0
foreach inst $open {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr left
    }
  }
}
utl::info FLW 991 "supply connect: [llength $open] cells had open supply pins, $left pins left open"
if {$left > 0} {
  utl::error FLW 992 "supply connect: $left supply pins still on no net"
}
write_db $::env(TOP_DB)
