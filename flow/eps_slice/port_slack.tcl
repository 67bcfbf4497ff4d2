# the slack at each port with zero port delays, on the wires and constraints of the views (one corner a
# session), with the delays counted as sign-off counts them; the top turns the slice's budgets into
# requirements at the slice's pins from these
set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

source $::env(PROJECT_DIR)/scripts/port_delays.tcl
if {$source eq "3_place"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
    estimate_parasitics -placement
} else {
    read_spef $::env(OBJECTS_DIR)/views_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

source $::env(LEVEL_DIR)/port_groups.tcl
set channel [open $::env(RESULTS_DIR)/eps_slice_port_slack_$corner.txt w]
foreach {group port value} [zero_delay_slacks [expr {$corner eq "slow" ? "max" : "min"}]] {
    puts $channel [format "%s %s %.2f" $group $port $value]
}
close $channel
