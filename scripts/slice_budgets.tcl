# the slice's port delays as its four instances need them: for each pin, the delay at which the
# slice's own timing reads the slack that flat timing reads at the worst instance, the setup slack at
# SS for the longest delays and the hold slack at FF for the shortest, at each grade in both modes;
# one session for each level, corner, mode and grade, because several corners in one session mix
# their clock latencies. Port delays count as sign-off counts them (scripts/port_delays.tcl).

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set top daroca_eps
set slice eps_slice
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
source $project/flow/eps_slice/port_groups.tcl
# the mode shift gives every port a maximum of 4,000 ps and the functional minimums
set shift_max 4000

if {![info exists ::env(BUDGET_LEVEL)]} {
    set slacks [dict create]
    foreach grade $::env(BUDGET_GRADES) {
        foreach mode {func shift} {
            foreach level {slice flat} {
                foreach corner {SS FF} {
                    set ::env(BUDGET_GRADE) $grade
                    set ::env(BUDGET_MODE) $mode
                    set ::env(BUDGET_LEVEL) $level
                    set ::env(BUDGET_CORNER) $corner
                    set ::env(CLK_PERIOD_PS) $::env(BUDGET_PERIOD_$grade)
                    if {[catch {exec [info nameofexecutable] -exit -no_init -threads 8 $script 2>@1} log]} {
                        puts "FAIL slice budgets $grade $mode $level $corner: [lindex [split [string trim $log] \n] end]"
                        exit 1
                    }
                    set count 0
                    foreach line [split $log \n] {
                        if {[lindex $line 0] eq "slack"} {
                            lassign $line - instance pin value
                            dict set slacks $grade,$mode,$level,$corner,$instance,$pin $value
                            incr count
                        }
                    }
                    if {!$count} {
                        puts "FAIL slice budgets $grade $mode $level $corner: no slack read"
                        exit 1
                    }
                }
            }
        }
    }

    # the committed budgets, which the measured bounds must lie within
    set committed [dict create]
    set channel [open $project/constraints/$slice.budgets.tcl]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set (\S+) (\S+)$} $line -> name value]} {
            dict set committed $name $value
        }
    }
    close $channel

    set outside 0
    set lines {}
    set proposals [dict create]
    set shift_proposals [dict create]
    foreach {group ports} $::slice_port_groups {
        set names [regsub -all {\[\*\]} $ports {}]
        foreach corner {SS FF} {
            set side [expr {$corner eq "SS" ? "max" : "min"}]
            set name ${group}_$side
            if {![dict exists $committed $name]} {
                puts "FAIL slice budgets: no committed $name"
                exit 1
            }
            set proposal ""
            foreach mode {func shift} {
                set budget [dict get $committed $name]
                if {$mode eq "shift" && $side eq "max"} {
                    set budget [expr {[dict exists $committed ${group}_shift_max] ? [dict get $committed ${group}_shift_max] : $shift_max}]
                }
                set worst ""
                set worst_at ""
                set count 0
                dict for {key flat} $slacks {
                    lassign [split $key ,] grade key_mode level key_corner instance pin
                    if {$level ne "flat" || $key_mode ne $mode || $key_corner ne $corner} continue
                    if {[lsearch -exact $names [regsub {\[.*} $pin {}]] < 0} continue
                    set own_key $grade,$mode,slice,$corner,-,$pin
                    if {![dict exists $slacks $own_key]} {
                        puts "FAIL slice budgets: $pin has a flat slack and none of its own in $mode at $grade"
                        exit 1
                    }
                    set own [dict get $slacks $own_key]
                    # setup slack falls one for one with the delay, hold slack rises with it
                    set delay [expr {$side eq "max" ? $own - $flat : $flat - $own}]
                    if {$worst eq "" || ($side eq "max" && $delay > $worst) || ($side eq "min" && $delay < $worst)} {
                        set worst $delay
                        set worst_at "$instance/$pin at $grade"
                    }
                    incr count
                }
                if {!$count} {
                    puts "FAIL slice budgets: no pin of $group in $mode at $corner"
                    exit 1
                }
                set beyond [expr {$side eq "max" ? $worst - $budget : $budget - $worst}]
                set verdict [expr {$beyond > 0 ? [format "OUTSIDE by %.1f ps" $beyond] : [format "inside by %.1f ps" [expr {-$beyond}]]}]
                if {$beyond > 0} {
                    incr outside
                }
                puts [format "budget %-18s %-5s %5d ps, measured %7.1f ps at %s (%d pins), %s" $name $mode $budget \
                    $worst $worst_at $count $verdict]
                set margin $::env(BUDGET_MARGIN)
                set bound [expr {$side eq "max" ? int(ceil($worst + $margin)) : max(0, int(floor($worst - $margin)))}]
                if {$mode eq "shift" && $side eq "max"} {
                    if {[dict exists $committed ${group}_shift_max]} {
                        dict set shift_proposals ${group}_shift_max [expr {max($bound, $budget)}]
                    }
                    continue
                }
                set proposal [expr {$proposal eq "" ? $bound : ($side eq "max" ? max($proposal, $bound) : min($proposal, $bound))}]
            }
            set before [dict get $committed $name]
            dict set proposals $name [expr {$side eq "max" ? max($proposal, $before) : min($proposal, $before)}]
        }
    }
    foreach name [dict keys $committed] {
        foreach table {proposals shift_proposals} {
            if {[dict exists [set $table] $name]} {
                lappend lines "set $name [dict get [set $table] $name]"
            }
        }
    }

    # an envelope of the committed budgets and these bounds with the margin, for the next layout
    set channel [open $::env(BUDGET_OUTPUT) w]
    puts $channel "# generated by scripts/slice_budgets.tcl from $::env(BUDGET_SOURCE): ps from the mean clock"
    puts $channel "# arrival at the slice's registers, the measured bound and $::env(BUDGET_MARGIN) ps beyond it, widened to the"
    puts $channel "# committed budgets"
    puts $channel [join $lines \n]
    close $channel
    if {$outside} {
        puts "slice budgets: $outside bounds outside the committed budgets"
        exit 1
    }
    puts "slice budgets: every bound within the committed budgets"
    exit 0
}

set level $::env(BUDGET_LEVEL)
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set grade $::env(BUDGET_GRADE)
set platform /opt/orfs/flow/platforms/asap7
foreach flavor {LVT RVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}_${corner}_nldm_*.lib*] 0]
    }
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

set slice_run $::env(BUDGET_RUN_${slice}_$grade)
set top_run $::env(BUDGET_RUN_${top}_$grade)
set ::clock_tree_built 1
source $project/scripts/port_delays.tcl
if {$level eq "flat"} {
    read_verilog $slice_run/layout/final.v
    read_verilog $top_run/layout/final.v
    link_design -hier $top
    read_spef $top_run/parasitics/$corner.spef
    foreach instance $instances {
        read_spef -path $instance $slice_run/parasitics/$corner.spef
    }
    set_propagated_clock [all_clocks]
    ::port_delays::read_references $top_run/timing/$mode/$corner
    read_sdc $project/constraints/$top.$mode.sdc
    set_propagated_clock [all_clocks]
    set slice_memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
    set_timing_derate -early -cell_delay 0.90 $slice_memories
    set_timing_derate -late -cell_delay 1.10 $slice_memories
    set_timing_derate -late -cell_check 1.10 $slice_memories
} else {
    read_verilog $slice_run/layout/final.v
    link_design $slice
    read_spef $slice_run/parasitics/$corner.spef
    set_propagated_clock [all_clocks]
    ::port_delays::read_references $slice_run/timing/$mode/$corner
    read_sdc $project/constraints/$slice.$mode.sdc
    set_propagated_clock [all_clocks]
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
if {$level eq "flat"} {
    foreach {group ports} $::slice_port_groups {
        foreach instance $instances {
            foreach pin [get_pins [lmap port $ports {string cat $instance/ $port}]] {
                set value [get_property $pin slack_$side]
                if {$value ne "" && abs($value) < 1e6} {
                    puts "slack $instance [lindex [split [get_full_name $pin] /] end] $value"
                }
            }
        }
    }
} else {
    foreach {group port value} [zero_delay_slacks $side] {
        puts "slack - $port $value"
    }
}
