# power of each cell of one level from the layout, extraction, typical corner and workload activity
# of the sign-off run in POWER_RUN

set run $::env(POWER_RUN)
set level $::env(POWER_LEVEL)
set output $::env(POWER_OUTPUT)
set platform $::env(PLATFORM_DIR)
set memories {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}

# typical libraries of every threshold, then the memories and, at the top, the slice's view
foreach flavor {RVT LVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}_TT_nldm_*.lib*] 0]
    }
}
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}
if {[info exists ::env(POWER_SLICE_LIB)]} {
    read_liberty $::env(POWER_SLICE_LIB)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
if {[info exists ::env(POWER_SLICE_LEF)]} {
    read_lef $::env(POWER_SLICE_LEF)
}

# the layout as sign-off exported it, and its extraction
read_def $run/layout/final.def
read_spef $run/parasitics/TT.spef

# every port as the limits give it: driven by a BUFx4 with a sharp edge, 5 fF on each output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load 5.0 [all_outputs]

# activity of each pin and port, in transitions per second and duty; the run writes it as a Tcl
# file that applies itself, and it is read here as data
set activity [dict create]
set file [open $run/activity/activity.tcl]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $file
if {![dict size $activity]} {
    error "power: no activity in $run/activity/activity.tcl"
}
puts [format "power: %d activities read from %s" [dict size $activity] $run/activity/activity.tcl]

proc activity_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}

# densities are given per nanosecond
set_cmd_units -time ns
set per_unit 1e-9
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
    set name [activity_name $pin]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * $per_unit}] -duty $duty
        incr annotated
    } elseif {[$pin net] ne "NULL"} {
        incr missing
    }
}
foreach port [get_ports *] {
    set name [activity_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
        incr annotated
    }
}
puts "power: $annotated pins and ports annotated, $missing connected pins without an activity"

set scene [sta::cmd_scene]
set table [open $output w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set powers [dict create]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    dict set powers [get_full_name $inst] [list [get_property $inst ref_name] {*}[lrange [sta::instance_power $inst $scene] 0 2]]
}

# flip-flops again with every pin but the clock still, which leaves the internal power of the clock
# pin; that pin's energy depends on the states of the others, so each keeps its duty
set flops {}
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || ![regexp {^(SDF|DFF)} [get_property $cell name]]} continue
    lappend flops $inst
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK" || [$pin net] eq "NULL"} continue
        set name [activity_name $pin]
        set duty [expr {[dict exists $activity $name] ? [lindex [dict get $activity $name] 1] : 0.5}]
        set_power_activity -pins $pin -density 0 -duty $duty
    }
}
set clock_pin [dict create]
foreach inst $flops {
    dict set clock_pin [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}
puts "power: [llength $flops] flip-flops timed again with only the clock moving"

set total 0.0
dict for {name figures} $powers {
    set pin [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0.0}]
    puts $table [join [list [string map {\\ {}} $name] {*}$figures $pin] \t]
    set total [expr {$total + [::tcl::mathop::+ {*}[lrange $figures 1 3]]}]
}
close $table
puts [format "power: %s cells %.4f mW in %d instances" $level [expr {$total * 1e3}] [dict size $powers]]
