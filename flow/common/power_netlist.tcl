read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] supply_pins.tcl]
write_verilog -include_pwr_gnd $::env(LAYOUT_NETLIST)
