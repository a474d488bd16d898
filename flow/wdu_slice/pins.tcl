# Slice pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDefUnits]

set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m4_pitch [$m4 getPitchY]
set m4_width [$m4 getWidth]
set m5_width [$m5 getWidth]

# Bits of one field, lowest index first
proc field_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list 0 $bterm]
    } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Hop pins, from the south: beat data next to the SRAM row, then the beat
# fields, the partial sum and the scan chains. Inputs go on the west edge and
# outputs on the east edge at the same heights, so a hop between neighbours
# in a row is a straight M4 run.
set fields {data addr bank count kind valid rst psum_valid psum_error psum}
set west {}
set east {}
foreach field $fields {
  lappend west {*}[field_bits $block chain_in_$field]
  lappend east {*}[field_bits $block chain_out_$field]
}
lappend west {*}[field_bits $block scan_in]
lappend east {*}[field_bits $block scan_out]

set names [lmap bterm [$block getBTerms] {$bterm getName}]
set expected [llength [concat [lsearch -all -glob $names chain_in_*] [lsearch -all -glob $names scan_in*]]]
if {[llength $west] != $expected || [llength $east] != $expected} {
  utl::error FLW 911 "pins: [llength $west] west and [llength $east] east pins, $expected expected"
}

# Pin band centred on the logic band, which starts above the tallest SRAM
# and its halo
set macro_height 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set macro_height [expr {max($macro_height, [$master getHeight])}]
    }
  }
}
set macro_top [expr {[$core yMin] + $macro_height + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band [expr {[llength $west] * 2 * $m4_pitch}]
set band_bottom [expr {($macro_top + [$core yMax] - $band) / 2}]
if {$band_bottom < $macro_top} {
  utl::error FLW 912 "pins: the pin band of [expr {$band / double($dbu)}] um does not fit above the SRAM row"
}

# One pin on every second M4 track
set tracks [lsort -integer [[$block findTrackGrid $m4] getGridY]]
set first [lsearch -bisect -integer $tracks $band_bottom]
incr first
set pin_tracks {}
for {set i $first} {[llength $pin_tracks] < [llength $west]} {incr i 2} {
  lappend pin_tracks [lindex $tracks $i]
}

set hop_pin_length [expr {10 * $m4_width}]
set size [list [expr {$hop_pin_length / double($dbu)}] [expr {$m4_width / double($dbu)}]]
foreach in_bterm $west out_bterm $east y $pin_tracks {
  set y_um [expr {$y / double($dbu)}]
  place_pin -pin_name [$in_bterm getName] -layer M4 -location [list [expr {[$die xMin] / double($dbu)}] $y_um] \
    -pin_size $size -force_to_die_boundary
  place_pin -pin_name [$out_bterm getName] -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] $y_um] \
    -pin_size $size -force_to_die_boundary
}

# Clock in the middle of the north edge, test enables beside it
set tracks [lsort -integer [[$block findTrackGrid $m5] getGridX]]
set middle [lsearch -bisect -integer $tracks [expr {([$die xMin] + [$die xMax]) / 2}]]
set size [list [expr {$m5_width / double($dbu)}] [expr {10 * $m5_width / double($dbu)}]]
set north_y [expr {[$die yMax] / double($dbu)}]
foreach {name offset} {core_clk 0 scan_en -20 test_mode 20} {
  set x [expr {[lindex $tracks [expr {$middle + $offset}]] / double($dbu)}]
  place_pin -pin_name $name -layer M5 -location [list $x $north_y] -pin_size $size -force_to_die_boundary
}

utl::info FLW 913 "pins: [llength $west] hop pins a side from y = [expr {$band_bottom / double($dbu)}] um, band [expr {$band / double($dbu)}] um"
