set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# the views are timed without port drivers: they name a slow library, and a driver on the clock port
# would go into every arc of the model
set source [open $::env(SDC_FILE)]
set views_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $views_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $views_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name eps_slice_$corner -cell_name eps_slice $::env(RESULTS_DIR)/eps_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/eps_slice.lef
}
