# Clock gates resized before the clock tree is built
# Synthesis maps every clock gate to ICGx1_ASAP7_75t_R, the weakest gate of
# the kit, and the tree builder never resizes a gate. Every gate takes the
# given master, which has the same pins, and the placement is legalized.
proc resize_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 978 "clock gates: no master $master_name"
  }
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr resized
    }
  }
  detailed_placement
  utl::info FLW 977 "$resized clock gates resized to $master_name"
  return $resized
}
