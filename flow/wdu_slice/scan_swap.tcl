# Scan flop swap
#
# scan_replace crashes on this kit, so every DFFHQN (DFFLQN) is replaced in
# odb by the SDFH (SDFL) of the same drive and Vt, under the old instance
# name so that equivalence still pairs the registers. SE goes to scan_en and
# SI to logic 0 until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set enable_net [$scan_enable getNet]

# Registers left as they are, by instance name pattern
set keep_patterns {}
if {[info exists ::env(SCAN_KEEP_INSTANCES)]} {
  set keep_patterns $::env(SCAN_KEEP_INSTANCES)
}

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_zero]
[$tie_inst findITerm $tie_pin] connect $tie_net

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $keep_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan swap: no SDF${edge}x${drive}_ASAP7_75t_${vt} for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

# One tie cell for each SI, as the floorplan step does for other constants
set tie_cell [lindex [get_lib_cells [$tie_master getName]] 0]
set tie_library [get_name [get_property $tie_cell library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/[$tie_master getName]/$tie_pin

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
utl::info FLW 903 "scan swap: $swapped flops swapped, $kept kept, $plain plain flops left"
if {$plain != $kept} {
  utl::error FLW 904 "scan swap: $plain plain flops left, $kept expected"
}
