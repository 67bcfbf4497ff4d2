# a hold round on sign-off's wires beyond the closure round, for a level that asks for one: at the slow
# corner (CLOSURE_SLOW_HOLD_MARGIN) on every register, or at the fast corner (CLOSURE_PORT_HOLD_MARGIN)
# on the paths from input ports alone
# the closure round judges hold at the fast corner alone; on the top the descriptor inputs, whose
# buffer registers hang 70 ps after the mean on the tree, came out with less hold at SS than at FF;
# and flat timing, whose mean clock arrival lies among the slices' registers, reads the top's input
# ports about 30 ps shorter at FF than the top's own timing does
set corner $::env(CLOSURE_HOLD_CORNER)
set variable [expr {$corner eq "slow" ? "CLOSURE_SLOW_HOLD_MARGIN" : "CLOSURE_PORT_HOLD_MARGIN"}]
if {![info exists ::env($variable)]} {
    puts "closure: no hold margin at the $corner corner asked for"
    exit
}
set margin $::env($variable)
set spef [expr {$corner eq "slow" ? "SS" : "FF"}]
set stem [expr {$corner eq "slow" ? "slow_hold" : "port_hold"}]

source $::env(COMMON_DIR)/closure_util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
rewrite_references $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_route_$stem.sdc [dict create slow $corner fast $corner] 1
load_design 5_route.odb 5_route_$stem.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
read_spef $::env(CLOSURE_SPEF_DIR)/$spef.spef

set from {}
if {$corner eq "fast"} {
    set from [list -from [all_inputs -no_clocks]]
}
proc short_paths {from margin} {
    find_timing_paths -path_delay min {*}$from -slack_max $margin -group_path_count 500 -endpoint_path_count 1
}
set paths [short_paths $from $margin]
set hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : $margin}]
puts [format "closure: sign-off wires, hold %.1f ps at the %s corner%s, margin %.1f ps" $hold $corner \
    [expr {$corner eq "slow" ? "" : " from input ports"}] $margin]
report_checks -path_delay min {*}$from -group_path_count 10 -format end -digits 1
if {![llength $paths]} {
    puts "closure: no hold repair needed at the $corner corner"
    exit
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# a buffer before each register input short of the margin, a round at a time; the repair's own hold
# round put 1,627 buffers on the top for 25 endpoints, output paths among them
remove_fillers
global_route -start_incremental
set added 0
for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path [short_paths $from $margin] {
        set pin [get_full_name [get_property $path endpoint]]
        if {[string match */D $pin] || [string match */SI $pin]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} break
    foreach pin $pins {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name hold_$stem -net_name hold_$stem
        incr added
    }
    puts [format "closure: round %d, %d buffers, hold %.1f ps at the %s corner" $round [llength $pins] [worst_slack -min] $corner]
}
puts "closure: $added hold buffers at the $corner corner"
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "closure: [dict size $touched] nets routed again for hold at the $corner corner"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/closure_${stem}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_checks -path_delay min {*}$from -group_path_count 10 -format end -digits 1

write_db $::env(RESULTS_DIR)/5_route.odb
