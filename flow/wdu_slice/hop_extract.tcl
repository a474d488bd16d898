# Extraction of a copy of the slice, so that the routing session keeps the router's patches
read_db $::env(HOP_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOP_SPEF)
