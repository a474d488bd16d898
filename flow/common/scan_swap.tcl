# Scan flop swap
#
# scan_replace crashes on this kit, so every DFFHQN (DFFLQN) is replaced in
# odb by the SDFH (SDFL) of the same drive and Vt, under the old instance
# name so that equivalence still pairs the registers. SE goes to scan_en. SI
# takes the flop's own QN until the chains are stitched by location after
# global placement, because an open input fails the constraint check.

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

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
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
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    utl::error FLW 905 "scan swap: $name ($master_name) has no scan twin and is not listed"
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
  set output [$scan_inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan]
  }
  [$scan_inst findITerm SI] connect [$output getNet]
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
utl::info FLW 903 "scan swap: $swapped flops swapped, $kept kept, $plain plain flops left"
if {$plain != $kept} {
  utl::error FLW 904 "scan swap: $plain plain flops left, $kept expected"
}
