# a repair round on the routed design, timed on sign-off's own extraction of it, so that the repair
# sees the wires that sign-off sees; the router's extraction read the top's worst path 25 ps better
# port budgets count from the register nearest the mean clock arrival, as sign-off finds it on the
# routed design with its own wires, one corner a session; the tree stage's SDC holds the registers
# chosen on estimated wires. closure_reference.tcl picks them and reads the slack as sign-off reads
# it, setup at the slow corner and hold at the fast one, which decides whether a round is needed.
source $::env(COMMON_DIR)/closure_util.tcl

proc read_check {corner} {
    set file [open $::env(CLOSURE_REFERENCE_DIR)/check_$corner.txt]
    set slack ""
    set paths {}
    foreach line [split [read $file] \n] {
        switch -- [lindex $line 0] {
            slack { set slack [lindex $line 1] }
            path { lappend paths [lrange $line 1 end] }
        }
    }
    close $file
    if {$slack eq "" || [llength $paths] == 0} {
        error "closure: the $corner check holds no slack or paths"
    }
    list $slack $paths
}

lassign [read_check slow] setup setup_paths
lassign [read_check fast] hold hold_paths
puts [format "closure: sign-off wires, setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $setup $hold]
set worst [open $::env(REPORTS_DIR)/closure_worst.txt w]
foreach {name corner paths} [list setup slow $setup_paths hold fast $hold_paths] {
    foreach row $paths {
        puts $worst [format "%s %s %.1f ps %s -> %s" $name $corner {*}$row]
    }
}
close $worst

# small margins, since these are sign-off's own wires
set setup_margin [expr {[info exists ::env(CLOSURE_SETUP_MARGIN)] ? $::env(CLOSURE_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(CLOSURE_HOLD_MARGIN)] ? $::env(CLOSURE_HOLD_MARGIN) : 3}]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts "closure: no repair needed"
    file copy -force $::env(RESULTS_DIR)/5_route_router.odb $::env(RESULTS_DIR)/5_route.odb
    exit
}

# the round sees both corners at once, each -max delay counting from the slow corner's register and
# each -min delay from the fast one's; this program's timer reads port paths up to about 30 ps below
# sign-off there (see closure_util.tcl), so the round may mend some that sign-off passes
source $::env(SCRIPTS_DIR)/load.tcl
rewrite_references $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_route_closure.sdc [dict create slow slow fast fast] 0
load_design 5_route_router.odb 5_route_closure.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
level_budgets
foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(CLOSURE_SPEF_DIR)/$name.spef
}

# cells before the round, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the flow's list of cells kept out holds here as in its own stages; without it the round's hold
# repair took the weak delay cells, two of which broke the slew limit on their new wires
set_dont_use $::env(DONT_USE_CELLS)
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
