# setup and hold across the hierarchy: the top's netlist with the slice's netlist in place of its
# model, each level with its own extracted wires from sign-off; one session for each mode and corner,
# because several corners in one session mix their clock latencies

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set top daroca_eps
set slice eps_slice
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
set modes {func shift}
set corners {SS FF}

if {![info exists ::env(FLAT_MODE)]} {
    set failed 0
    foreach mode $modes {
        foreach corner $corners {
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            set session_failed [catch {exec [info nameofexecutable] -exit -no_init -threads 8 $script 2>@1} output]
            foreach line [split $output \n] {
                if {[string match "flat *" $line] || [string match "port delays: *" $line]} {
                    puts $line
                }
            }
            if {$session_failed} {
                set last [lsearch -all -inline -not -regexp [split $output \n] {^\s*$}]
                puts "flat $mode $corner FAIL: [lindex $last end]"
                set failed 1
            }
        }
    }
    set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : "869"}]
    if {$failed} {
        puts "flat timing at a clk period of $period ps: FAIL"
        exit 1
    }
    puts "flat timing at a clk period of $period ps: PASS"
    exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform /opt/orfs/flow/platforms/asap7
# each level's last sign-off run, unless another run's folder is given
set runs [dict create $top $project/build/signoff/$top $slice $project/build/signoff/$slice]
foreach level [list $top $slice] {
    if {[info exists ::env(FLAT_RUN_$level)]} {
        dict set runs $level $::env(FLAT_RUN_$level)
    }
}

# libraries of the corner
foreach flavor {LVT RVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}_${corner}_nldm_*.lib*] 0]
    }
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}

# netlists as sign-off read them, the slice first so that the top links to its gates
read_verilog [dict get $runs $slice]/layout/final.v
read_verilog [dict get $runs $top]/layout/final.v
link_design -hier $top

read_spef [dict get $runs $top]/parasitics/$corner.spef
foreach instance $instances {
    read_spef -path $instance [dict get $runs $slice]/parasitics/$corner.spef
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# port delays from the register that the top's sign-off chose, as sign-off counts them
source $project/scripts/port_delays.tcl
::port_delays::read_references [dict get $runs $top]/timing/$mode/$corner
read_sdc $project/constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]
if {!$::port_delays::folded} {
    error "flat timing: no port delay was counted from sign-off's reference register in $mode at $corner"
}

# the slice's memories carry the same typical-only derates as in its own constraints
set slice_memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $slice_memories
set_timing_derate -late -cell_delay 1.10 $slice_memories
set_timing_derate -late -cell_check 1.10 $slice_memories

# paths between registers and memories across the hierarchy, and the top's port paths
proc worst {side from to} {
    set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
}
set registers [all_registers -clock_pins]
set captures [all_registers -data_pins]
set setup [worst max $registers $captures]
set hold [worst min $registers $captures]
if {$setup eq "inf" || $hold eq "inf"} {
    error "flat timing: no path between registers in $mode at $corner"
}
puts [format "flat %-5s %-4s setup_wns_ps %8.1f hold_wns_ps %8.1f between registers" $mode $corner $setup $hold]

# port paths, each side's worst of the three kinds with its ends
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach side {max min} {
    set best ""
    foreach {from to} [list $inputs $captures $registers $outputs $inputs $outputs] {
        set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$best eq ""} {
        error "flat timing: no port path in $mode at $corner"
    }
    set port_$side $best
}
set port_setup [lindex $port_max 0]
set port_hold [lindex $port_min 0]
puts [format "flat %-5s %-4s ports setup %8.1f ps hold %8.1f ps, worst %s -> %s and %s -> %s" $mode $corner \
    $port_setup $port_hold {*}[lrange $port_max 1 2] {*}[lrange $port_min 1 2]]
# the worst paths that leave the slices (result beats into the reorder buffer) and that enter them
# (packet and table buses), which the offset between the slices' registers and the top's sets
foreach {label pins} {from_slices {u_slice*/res_*} into_slices {u_slice*/pkt_* u_slice*/tbl_*}} {
    foreach {side name} {max setup min hold} {
        set paths [find_timing_paths -path_delay $side -through [get_pins $pins] -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts "flat $mode $corner $label $name: no path"
            continue
        }
        set path [lindex $paths 0]
        puts [format "flat %-5s %-4s %-11s %-5s %8.1f ps %s -> %s" $mode $corner $label $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay max -slack_max 0 -group_path_count 50 -format end -digits 1
report_checks -path_delay min -slack_max 0 -group_path_count 50 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
if {$setup < 0 || $hold < 0 || $port_setup < 0 || $port_hold < 0} {
    exit 1
}
