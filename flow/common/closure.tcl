# a repair round on the routed design, timed on sign-off's own extraction of it, so that the repair
# sees the wires that sign-off sees; the router's extraction read the top's worst path 25 ps better
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_router.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

proc read_signoff_wires {} {
    foreach {corner name} {slow SS fast FF} {
        read_spef -corner $corner $::env(CLOSURE_SPEF_DIR)/$name.spef
    }
}

proc closure_slack {} {
    list [worst_slack -max] [worst_slack -min]
}

set_propagated_clock [all_clocks]
read_signoff_wires
lassign [closure_slack] setup hold
puts [format "closure: sign-off wires, setup %.1f ps, hold %.1f ps" $setup $hold]

# small margins, since these are sign-off's own wires
set setup_margin [expr {[info exists ::env(CLOSURE_SETUP_MARGIN)] ? $::env(CLOSURE_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(CLOSURE_HOLD_MARGIN)] ? $::env(CLOSURE_HOLD_MARGIN) : 3}]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts "closure: no repair needed"
    file copy -force $::env(RESULTS_DIR)/5_route_router.odb $::env(RESULTS_DIR)/5_route.odb
    exit
}

# cells before the round, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement

# every net on a new, resized or moved cell loses its wires and is routed again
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
puts "closure: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
