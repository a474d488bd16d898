# Netlist of a database without physical-only cells (ODB in, VERILOG out)
read_db $::env(ODB)
set remove {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend remove [$master getName]
    }
  }
}
write_verilog -remove_cells $remove $::env(VERILOG)
