# sign-off's view of the routed design at one corner (CORNERS=slow or fast), one corner a session as
# sign-off times it; run twice a corner:
#   CLOSURE_STEP=pick   the port references: at_mean_arrival on sign-off's wires picks the register
#                       nearest this corner's mean, as sign-off's does (with both corners loaded it
#                       picks the register whose worst offset over both is least, which is another)
#   CLOSURE_STEP=check  the binding side's slack (setup at slow, hold at fast) and five worst paths,
#                       with the port delays counted as sign-off's timer counts them
source $::env(COMMON_DIR)/closure_util.tcl
set corner $::env(CORNERS)
set step $::env(CLOSURE_STEP)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route_router.odb
read_spef $::env(CLOSURE_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
set ::clock_tree_built 1

if {$step eq "pick"} {
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    set out [open $::env(CLOSURE_REFERENCE_DIR)/reference_$corner.txt w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "closure reference: $name has no reference register at $corner"
        }
        set pin [lindex $words [expr {$at + 1}]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            error "closure reference: [get_full_name $pin] has no arrival at $corner"
        }
        puts $out [list $name [get_full_name $pin] $late $early]
        puts [format "closure reference: %s %s %s, late %.1f ps, early %.1f ps" $corner $name [get_full_name $pin] $late $early]
    }
    close $out
} elseif {$step eq "check"} {
    set sdc $::env(CLOSURE_REFERENCE_DIR)/closure_$corner.sdc
    rewrite_references $::env(RESULTS_DIR)/5_route.sdc $sdc [dict create slow $corner fast $corner] 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    level_budgets
    set side [dict get {slow max fast min} $corner]
    set out [open $::env(CLOSURE_REFERENCE_DIR)/check_$corner.txt w]
    puts $out [list slack [worst_slack -$side]]
    foreach row [worst_paths $side 5] {
        puts $out [list path {*}$row]
    }
    close $out
    puts [format "closure check: %s %s %.1f ps" $corner [dict get {max setup min hold} $side] [worst_slack -$side]]
    # at a top, where the slices' registers stand against the top's on extracted wires: each slice's
    # clock pin plus the slice's own mean register arrival (from its views), against the mean of
    # the top's registers
    if {$corner eq "slow" && [info exists ::env(SLICE_VIEWS_DIR)]} {
        set total 0.0
        set count 0
        set slices {}
        foreach pin [all_registers -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] eq "eps_slice"} {
                lappend slices $pin
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq ""} continue
            set total [expr {$total + $arrival}]
            incr count
        }
        set file [open $::env(SLICE_VIEWS_DIR)/eps_slice_clock_slow.txt]
        set slice_mean [string trim [read $file]]
        close $file
        set balance [open $::env(CLOSURE_REFERENCE_DIR)/balance_slow.txt w]
        puts $balance [format "top registers %.1f ps (%d)" [expr {$total / $count}] $count]
        foreach pin $slices {
            set at [expr {[get_property $pin arrival_max_rise] + $slice_mean}]
            puts $balance [format "%s registers %.1f ps, %+.1f ps from the top's" [get_full_name $pin] $at [expr {$at - $total / $count}]]
        }
        close $balance
    }
} else {
    error "closure reference: CLOSURE_STEP is pick or check, not $step"
}
