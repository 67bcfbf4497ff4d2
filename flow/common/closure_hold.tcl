# hold at the slow corner on sign-off's wires, for a level that sets CLOSURE_SLOW_HOLD_MARGIN
# the closure round judges hold at the fast corner alone; on the top the descriptor inputs, whose
# buffer registers hang 70 ps after the mean on the tree, came out with less hold at SS than at FF
if {![info exists ::env(CLOSURE_SLOW_HOLD_MARGIN)]} {
    puts "closure: no hold margin at the slow corner asked for"
    exit
}
set margin $::env(CLOSURE_SLOW_HOLD_MARGIN)

source $::env(COMMON_DIR)/closure_util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
rewrite_references $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_route_slow_hold.sdc [dict create slow slow fast slow] 1
load_design 5_route.odb 5_route_slow_hold.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
read_spef $::env(CLOSURE_SPEF_DIR)/SS.spef

set hold [worst_slack -min]
puts [format "closure: sign-off wires, hold %.1f ps at the slow corner, margin %.1f ps" $hold $margin]
report_checks -path_delay min -group_path_count 10 -format end -digits 1
if {$hold >= $margin} {
    puts "closure: no hold repair needed at the slow corner"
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
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        if {[string match */D $pin]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} break
    foreach pin $pins {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name hold_slow -net_name hold_slow
        incr added
    }
    puts [format "closure: round %d, %d buffers, hold %.1f ps at the slow corner" $round [llength $pins] [worst_slack -min]]
}
puts "closure: $added hold buffers at the slow corner"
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
puts "closure: [dict size $touched] nets routed again for hold at the slow corner"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/closure_slow_hold_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_checks -path_delay min -group_path_count 10 -format end -digits 1

write_db $::env(RESULTS_DIR)/5_route.odb
