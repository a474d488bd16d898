# Hold-cell area by class at each level and over the assembly, with the FF hold slack behind it

proc stop {message} {
  puts "FAIL hold_classes: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The same rule as check_cells.tcl: what repair_timing inserts (hold<N>, the slice's
# hop_hold_<N>) and every delay cell (HB*), whatever its name
proc is_hold {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [lindex [split [$inst getName] "/"] end]
  return [expr {[regexp {^(hold|hop_hold_)[0-9]+$} $name] || [string match HB* [$master getName]]}]
}

proc area {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc ps {value} {
  return [expr {$value eq "none" ? "none" : [format %.1f $value]}]
}

# Database probe
if {[env_or HOLD_SESSION ""] eq "probe"} {
  read_db $::env(HOLD_DB)
  exit 0
}

# Timing session
# One level, one mode and the FF corner, in a session of its own as sign-off
# times them. It writes, for every hold cell, the hold slack at its output and
# the early arrivals at its input and output, in ps.
if {[env_or HOLD_SESSION ""] ne ""} {
  foreach name {HOLD_DB HOLD_SPEF HOLD_SDC HOLD_MODE HOLD_LIBS HOLD_SLACKS} {
    if {[env_or $name ""] eq ""} {
      stop "session: $name is not set"
    }
  }
  foreach path [concat $::env(HOLD_LIBS) [list $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(HOLD_SDC)]] {
    if {![file isfile $path]} {
      stop "session: $path does not exist"
    }
  }
  foreach path $::env(HOLD_LIBS) {
    read_liberty $path
  }
  read_db $::env(HOLD_DB)
  read_spef $::env(HOLD_SPEF)
  set mode $::env(HOLD_MODE)
  set ::env(SIGNOFF_MODE) $mode

  # In shift mode a constant on test_mode or scan_en reaches the clock gate
  # enables, and OpenSTA then passes no clock edge through a gate whose SE or
  # ENA is held, which would leave the gated flops without hold checks. The
  # constants are therefore moved from the ports to the pins they reach
  # through buffers and inverters, and the clock gate enables stay free, as
  # sign-off times them.
  proc hold_at_loads {port} {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ni {0 1}} {
      return
    }
    unset_case_analysis $port
    set drivers [list [sta::get_port_pin $port] $value]
    while {[llength $drivers]} {
      set drivers [lassign $drivers driver level]
      set pins [$driver connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf] || ![$pin is_load]} continue
        set cell [[$pin instance] liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
          lappend drivers [get_pins -of_objects [$pin instance] -filter "direction == output"] \
            [expr {[$cell is_inverter] ? 1 - $level : $level}]
        } elseif {![string match ICG* [get_name $cell]] || [$pin port_name] ni {SE ENA}} {
          sta::set_case_analysis $level $pin
        }
      }
      $pins finish
    }
  }
  rename ::set_case_analysis ::hold_set_case_analysis
  proc ::set_case_analysis {value objects} {
    sta::set_case_analysis $value $objects
    if {$::env(SIGNOFF_MODE) eq "shift"} {
      foreach port [get_ports -quiet {scan_en test_mode}] {
        hold_at_loads $port
      }
    }
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(HOLD_SDC)} error]} {
    stop "session: $::env(HOLD_SDC): $error"
  }
  rename ::set_case_analysis {}
  rename ::hold_set_case_analysis ::set_case_analysis

  proc early {pin} {
    set times {}
    foreach edge {rise fall} {
      set time [get_property $pin arrival_min_$edge]
      if {[string is double -strict $time] && abs($time) < 1e30} {
        lappend times $time
      }
    }
    return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : "none"}]
  }

  proc cell_delay {name} {
    set input [early [get_pins $name/A]]
    set output [early [get_pins $name/Y]]
    return [expr {$input eq "none" || $output eq "none" ? "none" : $output - $input}]
  }

  set file [open $::env(HOLD_SLACKS) w]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold $inst]} continue
    set name [$inst getName]
    set input [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/Y]
    if {$input eq "" || $output eq ""} {
      stop "session: $name has no A or Y pin in the timing graph"
    }
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e30} {
      set slack none
    }
    puts $file [list $name $slack [early $input] [early $output]]
    incr cells
  }
  close $file

  # Smaller delay cells
  # Each HB4xp67 cell with slack to spare takes the smaller HB masters in turn,
  # and the hold slack at its output is written for each, or a dash where the
  # cell has too little slack to try.
  if {[env_or HOLD_TRIALS ""] ne ""} {
    set file [open $::env(HOLD_TRIALS) w]
    foreach inst [[ord::get_db_block] getInsts] {
      set original [[$inst getMaster] getName]
      if {![regexp {^HB4xp67_ASAP7_75t_(R|L|SL)$} $original -> vt]} continue
      set name [$inst getName]
      set slack [get_property [get_pins $name/Y] slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e30} {
        puts $file [list $name none none none]
        continue
      }
      if {$slack < $::env(HOLD_NEED_PS) + 5.0} {
        puts $file [list $name - - -]
        continue
      }
      set trial {}
      foreach size {1 2 3} {
        replace_cell $name HB${size}xp67_ASAP7_75t_$vt
        lappend trial [get_property [get_pins $name/Y] slack_min]
      }
      replace_cell $name $original
      puts $file [list $name {*}$trial]
    }
    close $file
  }
  set hold_wns [sta::worst_slack_cmd min]
  puts [format "session %s %s: %d hold cells, hold WNS %.1f ps" [[ord::get_db_block] getName] $mode $cells \
    [sta::time_sta_ui $hold_wns]]
  exit 0
}

# Levels
set levels {}
foreach {name level} {SLICE_DB slice TOP_DB top} {
  if {[env_or $name ""] ne ""} {
    if {![file isfile $::env($name)]} {
      stop "$name is $::env($name), which is not a file"
    }
    dict set levels $level [file normalize $::env($name)]
  }
}
if {[dict size $levels] == 0} {
  stop "give SLICE_DB, TOP_DB or both"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set out [file normalize [env_or HOLD_OUT $root/build/hold_classes]]
file mkdir $out
set need [env_or HOLD_NEED_PS 10.0]

# Kinds of the pins a net reaches and of the driver behind a cell
# Buffers, inverters and delay cells are traced through, every other cell ends the trace.
proc passes {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} {
      return sram
    }
    switch -glob -- $pin {
      chain_in_* {return hop}
      scan_in* {return scan}
      default {return block}
    }
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    return gate_enable
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell]} {
    return [expr {$pin eq "SI" ? "scan" : "register"}]
  }
  return logic
}

# {kind pin} for every pin a net reaches, through buffers, memoized by net for one level
proc sinks {net} {
  global reached
  set key [$net getName]
  if {[dict exists $reached $key]} {
    return [dict get $reached $key]
  }
  dict set reached $key {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set found [concat $found [sinks $next]]
      }
      continue
    }
    lappend found [list [sink_kind $iterm] "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    switch -glob -- [$bterm getName] {
      chain_out_* {set kind hop_out}
      scan_out* {set kind scan}
      default {set kind port}
    }
    lappend found [list $kind [$bterm getName]]
  }
  dict set reached $key $found
  return $found
}

# {kind name} of the first driver that is no buffer, behind a cell's input
proc driver {inst} {
  set seen 0
  while {[incr seen] < 1000} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return {none {}}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        switch -glob -- [$bterm getName] {
          chain_in_* {return [list hop [$bterm getName]]}
          scan_in* {return [list scan [$bterm getName]]}
          default {return [list port [$bterm getName]]}
        }
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
        break
      }
    }
    if {$source eq ""} {
      return {none {}}
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$source getMTerm] getName]"
    if {[$master isBlock]} {
      switch -glob -- [[$source getMTerm] getName] {
        chain_out_* {return [list hop $name]}
        scan_out* {return [list scan $name]}
        default {return [list block $name]}
      }
    }
    if {![passes $inst]} {
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]} {
        return [list register $name]
      }
      return [list logic $name]
    }
  }
  return {none {}}
}

# Class of one hold cell, from the pins its output reaches and the driver behind it
proc classify {level kinds source} {
  set sink_kinds [lsort -unique $kinds]
  if {$source eq "hop" || ($level eq "top" && "hop" in $sink_kinds)} {
    return hop
  }
  if {"sram" in $sink_kinds} {
    return sram
  }
  if {$source eq "scan" || ([llength $sink_kinds] && $sink_kinds eq "scan")} {
    return scan
  }
  if {$level eq "top" && "register" in $sink_kinds && $source ne "port"} {
    return register
  }
  return other
}

set classes {hop sram scan register other}
set class_names {hop "hop inputs" sram "SRAM inputs" scan "scan paths" register "top registers" other other}

proc measure {level block} {
  global classes reached
  set reached {}
  set figures [dict create cells 0 area 0.0 hold 0 hold_area 0.0]
  foreach class $classes {
    dict set figures class $class [dict create cells 0 area 0.0]
  }
  set holds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + [area $inst]}]
    if {[is_hold $inst]} {
      lappend holds $inst
    }
  }

  # Each cell by class, and the chains of cells that drive one another
  set cell_table {}
  foreach inst $holds {
    set net [output_net $inst]
    set reach [expr {$net eq "NULL" ? {} : [sinks $net]}]
    lassign [driver $inst] source source_pin
    set class [classify $level [lmap entry $reach {lindex $entry 0}] $source]
    dict set cell_table [$inst getName] [dict create inst $inst class $class area [area $inst] \
      sinks $reach source $source source_pin $source_pin]
    dict incr figures hold
    dict set figures hold_area [expr {[dict get $figures hold_area] + [area $inst]}]
    dict set figures class $class cells [expr {[dict get $figures class $class cells] + 1}]
    dict set figures class $class area [expr {[dict get $figures class $class area] + [area $inst]}]
  }
  # A chain starts at a hold cell not driven by another one and takes every
  # hold cell behind it.
  set chains {}
  dict for {name cell} $cell_table {
    set net [input_net [dict get $cell inst]]
    set fed 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $cell_table [[$iterm getInst] getName]]} {
          set fed 1
        }
      }
    }
    if {$fed} continue
    set members [list $name]
    set drivers [dict create $name ""]
    set front [list [dict get $cell inst]]
    while {[llength $front]} {
      set front [lassign $front current]
      set next_net [output_net $current]
      if {$next_net eq "NULL"} continue
      foreach iterm [$next_net getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $cell_table $load] && ![dict exists $drivers $load]} {
          lappend members $load
          dict set drivers $load [$current getName]
          lappend front [$iterm getInst]
        }
      }
    }
    set chain_area 0.0
    foreach member $members {
      set chain_area [expr {$chain_area + [dict get $cell_table $member area]}]
    }
    lappend chains [dict create head $name members $members drivers $drivers area $chain_area \
      class [dict get $cell class] sinks [dict get $cell sinks] source_pin [dict get $cell source_pin]]
  }
  dict set figures cell_table $cell_table
  dict set figures chains $chains
  return $figures
}

# Read and measure each level
set blocks {}
set figures {}
set first 1
dict for {level path} $levels {
  # A damaged database can crash the reader, so each is read once in a session of its own first.
  if {[catch {exec env HOLD_SESSION=probe HOLD_DB=$path [info nameofexecutable] -no_init -no_splash -exit -threads 1 \
      [file normalize [info script]] >& $out/${level}_probe.log}]} {
    stop "$level database $path cannot be read, see $out/${level}_probe.log"
  }
  if {$first} {
    set status [catch {read_db $path} error]
    set database [ord::get_db]
    set first 0
  } else {
    # read_db holds one design a session, so the second level goes into a database of its own.
    set database [odb::dbDatabase_create]
    set status [catch {odb::read_db $database $path} error]
  }
  if {$status} {
    stop "$level database $path cannot be read: $error"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  set block [$chip getBlock]
  dict set blocks $level $block
  dict set databases $level $database
  set level_figures [measure $level $block]
  if {[dict get $level_figures cells] == 0} {
    stop "no standard cells in $level [$block getName] ($path)"
  }
  if {[dict get $level_figures hold] == 0} {
    stop "no hold cells in $level [$block getName] ($path)"
  }
  dict set figures $level $level_figures
}

# Assembly: the top once and the slice once for every instance of it
set copies 0
if {[dict size $levels] == 2} {
  set slice_name [[dict get $blocks slice] getName]
  foreach inst [[dict get $blocks top] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_name} {
      incr copies
    }
  }
  if {$copies == 0} {
    stop "[[dict get $blocks top] getName] has no instance of $slice_name"
  }
}

proc class_line {label class cells area level_area} {
  puts [format "  %-14s %6d cells %9.1f um2 %6.2f%% of the cell area" $label $cells $area \
    [expr {100.0 * $area / $level_area}]]
}

puts ""
puts "Hold cells by class"
dict for {level level_figures} $figures {
  puts [format "%s %s: %d hold cells, %.1f um2 of %.1f um2 of standard cells (%.2f%%)" $level \
    [[dict get $blocks $level] getName] [dict get $level_figures hold] [dict get $level_figures hold_area] \
    [dict get $level_figures area] [expr {100.0 * [dict get $level_figures hold_area] / [dict get $level_figures area]}]]
  foreach class $classes {
    if {$level eq "slice" && $class eq "register"} continue
    class_line [dict get $class_names $class] $class [dict get $level_figures class $class cells] \
      [dict get $level_figures class $class area] [dict get $level_figures area]
  }
}
if {$copies} {
  set top [dict get $figures top]
  set slice [dict get $figures slice]
  set assembly_area [expr {[dict get $top area] + $copies * [dict get $slice area]}]
  set assembly_hold [expr {[dict get $top hold_area] + $copies * [dict get $slice hold_area]}]
  puts [format "assembly, top and %d slices: %d hold cells, %.1f um2 of %.1f um2 (%.2f%%)" $copies \
    [expr {[dict get $top hold] + $copies * [dict get $slice hold]}] $assembly_hold $assembly_area \
    [expr {100.0 * $assembly_hold / $assembly_area}]]
  foreach class $classes {
    set top_class [dict get $top class $class]
    set slice_class [dict get $slice class $class]
    class_line [dict get $class_names $class] $class \
      [expr {[dict get $top_class cells] + $copies * [dict get $slice_class cells]}] \
      [expr {[dict get $top_class area] + $copies * [dict get $slice_class area]}] $assembly_area
  }
}

# What the cells of the class other reach
puts ""
puts "Pins reached by the class other"
dict for {level level_figures} $figures {
  set reach {}
  dict for {name cell} [dict get $level_figures cell_table] {
    if {[dict get $cell class] ne "other"} continue
    set kinds [lsort -unique [lmap entry [dict get $cell sinks] {lindex $entry 0}]]
    set source [dict get $cell source]
    if {$source eq "port"} {
      regsub {\[[0-9]+\]$} [dict get $cell source_pin] {} source
    }
    dict incr reach "[join $kinds +] from $source"
  }
  set ranked {}
  dict for {key count} $reach {
    lappend ranked [list $count $key]
  }
  foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 7] {
    puts [format "  %s: %5d cells reach %s" $level {*}$entry]
  }
}

# Sessions
# Func and shift for each level at FF, two at a time on one thread each
set kit [env_or FLOW_HOME ""]/platforms/asap7
set corner_libs {}
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      stop "expected one $group ${vt}VT FF library under $kit, found [llength $files]"
    }
    lappend corner_libs [lindex $files 0]
  }
}
set level_libs [dict create \
  slice [list $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeram_256x64.lib] \
  top [list [env_or SLICE_FAST_LIB $root/build/slice_abstract/wdu_slice_fast.lib]]]
set level_spef [dict create slice [env_or SLICE_SPEF ""] top [env_or TOP_SPEF ""]]
set level_sdc [dict create slice [env_or SLICE_SDC $root/constraints/wdu_slice.sdc] \
  top [env_or TOP_SDC $root/constraints/kericho_wdu.sdc]]
set sessions {}
dict for {level path} $levels {
  set spef [dict get $level_spef $level]
  if {$spef eq ""} {
    set spef [file rootname $path].spef
  }
  foreach mode {func shift} {
    lappend sessions [dict create level $level mode $mode db $path spef $spef \
      sdc [dict get $level_sdc $level] libs [concat $corner_libs [dict get $level_libs $level]] \
      slacks $out/${level}_$mode.slacks log $out/${level}_$mode.log \
      trials $out/${level}_$mode.trials]
  }
}
set running {}
set index 0
while {$index < [llength $sessions] || [llength $running]} {
  while {$index < [llength $sessions] && [llength $running] < 2} {
    set session [lindex $sessions $index]
    file delete [dict get $session slacks]
    set command [list env HOLD_SESSION=1 HOLD_DB=[dict get $session db] HOLD_SPEF=[dict get $session spef] \
      HOLD_SDC=[dict get $session sdc] HOLD_MODE=[dict get $session mode] HOLD_LIBS=[dict get $session libs] \
      HOLD_SLACKS=[dict get $session slacks] HOLD_TRIALS=[dict get $session trials] HOLD_NEED_PS=$need \
      [info nameofexecutable] -no_init -no_splash -exit -threads 1 \
      [file normalize [info script]]]
    lappend running [list $index [open "|$command >& [dict get $session log]" w]]
    incr index
  }
  set running [lassign $running current]
  lassign $current number channel
  set session [lindex $sessions $number]
  if {[catch {close $channel} error]} {
    stop "the [dict get $session level] [dict get $session mode] session failed, see [dict get $session log]"
  }
  if {![file isfile [dict get $session slacks]]} {
    stop "the [dict get $session level] [dict get $session mode] session wrote no slacks, see [dict get $session log]"
  }
  set file [open [dict get $session log]]
  set log [read $file]
  close $file
  if {[regexp -line {^(\[ERROR.*|Error.*|FAIL.*)$} $log -> line]} {
    stop "[dict get $session level] [dict get $session mode] session: $line"
  }
  if {![regexp -line {^session .*$} $log summary]} {
    stop "[dict get $session level] [dict get $session mode] session ended without its summary line"
  }
  puts $summary
}

# Slacks and early arrivals per hold cell and mode
proc read_slacks {path} {
  set table {}
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 4} {
      stop "unreadable line in $path: $line"
    }
    lassign $line name slack input output
    dict set table $name [list $slack $input $output]
  }
  close $file
  return $table
}

set timing {}
foreach session $sessions {
  set level [dict get $session level]
  set table [read_slacks [dict get $session slacks]]
  dict for {name cell} [dict get $figures $level cell_table] {
    if {![dict exists $table $name]} {
      stop "[dict get $session level] [dict get $session mode] session has no slack for $name"
    }
    dict set timing $level $name [dict get $session mode] [dict get $table $name]
  }
}

# Smaller delay cells that keep the need in both modes, and the area each saves
set sizes {HB1xp67 HB2xp67 HB3xp67}
set shrink {}
set savings {}
foreach session $sessions {
  set level [dict get $session level]
  set path [dict get $session trials]
  if {![file isfile $path]} {
    stop "the $level [dict get $session mode] session wrote no delay cell trials, see [dict get $session log]"
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 4} {
      stop "unreadable line in $path: $line"
    }
    set name [lindex $line 0]
    foreach size $sizes slack [lrange $line 1 end] {
      dict lappend shrink "$level $name $size" \
        [expr {$slack eq "none" || ([string is double -strict $slack] && $slack >= $need)}]
    }
  }
  close $file
  set database [dict get $databases $level]
  set full [$database findMaster HB4xp67_ASAP7_75t_R]
  foreach size $sizes {
    set master [$database findMaster ${size}_ASAP7_75t_R]
    dict set savings $level $size [expr {(double([$full getWidth]) - [$master getWidth]) * [$full getHeight] / \
      ([[dict get $blocks $level] getDefUnits] ** 2)}]
  }
}

# A smaller master fits where every mode's trial kept the need.
proc fits {level name size} {
  set key "$level $name $size"
  return [expr {[dict exists $::shrink $key] && [llength [dict get $::shrink $key]] == 2 &&
    [lsort -unique [dict get $::shrink $key]] eq "1"}]
}

proc worst_slack {level name} {
  set worst none
  foreach mode {func shift} {
    set slack [lindex [dict get $::timing $level $name $mode] 0]
    if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Delay of one cell in its chain: from the earliest arrival at the output of
# the chain cell before it, so that the wire between them counts too, to the
# earliest arrival at its own output. The first cell counts from its input.
proc step {level name previous} {
  foreach mode {func shift} {
    lassign [dict get $::timing $level $name $mode] slack input output
    if {$output eq "none"} continue
    set start $input
    if {$previous ne ""} {
      set start [lindex [dict get $::timing $level $previous $mode] 2]
    }
    if {$start ne "none"} {
      return [expr {$output - $start}]
    }
  }
  return none
}

# Give-back of a chain: the cells with the smallest steps that its worst hold
# slack above the need can pay for, or all of it when neither mode times it
proc give_back {level chain} {
  global figures need
  set cell_table [dict get $figures $level cell_table]
  set worst none
  foreach member [dict get $chain members] {
    set slack [worst_slack $level $member]
    if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return [list untimed [dict get $chain area] [llength [dict get $chain members]] none 0 0.0]
  }
  # A cell whose delay could not be measured stays as it is.
  set steps {}
  foreach member [dict get $chain members] {
    set delay [step $level $member [dict get $chain drivers $member]]
    lappend steps [list [expr {$delay eq "none" ? 1e9 : $delay}] [dict get $cell_table $member area]]
  }
  set spare [expr {$worst - $need}]
  set freed 0.0
  set count 0
  foreach entry [lsort -real -index 0 $steps] {
    lassign $entry delay cell_area
    if {$delay > $spare} continue
    set spare [expr {$spare - $delay}]
    set freed [expr {$freed + $cell_area}]
    incr count
  }

  # Where no cell comes out, the one cell whose smaller master saves the most
  # takes it. The trials change one cell at a time, so one change a chain is
  # all that they vouch for.
  set swapped 0
  set swap_area 0.0
  if {$count == 0} {
    foreach member [dict get $chain members] {
      foreach size $::sizes {
        if {[fits $level $member $size]} {
          set swap_area [expr {max($swap_area, [dict get $::savings $level $size])}]
          set swapped 1
          break
        }
      }
    }
  }
  set verdict [expr {$count ? "spare" : ($swapped ? "smaller" : "needed")}]
  return [list $verdict $freed $count $worst $swapped $swap_area]
}

proc median {values} {
  return [expr {[llength $values] ? [ps [lindex $values [expr {[llength $values] / 2}]]] : "none"}]
}

puts ""
puts [format "FF hold slack behind each class, worst of func and shift, against a need of %.1f ps" $need]
set assembly_back 0.0
set assembly_shrunk 0.0
dict for {level level_figures} $figures {
  set weight [expr {$level eq "slice" && $copies ? $copies : 1}]
  set summary {}
  foreach class $classes {
    dict set summary $class [dict create chains 0 spare_chains 0 untimed 0 freed 0.0 count 0 swapped 0 shrunk 0.0 \
      slacks {} steps {}]
  }
  set results {}
  set lengths {}
  foreach chain [dict get $level_figures chains] {
    set class [dict get $chain class]
    lassign [give_back $level $chain] chain_verdict chain_freed chain_count chain_worst chain_swapped chain_shrunk
    dict incr lengths [llength [dict get $chain members]]
    dict with summary $class {
      incr chains
      if {$chain_verdict eq "untimed"} {
        incr untimed
      } elseif {$chain_verdict in {spare smaller}} {
        incr spare_chains
      }
      if {$chain_worst ne "none"} {
        lappend slacks $chain_worst
      }
      set freed [expr {$freed + $chain_freed}]
      incr count $chain_count
      incr swapped $chain_swapped
      set shrunk [expr {$shrunk + $chain_shrunk}]
      foreach member [dict get $chain members] {
        set delay [step $level $member [dict get $chain drivers $member]]
        if {$delay ne "none"} {
          lappend steps $delay
        }
      }
    }
    lappend results [dict merge $chain [dict create verdict $chain_verdict freed $chain_freed count $chain_count \
      worst $chain_worst swapped $chain_swapped]]
  }
  puts "$level [[dict get $blocks $level] getName], chains of 1 to [tcl::mathfunc::max {*}[dict keys $lengths]] cells\
    ([join [lmap {cells number} [lsort -integer -stride 2 -index 0 $lengths] {string cat "$number of $cells"}] ", "]):"
  foreach class $classes {
    set entry [dict get $summary $class]
    if {[dict get $entry chains] == 0} continue
    set slacks [lsort -real [dict get $entry slacks]]
    set steps [lsort -real [dict get $entry steps]]
    puts [format "  %-14s %5d chains, slack lowest %s ps, median %s ps, cell step median %s ps, %d untimed in both modes" \
      [dict get $class_names $class] [dict get $entry chains] \
      [expr {[llength $slacks] ? [ps [lindex $slacks 0]] : "none"}] [median $slacks] [median $steps] \
      [dict get $entry untimed]]
    puts [format "  %-14s %5d chains above the need: %d cells taken out (%.1f um2), %d smaller (%.1f um2)" "" \
      [dict get $entry spare_chains] [dict get $entry count] [dict get $entry freed] [dict get $entry swapped] \
      [dict get $entry shrunk]]
    set assembly_back [expr {$assembly_back + $weight * [dict get $entry freed]}]
    set assembly_shrunk [expr {$assembly_shrunk + $weight * [dict get $entry shrunk]}]
  }

  # Every chain, and the largest ones
  set file [open $out/${level}_chains.txt w]
  puts $file "# area_um2 cells class worst_slack_ps cells_to_spare cells_to_shrink driver endpoints members"
  set ranked [lsort -real -decreasing -index 0 [lmap result $results {
    list [dict get $result area] [expr {[dict get $result worst] eq "none" ? 1e9 : [dict get $result worst]}] $result
  }]]
  set ranked [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $ranked]]
  foreach entry $ranked {
    set chain [lindex $entry 2]
    puts $file [list [format %.3f [dict get $chain area]] [llength [dict get $chain members]] [dict get $chain class] \
      [ps [dict get $chain worst]] [dict get $chain count] [dict get $chain swapped] [dict get $chain source_pin] \
      [lmap sink [dict get $chain sinks] {lindex $sink 1}] [dict get $chain members]]
  }
  close $file
  puts "  largest delay chains (all of them in $out/${level}_chains.txt):"
  foreach entry [lrange $ranked 0 9] {
    set chain [lindex $entry 2]
    set ends [lmap sink [dict get $chain sinks] {lindex $sink 1}]
    set end [expr {[llength $ends] ? [lindex $ends 0] : "no load"}]
    if {[llength $ends] > 1} {
      append end " and [expr {[llength $ends] - 1}] more"
    }
    puts [format "    %5.2f um2 %2d cells, %s, from %s to %s, slack %s ps, %s" [dict get $chain area] \
      [llength [dict get $chain members]] [dict get $class_names [dict get $chain class]] \
      [expr {[dict get $chain source_pin] eq "" ? "no driver" : [dict get $chain source_pin]}] $end \
      [ps [dict get $chain worst]] \
      [dict get {spare "a cell to spare" smaller "a smaller cell fits" needed needed untimed untimed} \
        [dict get $chain verdict]]]
  }
}
if {$copies} {
  set top [dict get $figures top]
  set slice [dict get $figures slice]
  set assembly_area [expr {[dict get $top area] + $copies * [dict get $slice area]}]
  set assembly_hold [expr {[dict get $top hold_area] + $copies * [dict get $slice hold_area]}]
  foreach {label taken} [list "taking out cells" $assembly_back "and with smaller cells" \
      [expr {$assembly_back + $assembly_shrunk}]] {
    puts [format "assembly, %s: %.1f um2 given back, %.1f um2 of hold cells left, %.2f%% of the cell area" \
      $label $taken [expr {$assembly_hold - $taken}] [expr {100.0 * ($assembly_hold - $taken) / ($assembly_area - $taken)}]]
  }
}
puts "hold_classes: done"
