# Slice array of the top (TOP_DB, TOP_CONFIG) and slice utilization (SLICE_DB, SLICE_CONFIG)

source [file join [file dirname [info script]] check_result.tcl]

foreach name {TOP_DB TOP_CONFIG SLICE_DB SLICE_CONFIG} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL setup: $name must name an existing file"
    exit 1
  }
}

# Plain assignments of a flow configuration
proc read_settings {path names} {
  set settings {}
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
  foreach name $names {
    if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
      puts "FAIL setup: $name is not set to a number in $path"
      exit 1
    }
  }
  return $settings
}
set top_settings [read_settings $::env(TOP_CONFIG) {TOP_COLUMN_WIDTH SLICE_CHANNEL EAST_MARGIN}]
set slice_settings [read_settings $::env(SLICE_CONFIG) {SLICE_UTILIZATION SLICE_UTILIZATION_TOLERANCE}]

read_db $::env(TOP_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL setup: $::env(TOP_DB) holds no block"
  exit 1
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Slices in two rows of four
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wdu_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  puts "FAIL setup: [llength $slices] wdu_slice instances in [$block getName], the plan has 8"
  exit 1
}
proc by_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}
proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set sorted [lsort -command by_y $slices]
set bottom [lsort -command by_x [lrange $sorted 0 3]]
set top [lsort -command by_x [lrange $sorted 4 7]]
set highest_bottom 0
foreach inst $bottom {
  set highest_bottom [expr {max($highest_bottom, [[$inst getBBox] yMax])}]
}
set lowest_top [$die yMax]
foreach inst $top {
  set lowest_top [expr {min($lowest_top, [[$inst getBBox] yMin])}]
}
if {$lowest_top < $highest_bottom} {
  puts "FAIL setup: the slices do not form two rows"
  exit 1
}

# Orientation: the bottom row upright, the top row turned
set wrong {}
foreach inst $slices {
  set wanted [expr {$inst in $bottom ? "R0" : "R180"}]
  if {[$inst getOrient] ne $wanted || ![$inst isFixed]} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : "bottom row R0, top row R180, all fixed"}]

# Channels between neighbours, within a row and between the rows
set planned [dict get $top_settings SLICE_CHANNEL]
set limit 12.0
set widths {}
set bad {}
foreach row [list $bottom $top] {
  for {set k 1} {$k < 4} {incr k} {
    set west [lindex $row [expr {$k - 1}]]
    set east [lindex $row $k]
    set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set label "[$west getName]-[$east getName]"
    lappend widths [format "%s %.3f" $label $width]
    if {$width < $planned || $width > $limit} {
      lappend bad [format "%s %.3f um" $label $width]
    }
  }
}
for {set k 0} {$k < 4} {incr k} {
  set south [lindex $bottom $k]
  set north [lindex $top $k]
  set width [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
  set label "[$south getName]-[$north getName]"
  lappend widths [format "%s %.3f" $label $width]
  if {$width < $planned || $width > $limit} {
    lappend bad [format "%s %.3f um" $label $width]
  }
}
result channels [expr {[llength $bad] == 0}] \
  [format "%s, planned %s um, at most %.0f um" [join [expr {[llength $bad] ? $bad : $widths}] ", "] $planned $limit]

# East margin beside the two eastern slices, for the turn from slice 3 to slice 4
set margin [dict get $top_settings EAST_MARGIN]
set margins {}
set bad {}
foreach inst [list [lindex $bottom end] [lindex $top end]] {
  set width [um [expr {[$die xMax] - [[$inst getBBox] xMax]}]]
  lappend margins [format "%s %.3f" [$inst getName] $width]
  if {$width < $margin} {
    lappend bad [format "%s %.3f um" [$inst getName] $width]
  }
}
result east_margin [expr {[llength $bad] == 0}] \
  [format "%s, at least %s um" [join [expr {[llength $bad] ? $bad : $margins}] ", "] $margin]

# Top logic column along the west edge
set column [dict get $top_settings TOP_COLUMN_WIDTH]
set columns {}
set bad {}
foreach inst [list [lindex $bottom 0] [lindex $top 0]] {
  set width [um [expr {[[$inst getBBox] xMin] - [$die xMin]}]]
  lappend columns [format "%s %.3f" [$inst getName] $width]
  if {$width < $column} {
    lappend bad [format "%s %.3f um" [$inst getName] $width]
  }
}
result column [expr {[llength $bad] == 0}] \
  [format "west of %s, at least %s um" [join [expr {[llength $bad] ? $bad : $columns}] ", "] $column]
puts [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# Slice utilization as the sign-off counts it: cells, taps and macros over the core, without
# fill and decap
set slice_database [odb::dbDatabase_create]
odb::read_db $slice_database $::env(SLICE_DB)
if {[$slice_database getChip] eq "NULL" || [[$slice_database getChip] getBlock] eq "NULL"
    || [[[$slice_database getChip] getBlock] getName] ne "wdu_slice"} {
  puts "FAIL setup: $::env(SLICE_DB) holds no wdu_slice block"
  exit 1
}
set slice_block [[$slice_database getChip] getBlock]
set slice_dbu [$slice_block getDefUnits]
set area 0.0
set cells 0
foreach inst [$slice_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$master isBlock]} {
    incr cells
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
if {$cells == 0} {
  puts "FAIL setup: no standard cells in $::env(SLICE_DB)"
  exit 1
}
set core [$slice_block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set target [dict get $slice_settings SLICE_UTILIZATION]
set tolerance [dict get $slice_settings SLICE_UTILIZATION_TOLERANCE]
result slice_utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%s %.2f%% of a %.3f x %.3f um core, planned %s%% +- %s" [$slice_block getName] $utilization \
    [expr {[$core dx] / double($slice_dbu)}] [expr {[$core dy] / double($slice_dbu)}] $target $tolerance]

if {$failures > 0} {
  puts "check_outline: $failures checks failed"
  exit 1
}
puts "check_outline: all checks passed"
