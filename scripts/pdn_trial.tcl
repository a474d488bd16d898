# Top power grid built again on a finished database, for an IR trial by signoff
# Environment: TRIAL_DB (input), TRIAL_OUT (output database), PDN_TCL

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]

# Old supply wiring and pins off, then the grid of PDN_TCL
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $::env(PDN_TCL)
pdngen
write_db $::env(TRIAL_OUT)
