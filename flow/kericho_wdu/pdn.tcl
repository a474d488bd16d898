# Top power grid: rails in the column and channels, M6 and M7 over the slices, M8 and M9 mesh

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 and M7 strap settings live in config.mk, since the south edge pins keep clear of them.
lassign $::env(TOP_M5_STRAPS) width spacing pitch offset
add_pdn_stripe -grid top -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
lassign $::env(TOP_M7_STRAPS) width spacing pitch offset
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing, so their pitch is set wider.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slice supply pins
# Each slice brings its supplies up as M5 straps, which the M6 straps above pick up.
define_pdn_grid -name slice_pins -voltage_domains CORE -macro -cells wdu_slice -grid_over_boundary
add_pdn_connect -grid slice_pins -layers {M5 M6}
