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
            if {[catch {exec [info nameofexecutable] -exit -no_init -threads 8 $script 2>@1} output]} {
                set failed 1
            }
            foreach line [split $output \n] {
                if {[string match "flat *" $line]} {
                    puts $line
                }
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

read_sdc $project/constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]

# the slice's memories carry the same typical-only derates as in its own constraints
set slice_memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $slice_memories
set_timing_derate -late -cell_delay 1.10 $slice_memories
set_timing_derate -late -cell_check 1.10 $slice_memories

# paths between registers and memories, across the hierarchy; the top's port paths are timed by its
# sign-off against the mean clock arrival as a figure, which a reference register here cannot give
# (for hdr_data[229] in run r38, -1.8 ps here against sign-off's +60.7 ps), so they are reported only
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
puts [format "flat %-5s %-4s ports setup %8.1f ps hold %8.1f ps, judged by the top's sign-off" $mode $corner \
    [worst_slack -max] [worst_slack -min]]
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
if {$setup < 0 || $hold < 0} {
    exit 1
}
