# floorplan.tcl has already placed and fixed the eight slices. The macro placer would still
# cluster the standard cells and then stop, finding too little room outside the slices (MPL-0065),
# so it is left out while no macro is free.
set free_macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    incr free_macros
  }
}
if {$free_macros == 0} {
  proc ::rtl_macro_placer {args} {
    puts "All macros are fixed; macro placement skipped"
  }
}
