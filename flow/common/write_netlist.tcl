read_db $::env(LAYOUT_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
