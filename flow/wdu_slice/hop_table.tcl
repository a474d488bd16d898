# Hop input slacks at one corner, for the delay cells that fit each input's place
#
# Sign-off times each corner in a session of its own, with the port budgets
# counted from the register nearest that corner's mean, so the hop inputs are
# timed here the same way: one corner a session, the slice SDC read once.

set corner $::env(HOP_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach file [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*] {
      read_liberty $file
    }
  }
}
foreach file $::env(HOP_MACRO_LIBS) {
  read_liberty $file
}
read_db $::env(HOP_DB)
read_spef $::env(HOP_SPEF)
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(HOP_SDC)

# Cells of the same width: a swap needs no legalization
set widths {
  HB4xp67 {HB4xp67 BUFx4} BUFx4 {HB4xp67 BUFx4}
  HB3xp67 {HB3xp67 BUFx3} BUFx3 {HB3xp67 BUFx3}
  HB2xp67 {HB2xp67 BUFx2} BUFx2 {HB2xp67 BUFx2}
}
proc same_width {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    error "hop table: $master is no ASAP7 cell"
  }
  set bases [expr {[dict exists $::widths $base] ? [dict get $::widths $base] : [list $base]}]
  set found {}
  foreach base $bases {
    foreach vt {R L SL} {
      lappend found ${base}_ASAP7_75t_$vt
    }
  }
  return $found
}

proc slacks {pin} {
  format "%.2f %.2f" [get_property $pin slack_min] [get_property $pin slack_max]
}

# Buffers and delay cells from each hop input to its register
set block [ord::get_db_block]
set inputs {}
foreach bterm [$block getBTerms] {
  if {![string match chain_in_* [$bterm getName]]} {
    continue
  }
  set cells {}
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "hop table: [$net getName] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    lappend cells [$load getInst]
    set net [[[$load getInst] findITerm Y] getNet]
  }
  if {![llength $cells]} {
    error "hop table: [$bterm getName] meets [[$load getInst] getName] without a buffer"
  }
  set end [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  lappend inputs [list [$bterm getName] $cells $end]
}

# Each cell in turn takes every master of its width, the others staying
set out [open $::env(HOP_OUT) w]
foreach input $inputs {
  lassign $input port cells end
  puts $out "$port - - - [slacks $end]"
  if {$::env(HOP_OPTIONS) == 0} {
    continue
  }
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    set sta_cell [get_cells [$cell getName]]
    foreach option [same_width $master] {
      if {$option eq $master} {
        continue
      }
      replace_cell $sta_cell $option
      puts $out "$port [$cell getName] $master $option [slacks $end]"
    }
    replace_cell $sta_cell $master
  }
}
puts $out "# complete"
close $out
