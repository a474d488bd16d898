# Hold-buffer area and SLVT share of one level (TOP_DB or SLICE_DB) or of the flat assembly (both)

source [file join [file dirname [info script]] check_result.tcl]

set levels {}
foreach {name level} {TOP_DB top SLICE_DB slice} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![file isfile $::env($name)]} {
      puts "FAIL setup: $name is $::env($name), which is not a file"
      exit 1
    }
    dict set levels $level $::env($name)
  }
}
if {[dict size $levels] == 0} {
  puts "FAIL setup: give TOP_DB, SLICE_DB or both"
  exit 1
}

# Standard cells are every instance of a non-block master except the physical-only classes
# (fill, decap, tap, endcap, antenna diode). Ties count as cells. Hold buffers are what
# repair_timing inserts (hold<N>, the last part of the name), the slice's hop-input delay
# cells (hop_hold_<N>, some of them BUFx2) and every delay cell (HB*), whatever its name.
proc measure {block} {
  set dbu [$block getDefUnits]
  set figures [dict create cells 0 area 0.0 hold 0 hold_area 0.0 slvt 0 physical 0 hold_masters {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      dict incr figures physical
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    set name [lindex [split [$inst getName] "/"] end]
    if {[regexp {^(hold|hop_hold_)[0-9]+$} $name] || [string match HB* [$master getName]]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
      set masters [dict get $figures hold_masters]
      dict incr masters [$master getName]
      dict set figures hold_masters $masters
    }
    if {[string match *_SL [$master getName]]} {
      dict incr figures slvt
    }
  }
  return $figures
}

# Levels
set blocks {}
set figures {}
set first 1
dict for {level path} $levels {
  if {$first} {
    read_db $path
    set database [ord::get_db]
    set first 0
  } else {
    # read_db holds one design a session, so the slice goes into a database of its own.
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL setup: $path holds no block"
    exit 1
  }
  set block [$chip getBlock]
  dict set blocks $level $block
  dict set figures $level [measure $block]
  set level_figures [dict get $figures $level]
  if {[dict get $level_figures cells] == 0} {
    puts "FAIL setup: no standard cells in $level [$block getName] ($path)"
    exit 1
  }
  set masters {}
  dict for {master count} [dict get $level_figures hold_masters] {
    lappend masters "$count $master"
  }
  puts [format "%s %s: %d standard cells, %.1f um2, %d physical-only cells left out, %d hold buffers (%s), %.1f um2, %d SLVT" \
    $level [$block getName] [dict get $level_figures cells] [dict get $level_figures area] \
    [dict get $level_figures physical] [dict get $level_figures hold] \
    [expr {[llength $masters] ? [join $masters ", "] : "none"}] [dict get $level_figures hold_area] \
    [dict get $level_figures slvt]]
}

# Flat assembly: the top once and the slice once for every instance of it
if {[dict size $levels] == 2} {
  set slice_name [[dict get $blocks slice] getName]
  set copies 0
  foreach inst [[dict get $blocks top] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_name} {
      incr copies
      set abstract [$inst getMaster]
    }
  }
  if {$copies == 0} {
    puts "FAIL setup: [[dict get $blocks top] getName] has no instance of $slice_name"
    exit 1
  }

  # The slice database must be the one the top's abstract was made from, at least in size.
  set die [[dict get $blocks slice] getDieArea]
  if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
    puts "FAIL setup: the $slice_name abstract in the top is [$abstract getWidth] x [$abstract getHeight],\
      the slice die [$die dx] x [$die dy] (database units)"
    exit 1
  }

  set top [dict get $figures top]
  set slice [dict get $figures slice]
  set flat {}
  foreach key {cells area hold hold_area slvt} {
    dict set flat $key [expr {[dict get $top $key] + $copies * [dict get $slice $key]}]
  }
  puts [format "flat: top and %d x %s, %d standard cells, %.1f um2, %d hold buffers, %.1f um2, %d SLVT" \
    $copies $slice_name [dict get $flat cells] [dict get $flat area] [dict get $flat hold] \
    [dict get $flat hold_area] [dict get $flat slvt]]
  set judged flat
  set measured $flat
} else {
  set judged [lindex [dict keys $figures] 0]
  set measured [dict get $figures $judged]
}

# Hold buffers under 8% of the cell area
set hold_share [expr {100.0 * [dict get $measured hold_area] / [dict get $measured area]}]
result hold_area [expr {$hold_share < 8.0}] \
  [format "%s: %.1f of %.1f um2 of standard cells, %.2f%%, limit under 8%%" $judged \
    [dict get $measured hold_area] [dict get $measured area] $hold_share]

# SLVT at most 28% of the cells
set slvt_share [expr {100.0 * [dict get $measured slvt] / [dict get $measured cells]}]
result slvt_share [expr {$slvt_share <= 28.0}] \
  [format "%s: %d of %d standard cells, %.2f%%, limit 28%%" $judged \
    [dict get $measured slvt] [dict get $measured cells] $slvt_share]

if {$failures > 0} {
  puts "check_cells: $failures checks failed"
  exit 1
}
puts "check_cells: all checks passed"
