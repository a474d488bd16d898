# Detailed routing of a few changed nets on a routed database

# A plain detailed_route after an edit reads the guides of every net and
# reworks the whole die. So a scratch session makes every other net special,
# with its shapes as special wires that the router leaves alone, routes the
# changed nets there and hands their wires back to be copied in here.
set ::route_changed_nets_script [file normalize [info script]]

proc route_changed_nets {nets report {iterations 20} {dir ""}} {
  foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($variable)]} {
      error "route_changed_nets: $variable is not set"
    }
  }
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    set name $net
    if {[regexp {^_[0-9a-f]+_p_odb__dbNet$} $net]} {
      set name [$net getName]
    }
    if {[$block findNet $name] eq "NULL"} {
      error "route_changed_nets: no net $name"
    }
    if {[[$block findNet $name] isSpecial]} {
      error "route_changed_nets: $name is a special net"
    }
    lappend names $name
  }
  if {![llength $names]} {
    error "route_changed_nets: no nets given"
  }
  if {$dir eq ""} {
    set dir [file rootname $report]_scratch
  }
  file delete -force $dir
  file mkdir $dir
  file delete -force $report

  # Scratch copy
  # The scratch session reads DEF: on a copy of the .odb its router crashed
  # once it had routed (heap corruption).
  set file [open $dir/nets.txt w]
  puts $file [join $names \n]
  close $file
  set db [ord::get_db]
  file mkdir $dir/lef
  odb::write_tech_lef [$db getTech] $dir/lef/tech.lef
  set number 0
  foreach lib [$db getLibs] {
    odb::write_lef $lib $dir/lef/lib[incr number].lef
  }
  write_def $dir/scratch.def

  set file [open $dir/guides.txt w]
  foreach name $names {
    set net [$block findNet $name]
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "route_changed_nets: $name has no global routing guides"
    }
    puts $file "$name\n("
    foreach guide $guides {
      set box [$guide getBox]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $file ")"
  }
  close $file

  # Scratch session
  set start [clock milliseconds]
  set file [open $dir/scratch.tcl w]
  puts $file "source $::route_changed_nets_script"
  puts $file [list route_changed_nets_scratch $dir $iterations]
  close $file
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  if {[catch {exec $openroad -exit -no_init -no_splash -threads 4 $dir/scratch.tcl > $dir/scratch.log 2>@1} message]} {
    error "route_changed_nets: the scratch session failed ($message), see $dir/scratch.log"
  }
  if {![file exists $dir/wires.txt] || ![file exists $dir/drc.rpt]} {
    error "route_changed_nets: the scratch session left no wires or report, see $dir/scratch.log"
  }
  utl::info FLW 1061 [format "route_changed_nets: %d nets routed in %.1f min" [llength $names] \
    [expr {([clock milliseconds] - $start) / 60000.0}]]

  # Splice
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set file [open $dir/wires.txt]
  set records [read $file]
  close $file
  set routed {}
  foreach record $records {
    lassign $record name steps
    set net [$block findNet $name]
    if {$net eq "NULL" || $name ni $names} {
      error "route_changed_nets: the scratch session returned a wire for $name, which was not to be routed"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set junctions {}
    foreach step $steps {
      set arguments [lassign $step kind]
      switch -- $kind {
        path {
          lassign $arguments layer_name type
          $encoder newPath [$tech findLayer $layer_name] $type
        }
        branch {
          lassign $arguments junction type
          $encoder newPath [dict get $junctions $junction] $type
        }
        point {
          lassign $arguments junction x y
          dict set junctions $junction [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $arguments junction x y extension
          dict set junctions $junction [$encoder addPoint $x $y $extension]
        }
        tech_via {
          lassign $arguments junction via_name
          set via [$tech findVia $via_name]
          if {$via eq "NULL"} {
            error "route_changed_nets: no technology via $via_name"
          }
          dict set junctions $junction [$encoder addTechVia $via]
        }
        via {
          # A via that the router generated in the scratch session is not
          # here; that stops the copy rather than leave an open.
          lassign $arguments junction via_name
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            error "route_changed_nets: no via $via_name in the block"
          }
          dict set junctions $junction [$encoder addVia $via]
        }
        rect {
          $encoder addRect {*}$arguments
        }
        default {
          error "route_changed_nets: unknown wire step $kind on $name"
        }
      }
    }
    $encoder end
    lappend routed $name
  }
  foreach name $names {
    if {$name ni $routed} {
      error "route_changed_nets: the scratch session routed no wire for $name"
    }
  }

  file copy -force $dir/drc.rpt $report
}

# Patches of a wire in order, as offsets from the point before each
proc wire_patches {wire} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    # Opcode 14 is a patch, and its four offsets follow it.
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      set rect {}
      for {set offset 0} {$offset < 4} {incr offset} {
        lappend rect [$wire getData [expr {$index + $offset}]]
      }
      lappend rects $rect
    }
  }
  return $rects
}

# Scratch session of route_changed_nets
proc route_changed_nets_scratch {dir iterations} {
  read_lef $dir/lef/tech.lef
  foreach lef [lsort -dictionary [glob $dir/lef/lib*.lef]] {
    read_lef $lef
  }
  read_def $dir/scratch.def
  set block [ord::get_db_block]
  set file [open $dir/nets.txt]
  set names [split [string trim [read $file]] \n]
  close $file

  # Held nets as special wires
  set start [clock milliseconds]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $names} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
          } elseif {[$shape xMax] > [$shape xMin] && [$shape yMax] > [$shape yMin]} {
            odb::dbSBox_create $special [$shape getTechLayer] \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
        }
      }

      # The path iterator skips the router's patches, so they come from the
      # decoder, each relative to the point before it.
      set rects [wire_patches $wire]
      if {[llength $rects]} {
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
          if {$op == $odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
          } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
          } elseif {$op == $odb::dbWireDecoder_RECT} {
            set rects [lassign $rects rect]
            lassign $rect x1 y1 x2 y2
            odb::dbSBox_create $special $layer [expr {$x + $x1}] [expr {$y + $y1}] \
              [expr {$x + $x2}] [expr {$y + $y2}] NONE
          }
        }
        if {[llength $rects]} {
          error "route_changed_nets: patches of [$net getName] do not match its wire"
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  utl::info FLW 1062 [format "route_changed_nets: %d nets held as special wires in %.1f s" $held \
    [expr {([clock milliseconds] - $start) / 1000.0}]]

  read_guides $dir/guides.txt

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $dir/drc.rpt -droute_end_iter $iterations -verbose 1

  # Wires of the routed nets
  set decoder [odb::dbWireDecoder]
  set records {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "route_changed_nets: the router left $name without a wire"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      error "route_changed_nets: $name has a non-default rule, which is not copied"
    }
    set rects [wire_patches $wire]
    set steps {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $op \
        $odb::dbWireDecoder_PATH {
          lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } \
        $odb::dbWireDecoder_JUNCTION {
          lappend steps [list branch [$decoder getJunctionValue] [$decoder getWireType]]
        } \
        $odb::dbWireDecoder_POINT {
          lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
        } \
        $odb::dbWireDecoder_VIA {
          lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
        } \
        $odb::dbWireDecoder_RECT {
          set rects [lassign $rects rect]
          lappend steps [list rect {*}$rect]
        } \
        $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
        } \
        default {
          error "route_changed_nets: opcode $op on $name cannot be copied"
        }
    }
    lappend records [list $name $steps]
  }
  set file [open $dir/wires.txt w]
  puts $file $records
  close $file
}
