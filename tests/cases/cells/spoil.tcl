# Bad copy of a database (SPOIL_IN to SPOIL_OUT) for the cell and outline checks: SPOIL is hold, slvt or move

foreach name {SPOIL SPOIL_IN SPOIL_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(SPOIL_IN)
set database [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

switch $::env(SPOIL) {
  hold {
    # About 350 um2 more of hold cells, named as repair_timing names them and as plain delay cells
    set buffer [$database findMaster BUFx2_ASAP7_75t_R]
    for {set k 0} {$k < 4000} {incr k} {
      odb::dbInst_create $block $buffer hold[expr {900000 + $k}]
    }
    set delay [$database findMaster HB1xp67_ASAP7_75t_R]
    for {set k 0} {$k < 1000} {incr k} {
      odb::dbInst_create $block $delay spoil_delay_$k
    }
  }
  slvt {
    # Every third logic cell with an SLVT twin is swapped to it
    set index 0
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      if {![regsub {_(L|R)$} [$master getName] _SL twin_name]} {
        continue
      }
      set twin [$database findMaster $twin_name]
      if {$twin ne "NULL" && [incr index] % 3 == 0 && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
  move {
    # Slice 1 moves 4 um east (channels of 14 and 6 um), slice 4 12 um east (8 um margin),
    # slice 6 3 um south (7 um between the rows)
    foreach {name dx dy} {u_slice1 4 0 u_slice4 12 0 u_slice6 0 -3} {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $dx * $dbu}] [expr {$y + $dy * $dbu}]
      $inst setPlacementStatus FIRM
    }
  }
  default {
    error "SPOIL must be hold, slvt or move"
  }
}

write_db $::env(SPOIL_OUT)
