# Supply pins of the routed top joined to the grid's nets
# The H-tree script added its buffers without global_connect until the flow
# was mended; this stage connects the supply pins of such a database in place.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
global_connect
utl::info FLW 991 "supply connect: $open supply pins were on no net"
write_db $::env(TOP_DB)
