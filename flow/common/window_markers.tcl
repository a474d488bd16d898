# New router markers round a few changed nets
#
# route_changed_nets routes in a session where every other net is special
# wiring, and that router keeps no corner spacing to special wiring while its
# report shows no marker there. So the detailed router's checker runs afresh
# on the database before the change and on the one after it, each read in a
# session of its own where every net is a regular net with its wires, on the
# same box round the changed nets' guides. The checker also reports false
# markers where its own tiles cut wires, on unchanged wiring as much as on
# new; so a marker counts as new only if the check before the change did not
# report it, and the count is of those.
set ::window_markers_script [file normalize [info script]]

# Bounding box of the nets' global routing guides, which hold their wires,
# in database units
proc window_markers_bbox {nets} {
  set box {}
  foreach net $nets {
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "window_markers: [$net getName] has no global routing guides"
    }
    foreach guide $guides {
      set rect [$guide getBox]
      set this [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {![llength $box]} {
        set box $this
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $this 0])}] [expr {min([lindex $box 1], [lindex $this 1])}] \
                   [expr {max([lindex $box 2], [lindex $this 2])}] [expr {max([lindex $box 3], [lindex $this 3])}]]
      }
    }
  }
  if {![llength $box]} {
    error "window_markers: no nets given"
  }
  return $box
}

# Count of markers in the box round the nets (with a margin in um) that the
# database after reports and the one before does not. Their records go to
# $report in the detailed router's format.
proc window_markers {before after nets report dir {margin 2.0}} {
  foreach path [list $before $after] {
    if {![file exists $path]} {
      error "window_markers: no database $path"
    }
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [window_markers_bbox $nets] x0 y0 x1 y1
  set m [expr {round($margin * $units)}]
  set box [list [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}]]
  file delete -force $dir
  file mkdir $dir
  file delete -force $report
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  # Both sessions at once; closing a pipe waits for its end
  set pipes {}
  foreach side {before after} path [list $before $after] {
    set file [open $dir/$side.tcl w]
    puts $file "source $::window_markers_script"
    puts $file [list window_markers_session $path $box $dir/$side.rpt $dir/$side.done]
    close $file
    dict set pipes $side [open |[list $openroad -exit -no_init -no_splash -threads 4 $dir/$side.tcl >& $dir/$side.log] w]
  }
  dict for {side pipe} $pipes {
    if {[catch {close $pipe} message]} {
      error "window_markers: the check of the database $side the change failed ($message), see $dir/$side.log"
    }
  }
  foreach side {before after} {
    if {![file exists $dir/$side.done] || ![file exists $dir/$side.rpt]} {
      error "window_markers: the check of the database $side the change left no report, see $dir/$side.log"
    }
  }
  lassign [window_markers_new $dir/before.rpt $dir/after.rpt] count_before count_after new
  set file [open $report w]
  foreach text $new {
    puts $file $text
  }
  close $file
  utl::info FLW 1065 [format "window markers: %d before, %d after, %d new, in the box %.2f %.2f %.2f %.2f um" \
    $count_before $count_after [llength $new] \
    {*}[lmap value $box {expr {$value / double($units)}}]]
  return [llength $new]
}

# Markers of one report that the other does not have: the counts of both and
# the new markers' records
proc window_markers_new {before after} {
  set known {}
  set records_before [window_markers_read $before]
  foreach record $records_before {
    dict set known [window_markers_key $record] 1
  }
  set records_after [window_markers_read $after]
  set new {}
  foreach record $records_after {
    if {![dict exists $known [window_markers_key $record]]} {
      lappend new [dict get $record text]
    }
  }
  return [list [llength $records_before] [llength $records_after] $new]
}

proc window_markers_key {record} {
  return [list [dict get $record type] [dict get $record layer] [dict get $record box]]
}

# Records of a detailed router report: dicts of type, sources, layer, box and
# text
proc window_markers_read {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set records {}
  set current {}
  foreach line [split $text \n] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      if {[llength $current]} {
        lappend records $current
      }
      set current [dict create type [string trim $type] text $line]
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {![llength $current]} {
      error "window_markers: a line outside any record in $path: $line"
    } else {
      dict append current text \n$line
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        dict set current sources [string trim $sources]
      } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$} \
                   $line -> bx0 by0 bx1 by1 layer]} {
        dict set current box [list $bx0 $by0 $bx1 $by1]
        dict set current layer $layer
      } elseif {![regexp {^\s*comment:} $line]} {
        error "window_markers: an unknown line in $path: $line"
      }
    }
  }
  if {[llength $current]} {
    lappend records $current
  }
  foreach record $records {
    if {![dict exists $record box]} {
      error "window_markers: a marker without a box in $path: [dict get $record text]"
    }
  }
  return $records
}

# Check session of window_markers: one database, one box
proc window_markers_session {path box report done} {
  read_db $path
  file delete -force $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} {
    error "window_markers: the checker wrote no report for $path"
  }
  set file [open $done w]
  close $file
}
