# Every supply pin on its net, and each supply net one connected grid

set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 931 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 932 "$open supply pins are on no net"
}

# Standard cells are not placed yet, so only the grid, taps and SRAMs count
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
