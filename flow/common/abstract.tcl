# Abstract of a hardened level: LEF and one Liberty view per session
# Environment: ABSTRACT_DB, ABSTRACT_SDC, ABSTRACT_CELL, ABSTRACT_CORNER (slow, typical or fast),
# ABSTRACT_DIR, and ABSTRACT_LIBS (views of the level's macros for that corner)

set corner $::env(ABSTRACT_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS typical TT fast FF} $corner]

# One corner only, because with several loaded every view gets the slow clock-to-output.
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach file [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*] {
      read_liberty $file
    }
  }
}
foreach file $::env(ABSTRACT_LIBS) {
  read_liberty $file
}
read_db $::env(ABSTRACT_DB)
source $kit/setRC.tcl

# write_timing_model counts a port's driving cell into every arc, so the view is written
# from the slice constraints without their drivers.
rename ::set_driving_cell ::slice_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
rename ::set_driving_cell {}
rename ::slice_driving_cell ::set_driving_cell

# Parasitics and clocks as far as the slice has got
set block [ord::get_db_block]
# Clocks are propagated first: the estimate leaves the nets of an ideal clock
# without parasitics.
set clock_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
set tree_built [expr {$clock_loads <= 16}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set spef [file rootname $::env(ABSTRACT_DB)].spef
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
} elseif {$placed} {
  # A clock tree is estimated on M5, as the slice's own flow does.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
set cell $::env(ABSTRACT_CELL)

# Register clock arrival from the clock pin, mean, least and most, in ps. A level
# above balances its own registers against the mean.
if {$tree_built} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set file [open $::env(ABSTRACT_DIR)/${cell}_${corner}.insertion w]
  puts $file [format "%.1f %.1f %.1f" [expr {[lindex [dict values $means] 0] * 1e12}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  close $file
}
set view $::env(ABSTRACT_DIR)/${cell}_$corner.lib
write_timing_model -library_name ${cell}_$corner -cell_name $cell $view

# Before the slice has a clock tree, the clock tree path found is that of one unbuffered net
# (3 ns at SS), which the top would subtract from every arc. The view then leaves it out and
# stands for an ideal clock inside the slice.
if {!$tree_built} {
  set file [open $view]
  set text [read $file]
  close $file
  set tree_path {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}}
  set removed [regsub -all $tree_path $text {} text]
  if {$removed != 2} {
    error "expected two clock tree paths in $view, found $removed"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$cell.lef
}
