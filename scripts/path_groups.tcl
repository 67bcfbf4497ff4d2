# worst setup at SS and hold at FF of each path group, on sign-off's netlists and extracted wires, with
# port delays counted as sign-off counts them; one session for each level and corner, because several
# corners in one session mix their clock latencies

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set top daroca_eps
set slice eps_slice
set instances {u_slice0 u_slice1 u_slice2 u_slice3}

if {![info exists ::env(GROUPS_LEVEL)]} {
    set failed 0
    foreach level {eps_slice daroca_eps flat} {
        foreach corner {SS FF} {
            set ::env(GROUPS_LEVEL) $level
            set ::env(GROUPS_CORNER) $corner
            if {[catch {exec [info nameofexecutable] -exit -no_init -threads 8 $script 2>@1} output]} {
                puts "FAIL path groups $level $corner: [lindex [split $output \n] end]"
                set failed 1
            }
            foreach line [split $output \n] {
                if {[string match "group *" $line]} {
                    puts $line
                }
            }
        }
    }
    exit $failed
}

set level $::env(GROUPS_LEVEL)
set corner $::env(GROUPS_CORNER)
set platform /opt/orfs/flow/platforms/asap7
set runs [dict create $top $::env(GROUPS_RUN_$top) $slice $::env(GROUPS_RUN_$slice)]

# libraries of the corner
foreach flavor {LVT RVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}_${corner}_nldm_*.lib*] 0]
    }
}
foreach memory {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
if {$level eq $top} {
    set view [dict create SS slow FF fast]
    read_liberty $::env(GROUPS_SLICE_VIEWS)/${slice}_[dict get $view $corner].lib
}

# netlists and wires as sign-off read them
if {$level eq "flat"} {
    read_verilog [dict get $runs $slice]/layout/final.v
    read_verilog [dict get $runs $top]/layout/final.v
    link_design -hier $top
    read_spef [dict get $runs $top]/parasitics/$corner.spef
    foreach instance $instances {
        read_spef -path $instance [dict get $runs $slice]/parasitics/$corner.spef
    }
    set sdc $project/constraints/$top.func.sdc
} else {
    read_verilog [dict get $runs $level]/layout/final.v
    link_design $level
    read_spef [dict get $runs $level]/parasitics/$corner.spef
    set sdc $project/constraints/$level.func.sdc
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# port delays from the register that the level's sign-off chose, as sign-off counts them
source $project/scripts/port_delays.tcl
::port_delays::read_references [dict get $runs [expr {$level eq $slice ? $slice : $top}]]/timing/func/$corner
read_sdc $sdc
set_propagated_clock [all_clocks]
if {!$::port_delays::folded} {
    error "path groups: no port delay was counted from sign-off's reference register at $corner"
}
if {$level eq "flat"} {
    set slice_memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
    set_timing_derate -early -cell_delay 0.90 $slice_memories
    set_timing_derate -late -cell_delay 1.10 $slice_memories
    set_timing_derate -late -cell_check 1.10 $slice_memories
}

proc cells_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set found [concat $found [get_cells -quiet $pattern]]
    }
    return $found
}


# one line a group: the worst path of the corner's check
set check [expr {$corner eq "SS" ? "max" : "min"}]
proc group {name args} {
    global check corner level
    set paths [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "group %-10s %-2s %-32s   none" $level $corner $name]
        return
    }
    set path [lindex $paths 0]
    puts [format "group %-10s %-2s %-32s %8.1f ps  %s -> %s" $level $corner $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# groups of one slice, under a prefix where the slice is an instance
proc slice_groups {prefix label} {
    set control [get_cells -quiet "${prefix}u_bank*.u_ctrl.u_macro"]
    group "${label}decode" -from [cells_of [list "${prefix}u_context.r3_*"]] -to $control
    group "${label}stage2" -from [cells_of [list "${prefix}u_context.r1_*" "${prefix}u_bank*" "${prefix}u_pending*" \
        "${prefix}u_table.write_control*" "${prefix}spare_bank*"]] \
        -to [cells_of [list "${prefix}u_context.r2_*"]]
}

group all
if {$level eq $slice} {
    slice_groups "" ""
    group "pkt inputs" -from [get_ports pkt_*]
    group "tbl inputs" -from [get_ports tbl_*]
    group "res_ready input" -from [get_ports res_ready]
    group "res outputs" -to [get_ports res_*]
    group "res_valid" -to [get_ports res_valid]
    group "pkt_ready tbl_done outputs" -to [get_ports {pkt_ready tbl_done}]
} else {
    set reorder [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
    set nexthop [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
    group "descriptor inputs" -from [get_ports desc_*]
    group "desc_ready output" -to [get_ports desc_ready]
    group "hdr_ready" -from [get_ports hdr_ready]
    group "header outputs" -to [get_ports hdr_*]
    group "hdr_data\[229\]" -to [get_ports {hdr_data[229]}]
    group "result beats to reorder" -to $reorder
    group "reorder reads" -from $reorder
    group "next-hop memories" -to $nexthop
    foreach instance $instances {
        if {$level eq "flat"} {
            slice_groups "$instance/" "$instance "
        }
        group "$instance pkt" -through [get_pins $instance/pkt_*]
        group "$instance tbl" -through [get_pins $instance/tbl_*]
        group "$instance res out" -through [get_pins $instance/res_*]
        group "$instance res_ready" -through [get_pins $instance/res_ready]
    }
}
