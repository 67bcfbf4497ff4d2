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

# the repair can size a driver down below what its net's wires allow, since it keeps sign-off's
# extraction of nets that it does not reroute; each driver of a pin over the slew limit takes the
# next larger equivalent cell until the limit holds
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    lsort -unique $pins
}

proc slew_driver {pin_name} {
    set pin [get_pins $pin_name]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        return [get_cells -of_objects $driver]
    }
    return ""
}

proc next_size {cell} {
    set master [get_lib_cells -of_objects $cell]
    set area [get_property $master area]
    set suffix [lindex [split [get_name $master] _] end]
    set best ""
    foreach candidate [sta::find_equiv_cells $master] {
        set name [get_name $candidate]
        if {[lindex [split $name _] end] ne $suffix || [get_property $candidate area] <= $area} continue
        set kept_out 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set kept_out 1
            }
        }
        if {$kept_out} continue
        if {$best eq "" || [get_property $candidate area] < [get_property $best area]} {
            set best $candidate
        }
    }
    return $best
}

# the limit is kept 30 ps inside sign-off's 320 ps, since the nets of resized cells are routed again
set_max_transition [expr {[info exists ::env(CLOSURE_SLEW_LIMIT)] ? $::env(CLOSURE_SLEW_LIMIT) : 290}] [current_design]
set resized 0
for {set pass 0} {$pass < 4} {incr pass} {
    set pins [slew_violators]
    if {[llength $pins] == 0} break
    foreach pin_name $pins {
        set cell [slew_driver $pin_name]
        if {$cell eq ""} {
            puts "closure: $pin_name is over the slew limit and has no cell driving it"
            continue
        }
        set larger [next_size $cell]
        if {$larger eq ""} {
            puts "closure: $pin_name is over the slew limit and [get_full_name $cell] has no larger size"
            continue
        }
        puts "closure: [get_full_name $cell] from [get_name [get_lib_cells -of_objects $cell]] to [get_name $larger] for the slew at $pin_name"
        replace_cell $cell $larger
        incr resized
    }
}
puts "closure: $resized drivers sized up for slew, [llength [slew_violators]] pins still over the limit"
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
