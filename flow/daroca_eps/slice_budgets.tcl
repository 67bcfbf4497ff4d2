# the slice's port budgets as the top's own requirements at the slice's pins, for the flow alone: a
# bound at a pin, taken from the mean clock arrival at the slice's registers, becomes a path delay in
# place of the period (max) or the capturing edge (min), set from the slice's own slack at that pin
# with zero port delays. The timing model's checks at the pin then read the budget, not the slice's
# slack behind it, so that the repair keeps each bound where the slice's constraints put it instead
# of wherever the model lets it drift. Sign-off times the plain paths through the models.
source $::env(PROJECT_DIR)/constraints/eps_slice.budgets.tcl

proc read_port_slacks {file} {
    set slacks [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 3} {
            lassign $line group port value
            dict set slacks $port [list $group $value]
        } elseif {[string trim $line] ne ""} {
            error "slice budgets: unread line in $file: $line"
        }
    }
    close $channel
    if {![dict size $slacks]} {
        error "slice budgets: no port slack in $file"
    }
    return $slacks
}
set setup_slacks [read_port_slacks $::env(SLICE_VIEWS_DIR)/eps_slice_port_slack_slow.txt]
set hold_slacks [read_port_slacks $::env(SLICE_VIEWS_DIR)/eps_slice_port_slack_fast.txt]

# kept inside each budget, for the models' and the estimates' error against flat timing
set guard $::env(SLICE_BUDGET_GUARD)
# the maximums from the floorplan on; the minimums in the closure stage alone, on sign-off's wires,
# because the earlier hold repairs keep a margin of 15 ps on every check and so padded thousands of
# short result paths that the minimums do not ask for
set sides [expr {[info exists ::slice_budget_sides] ? $::slice_budget_sides : {max min}}]
set period [get_property [get_clocks clk] period]
set instances [get_cells -filter "ref_name == eps_slice" *]
set count 0
foreach instance $instances {
    set name [get_full_name $instance]
    foreach {slacks side} [list $setup_slacks max $hold_slacks min] {
        if {$side ni $sides} continue
        dict for {port entry} $slacks {
            lassign $entry group own
            set pin [get_pins -quiet $name/$port]
            if {![llength $pin]} {
                error "slice budgets: $name has no pin $port"
            }
            set bound [set ${group}_$side]
            if {$side eq "max"} {
                set delay [expr {$period - $own + $bound - $guard}]
            } else {
                set delay [expr {$own + $bound + $guard}]
            }
            if {[string match *_in $group]} {
                set_${side}_delay $delay -from [get_clocks clk] -to $pin
            } else {
                set_${side}_delay $delay -through $pin -to [get_clocks clk]
            }
            incr count
        }
    }
}
puts "slice budgets: $count path delays ([join $sides " and "]) at the pins of [llength $instances] slices, $guard ps inside the budgets"
