# gatesyn tools/synth.tcl TOP RTL_LIST SDC NETLIST REPORTS [BLACKBOX ..]
lassign $argv top rtl_list sdc netlist reports
set blackboxes [lrange $argv 5 end]

set_thread_count $::env(SYNTH_THREADS)

# slow corner, every threshold, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# flops without a scan twin, scan flops (swapped in after the floorplan), tiny cells
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers pair one to one with the RTL and store its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set list [open $rtl_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend files $line
    }
}
close $list
set options {}
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$options {*}$files

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those that are always open
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# test-mode bypasses keep their kit gates, so that case analysis on the test mode blocks the test path
set bypasses [get_cells -quiet -hierarchical -filter {ref_name == eps_test_mux}]
if {[llength $bypasses]} {
    set_dont_touch $bypasses
}

synthesize -effort medium

write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
