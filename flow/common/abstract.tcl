set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] supply_pins.tcl]
set design [[ord::get_db_block] getName]

# as in the slice's views: no port drivers, which name the slow library and would go into every arc,
# and no case analysis, so that the scan paths stay in the model and the parent holds each mode
set sdc [open $::env(VIEW_SDC)]
set views_sdc [file join $::env(VIEW_WORK) views_$corner.sdc]
set copy [open $views_sdc w]
foreach line [split [read $sdc] \n] {
    if {![string match set_driving_cell* $line] && ![string match set_case_analysis* $line]} {
        puts $copy $line
    }
}
close $sdc
close $copy

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
