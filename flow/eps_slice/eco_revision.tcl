source $::env(SCRIPTS_DIR)/load.tcl
set trial [expr {[info exists ::env(ECO_TRIAL_STAGE)] && $::env(ECO_TRIAL_STAGE) ne ""}]
if {$trial} {
    load_design $::env(ECO_TRIAL_STAGE).odb $::env(ECO_TRIAL_STAGE).sdc
} else {
    load_design 5_route_base.odb 5_route.sdc
}
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# every cell of the base, fill and ties included, to show that the revision changes wiring alone
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {!$trial} {
    global_route -start_incremental
}

set touched [dict create]

# registers go by the names that synthesis gives the RTL's, with the brackets escaped as in the base
proc register {name {bit ""}} {
    if {$bit ne ""} {
        set name "$name\\\[$bit\\\]"
    }
    return "$name\$_DFF_P_"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the base database"
    }
    return $inst
}

proc register_output {name {bit ""}} {
    [[find_inst [register $name $bit]] findITerm QN] getNet
}

proc bits {first last} {
    set range {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend range $bit
    }
    return $range
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# every net whose pins change is routed again
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

# unused spares by group, as the base laid them out
set unused [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> group]} {
        dict lappend unused $group $inst
    }
}
set used {}

# the unused spare of a type nearest a point, from the groups named in order
proc take {groups master point} {
    lassign $point x y
    foreach group $groups {
        set best NULL
        set best_distance 0
        foreach inst [dict get $::unused $group] {
            if {[[$inst getMaster] getName] ne $master} continue
            lassign [centre [list $inst]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best ne "NULL"} {
            dict set ::unused $group [lsearch -all -inline -not -exact [dict get $::unused $group] $best]
            lappend ::used $best
            $best setDoNotTouch 0
            return $best
        }
    }
    error "no unused $master spare in $groups"
}

proc driver_point {nets} {
    centre [lmap net $nets {[$net getFirstOutput] getInst}]
}

# a spare gate on pin and net pairs, driving a new net of the given name; the spare nearest the
# inputs' drivers, or the point given
proc gate {groups master name inputs {point ""}} {
    set nets [lmap {pin net} $inputs {set net}]
    if {$point eq ""} {
        set point [driver_point $nets]
    }
    set inst [take $groups $master $point]
    foreach {pin net} $inputs {
        attach $inst $pin $net
    }
    set output [odb::dbNet_create [ord::get_db_block] $name]
    attach $inst Y $output
    puts "eco: $name on [$inst getName] ($master)"
    return $output
}

set flavor ASAP7_75t_SL
set selection stage2

# the clock gate above a clock net, through the tree's buffers: the tree builder may hang a gate's
# flip-flops on several leaf buffers
proc clock_gate {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

# bits 24:20 of each bank's control register, stage 1
# each takes a spare flip-flop of its bank, already behind the bank's clock gate and in a scan chain, so
# only D and the loads of QN change
set bank_fields {}
for {set bank 0} {$bank < 4} {incr bank} {
    set old_flops [lmap bit [bits 0 19] {find_inst [register u_bank$bank.control $bit]}]
    set clock [[[lindex $old_flops 0] findITerm CLK] getNet]
    set macro [find_inst u_bank$bank.u_ctrl.u_macro]
    set outputs {}
    foreach bit [bits 20 24] {
        set flop [take bank$bank SDFHx1_ASAP7_75t_R [centre $old_flops]]
        if {[clock_gate [[$flop findITerm CLK] getNet]] ne [clock_gate $clock]} {
            error "[$flop getName] is not behind the clock gate of bank $bank's control register"
        }
        set read [[$macro findITerm "rd_out\[$bit\]"] getNet]
        if {$read eq "NULL"} {
            set read [odb::dbNet_create $block u_bank${bank}_control_read_$bit]
            attach $macro "rd_out\[$bit\]" $read
        }
        attach $flop D $read
        lappend outputs [[$flop findITerm QN] getNet]
        puts "eco: bank $bank control bit $bit on [$flop getName]"
    }
    lappend bank_fields $outputs
}

# every flip-flop is an SDFH with only QN, so each register output below is the inverted bit
set fields [concat $bank_fields [list [lmap bit [bits 20 24] {register_output u_table.write_control $bit}]]]

# source of the fetched word, one-hot: a bank while the bypass is off, else the staged word
# each select register takes one new load, an inverter, so that the word select already on it keeps
# its speed: it is stage 2's worst path
set bypass [gate $selection INVx2_$flavor eco_bypass [list A [register_output u_context.r1_bypass]]]
set not_bypass [gate $selection INVx2_$flavor eco_not_bypass [list A $bypass]]
set bank_low [gate $selection INVx2_$flavor eco_bank_low [list A [register_output u_context.r1_bank 0]]]
set not_bank_low [gate $selection INVx2_$flavor eco_not_bank_low [list A $bank_low]]
set bank_high [gate $selection INVx2_$flavor eco_bank_high [list A [register_output u_context.r1_bank 1]]]
set not_bank_high [gate $selection INVx2_$flavor eco_not_bank_high [list A $bank_high]]
set source_select [list \
    [gate $selection AND3x2_$flavor eco_source_0 [list A $not_bypass B $not_bank_high C $not_bank_low]] \
    [gate $selection AND3x2_$flavor eco_source_1 [list A $not_bypass B $not_bank_high C $bank_low]] \
    [gate $selection AND3x2_$flavor eco_source_2 [list A $not_bypass B $bank_high C $not_bank_low]] \
    [gate $selection AND3x2_$flavor eco_source_3 [list A $not_bypass B $bank_high C $bank_low]] \
    $bypass]

# per source and mask bit, no skip: the flag or that mask bit is 0
set no_skip {}
foreach word $fields name {bank0 bank1 bank2 bank3 written} {
    set flag [lindex $word 0]
    set entry {}
    for {set type 0} {$type < 4} {incr type} {
        lappend entry [gate $selection OR2x2_$flavor eco_no_skip_${name}_$type [list A $flag B [lindex $word [expr {$type + 1}]]]]
    }
    lappend no_skip $entry
}

# the same for the fetched word
set fetched_no_skip {}
lassign $source_select select0 select1 select2 select3 select_written
for {set type 0} {$type < 4} {incr type} {
    lassign [lmap entry $no_skip {lindex $entry $type}] source0 source1 source2 source3 source_written
    set upper [gate $selection AO222x2_$flavor eco_no_skip_${type}_upper \
        [list A1 $select2 A2 $source2 B1 $select3 B2 $source3 C1 $select_written C2 $source_written]]
    lappend fetched_no_skip [gate $selection AO221x2_$flavor eco_no_skip_$type \
        [list A1 $select0 A2 $source0 B1 $select1 B2 $source1 C $upper]]
}

# payload type, one-hot
# the type is held far from stage 2: a strong inverter beside each of its flip-flops drives the long
# wire, and the complement is made again at the far end
set type_low [gate type INVx3_$flavor eco_type_low [list A [register_output u_context.r1_payload_type 0]]]
set type_high [gate type INVx3_$flavor eco_type_high [list A [register_output u_context.r1_payload_type 1]]]
set not_type_low [gate $selection INVx2_$flavor eco_not_type_low [list A $type_low]]
set not_type_high [gate $selection INVx2_$flavor eco_not_type_high [list A $type_high]]
set type_select [list \
    [gate $selection NOR2x2_$flavor eco_type_0 [list A $type_high B $type_low]] \
    [gate $selection NOR2x2_$flavor eco_type_1 [list A $type_high B $not_type_low]] \
    [gate $selection NOR2x2_$flavor eco_type_2 [list A $not_type_high B $type_low]] \
    [gate $selection NOR2x2_$flavor eco_type_3 [list A $not_type_high B $not_type_low]]]

# skip = issue and no "no skip" at the payload type, as the AND of two halves, which the length
# gates take; the type comes in at the last gate, since it arrives last
lassign $type_select type0 type1 type2 type3
lassign $fetched_no_skip fetched0 fetched1 fetched2 fetched3
set skip_low [gate $selection AOI22x1_$flavor eco_skip_low [list A1 $type0 A2 $fetched0 B1 $type1 B2 $fetched1]]
set skip_high [gate $selection AOI221x1_$flavor eco_skip_high \
    [list A1 $type2 A2 $fetched2 B1 $type3 B2 $fetched3 C [register_output u_context.r1_issue]]]

# length bits 5:0 of the selected word, forced to 0 on a skip
# each bit is cut where the word select ends, found back from r2_control's D pin through inverters
# and buffers: every use of the fetched length lies behind that net. Where the net carries the
# inverted bit a skip forces it to 1; where it carries the true bit, as the repair left some bits, the
# gate forces its complement between two spare inverters
for {set bit 0} {$bit < 6} {incr bit} {
    set net [[[find_inst [register u_context.r2_control $bit]] findITerm D] getNet]
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[llength $inputs] != 1 || ![regexp {^(INV|BUF|HB)} $master]} break
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex $inputs 0] getNet]
    }

    # loads far from the cut take a gate of their own, so that the near ones, which lead on to the
    # offset and field-insert logic of stage 2, see no long wire behind the new gate
    set point [centre [list [$driver getInst]]]
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre [list [$iterm getInst]]] x y
        if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) > 15000} {
            lappend far $iterm
        } else {
            lappend near $iterm
        }
    }
    if {![llength $near]} {
        set near $far
        set far {}
    }
    set complement $net
    if {!$inverted} {
        set complement [gate $selection INVx2_$flavor eco_length_${bit}_not [list A $net] $point]
    }
    set gated [gate $selection AO21x2_$flavor eco_length_$bit [list A1 $skip_low A2 $skip_high B $complement] $point]
    if {!$inverted} {
        set gated [gate $selection INVx2_$flavor eco_length_${bit}_true [list A $gated] $point]
    }
    foreach iterm $near {
        attach [$iterm getInst] [[$iterm getMTerm] getName] $gated
    }

    # an inverter or buffer behind the gate hands its far loads to a spare twin, since the new gate
    # leaves it no time for a long wire
    foreach iterm $near {
        set repeater [$iterm getInst]
        if {![regexp {^(INV|BUF)} [[$repeater getMaster] getName] -> kind]} continue
        set output [[lindex [lmap t [$repeater getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet]
        set here [centre [list $repeater]]
        set moved {}
        foreach load [$output getITerms] {
            if {![$load isInputSignal]} continue
            lassign [centre [list [$load getInst]]] x y
            if {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) > 15000} {
                lappend moved $load
            }
        }
        if {![llength $moved]} continue
        set master [expr {$kind eq "INV" ? "INVx2_$flavor" : "BUFx4_$flavor"}]
        set twin [gate $selection $master eco_length_${bit}_[string tolower $kind] [list A $gated] $here]
        foreach load $moved {
            attach [$load getInst] [[$load getMTerm] getName] $twin
        }
        puts "eco: length bit $bit, [llength $moved] far loads of [$repeater getName] on a spare twin"
    }
    if {[llength $far]} {
        set gated [gate $selection AO21x2_$flavor eco_length_${bit}_far [list A1 $skip_low A2 $skip_high B $complement] $point]
        if {!$inverted} {
            set gated [gate $selection INVx2_$flavor eco_length_${bit}_far_true [list A $gated] $point]
        }
        foreach iterm $far {
            attach [$iterm getInst] [[$iterm getMTerm] getName] $gated
        }
    }
    puts "eco: length bit $bit cut at [$net getName] ([expr {$inverted ? "inverted" : "true"}]), [llength $near] near and [llength $far] far loads"
}

# a used spare keeps no input on its tie
foreach inst $used {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [regexp {^spare_.*_low$} [$net getName]]} {
            error "[$inst getName] still has [[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}

# spares used and left, by group and type
set used_count [dict create]
foreach inst $used {
    regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> group
    dict incr used_count "$group [[$inst getMaster] getName]"
}
set report [open $::env(REPORTS_DIR)/eco_spares.txt w]
puts $report [format "%-8s %-24s %5s %5s" group type used left]
foreach group [lsort [dict keys $unused]] {
    set left [dict create]
    foreach inst [dict get $unused $group] {
        dict incr left [[$inst getMaster] getName]
    }
    foreach key [lsort [dict keys $used_count "$group *"]] {
        set master [lindex $key 1]
        if {![dict exists $left $master]} {
            dict set left $master 0
        }
    }
    foreach master [lsort [dict keys $left]] {
        set count 0
        if {[dict exists $used_count "$group $master"]} {
            set count [dict get $used_count "$group $master"]
        }
        puts $report [format "%-8s %-24s %5d %5d" $group $master $count [dict get $left $master]]
    }
}
close $report
puts "eco: [llength $used] spares used, [dict size $touched] nets routed again"

if {$trial} {
    # trial on an unrouted base: the new connections on estimated wires
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts [format "eco: placement wires, setup %.1f ps" [worst_slack -max]]
    report_checks -path_delay max -through [get_nets eco_length_*] -format full_clock_expanded
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    puts [format "eco: global route wires, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
    report_checks -path_delay max -through [get_nets eco_length_*] -format full_clock_expanded
    report_checks -path_delay min -through [get_nets eco_length_*]
    write_db $::env(RESULTS_DIR)/eco_trial.odb
    exit
}

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect
check_placement

# cells against the base, fill included
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $base_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $base_cells $name] base_master base_location
    if {[[$inst getMaster] getName] ne $base_master} {
        dict incr counts resized
    }
    if {[$inst getLocation] ne $base_location} {
        dict incr counts moved
    }
}
dict for {name entry} $base_cells {
    if {![dict exists $now $name]} {
        dict incr counts removed
    }
}
puts "eco: cells against the base: [join [lmap {key value} $counts {list $key $value}] {, }]"
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts resized] || [dict get $counts moved]} {
    error "eco: the revision changed cells of the base"
}

# timing on the router's own extraction, for the log; sign-off's wires decide
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
puts [format "eco: router's wires, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -through [get_nets eco_length_*] -format full_clock_expanded
report_checks -path_delay min -through [get_nets eco_length_*]

write_db $::env(RESULTS_DIR)/5_route.odb
