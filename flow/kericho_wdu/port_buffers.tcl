# Port buffers beside their pins, after global placement
# The placer put the port buffers where their registers are: on the early
# top of the third pass 174 of 847 inputs had their buffer more than 15 um
# from the pin, up to 146 um along the column. The port's own driver then
# drives that wire (0.35 ns of slew at SS on 8 west inputs in the second
# pass), so each buffer moves to its pin, where it drives the wire itself and
# the repair that follows can buffer it. Legalization comes after this hook.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(1.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName] -> kind]} {
    continue
  }
  set pin_name [expr {$kind eq "input" ? "A" : "Y"}]
  set bterms [[[$inst findITerm $pin_name] getNet] getBTerms]
  if {[llength $bterms] != 1} {
    utl::error FLW 979 "port buffers: [$inst getName] is not on one port"
  }
  set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$block getDieArea]
  # One micron inside the die from the pin's edge
  if {[$box xMin] <= [$die xMin]} {
    set x [expr {[$die xMin] + $inset}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set y [expr {[$die yMin] + $inset}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set x [expr {[$die xMax] - $inset - [[$inst getMaster] getWidth]}]
  } else {
    set y [expr {[$die yMax] - $inset - [[$inst getMaster] getHeight]}]
  }
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 980 "port buffers: $moved moved beside their pins"
