set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

# the views are timed without port drivers: they name a slow library, and a driver on the clock port
# would go into every arc of the model; they also keep the test inputs free, so that the scan paths
# through scan_mode's gate on each scan_out stay in the model, and the top's own case analysis holds
# them in each of its modes
set sdc [open $::env(SDC_FILE)]
set views_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $views_sdc w]
foreach line [split [read $sdc] \n] {
    if {![string match set_driving_cell* $line] && ![string match set_case_analysis* $line]} {
        puts $copy $line
    }
}
close $sdc
close $copy
# the port budgets that the constraints read stand beside them
file copy -force [file join [file dirname $::env(SDC_FILE)] eps_slice.budgets.tcl] $::env(OBJECTS_DIR)

source $::env(PLATFORM_DIR)/setRC.tcl
if {$source eq "3_place"} {
    read_sdc $views_sdc
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc $views_sdc
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/views_$corner.spef
    write_spef $spef
    read_spef $spef
}
set_clock_latency -source 0 [all_clocks]

# mean clock arrival at the registers from the clk pin, to which the top balances its own registers
if {$corner eq "slow"} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    set channel [open $::env(RESULTS_DIR)/eps_slice_clock_slow.txt w]
    puts $channel [format %.1f [expr {$total / $count}]]
    close $channel
}
write_timing_model -library_name eps_slice_$corner -cell_name eps_slice $::env(RESULTS_DIR)/eps_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/eps_slice.lef
}
