# Top logic column after detailed placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_edge [expr {round($::env(TOP_COLUMN_WIDTH) * $dbu)}]

set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $column_edge} {
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend outside [$inst getName]
    }
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $column_edge} {
    set width [expr {min([$box xMax], $column_edge) - [$box xMin]}]
    set row_area [expr {$row_area + $width * double([$box dy])}]
  }
}

puts [format "Column: %d um wide, cell area %.1f um2, utilization %.1f%%" $::env(TOP_COLUMN_WIDTH) \
  [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
puts "Logic cells outside the column: [llength $outside] [lrange $outside 0 9]"

# Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end

# Placed DEF for the layout picture
write_def $::env(RESULTS_DIR)/3_place.def
