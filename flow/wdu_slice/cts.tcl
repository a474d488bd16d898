# Before the clock tree: clock wire model and the SRAM clock pins

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on M4 and M5 (19 ohm/um on M5).
set_wire_rc -clock -layer M5

# The tree builder would put the six SRAMs on a macro tree of their own,
# balanced apart from the registers. Their clock pins are taken off the net
# here and hung on the register tree afterwards, ahead of the registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set ::sram_clock_net [[$pin getNet] getName]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins off $::sram_clock_net until the tree is built"

# Clock gates
# On the second pass's tree an ICGx1_ASAP7_75t_R gate took 47.5 ps at SS
# between its branch and its own tree, and the tree builder then delayed the
# ungated registers by five buffers (63 ps) to match the gated ones, which
# left the registers at 239 ps mean. With the SLVT ICGx4 the gate took
# 29 ps and the mean came to 218 ps (tree stage trial, same placement).
source $::env(SLICE_ROOT)/flow/common/clock_gates.tcl
resize_clock_gates ICGx4_ASAP7_75t_SL
