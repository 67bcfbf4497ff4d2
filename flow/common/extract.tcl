read_db $::env(LAYOUT_ODB)

# the kit's rules hold one model, so every corner reads the same wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_SPEF)
