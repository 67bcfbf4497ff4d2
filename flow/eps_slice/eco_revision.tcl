source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# base cells, to count what the revision adds, resizes and moves
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set added {}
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

proc add_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lappend ::added $inst
    return $inst
}

# every net whose pins change is routed again
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

# a new gate on pin and net pairs, driving a new net of the given name; Verilog keeps cell and net
# names apart, so the cell takes a suffix
proc gate {master name inputs} {
    set inst [add_cell $master ${name}_gate]
    foreach {pin net} $inputs {
        attach $inst $pin $net
    }
    set output [odb::dbNet_create [ord::get_db_block] $name]
    attach $inst Y $output
    return $output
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

# new cells start at a point and are legalized together later
proc place_at {nets point} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {$inst in $::added && [$inst getPlacementStatus] eq "NONE"} {
                $inst setLocation {*}$point
                $inst setPlacementStatus PLACED
            }
        }
    }
}

# the new gates are of the fastest threshold, since they add a stage to stage 2's worst path
set flavor ASAP7_75t_SL

# bits 24:20 of each bank's control register, stage 1
# the new flip-flops hang on the bank's gated clock leaf beside its bits 19:0 and join the scan chain
# that already runs through them, between two of those bits
set bank_fields {}
for {set bank 0} {$bank < 4} {incr bank} {
    set old_flops [lmap bit [bits 0 19] {find_inst [register u_bank$bank.control $bit]}]
    set clock [[[lindex $old_flops 0] findITerm CLK] getNet]
    set scan_enable [[[lindex $old_flops 0] findITerm SE] getNet]
    foreach inst $old_flops {
        if {[[$inst findITerm CLK] getNet] ne $clock} {
            error "bank $bank control flip-flops are on more than one clock net"
        }
    }

    set next NULL
    foreach inst $old_flops {
        foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] in $old_flops} {
                set next $inst
            }
        }
    }
    if {$next eq "NULL"} {
        error "no scan link between two control flip-flops of bank $bank"
    }
    set chain [[$next findITerm SI] getNet]
    set flop_master [[[lindex $old_flops end] getMaster] getName]

    set macro [find_inst u_bank$bank.u_ctrl.u_macro]
    set outputs {}
    for {set bit 20} {$bit <= 24} {incr bit} {
        set flop [add_cell $flop_master [register u_bank$bank.control $bit]]
        set read [[$macro findITerm "rd_out\[$bit\]"] getNet]
        if {$read eq "NULL"} {
            set read [odb::dbNet_create $block u_bank${bank}_control_read_$bit]
            attach $macro "rd_out\[$bit\]" $read
        }
        attach $flop D $read
        attach $flop CLK $clock
        attach $flop SE $scan_enable
        attach $flop SI $chain
        set chain [odb::dbNet_create $block u_bank${bank}_control_$bit]
        attach $flop QN $chain
        lappend outputs $chain
        $flop setLocation {*}[centre $old_flops]
        $flop setPlacementStatus PLACED
    }
    attach $next SI $chain
    puts "eco: bank $bank bits 24:20 in the scan chain ahead of [$next getName]"
    lappend bank_fields $outputs
}

# every flip-flop is an SDFH with only QN, so each register output below is the inverted bit
set fields [concat $bank_fields [list [lmap bit [bits 20 24] {register_output u_table.write_control $bit}]]]

# source of the fetched word, one-hot: a bank while the bypass is off, else the staged word
# each select register takes one new load, an inverter, so that the word select already on it keeps
# its speed: it is stage 2's worst path
set bypass [gate INVx2_$flavor eco_bypass [list A [register_output u_context.r1_bypass]]]
set not_bypass [gate INVx2_$flavor eco_not_bypass [list A $bypass]]
set bank_low [gate INVx2_$flavor eco_bank_low [list A [register_output u_context.r1_bank 0]]]
set not_bank_low [gate INVx2_$flavor eco_not_bank_low [list A $bank_low]]
set bank_high [gate INVx2_$flavor eco_bank_high [list A [register_output u_context.r1_bank 1]]]
set not_bank_high [gate INVx2_$flavor eco_not_bank_high [list A $bank_high]]
set source_select [list \
    [gate AND3x2_$flavor eco_source_0 [list A $not_bypass B $not_bank_high C $not_bank_low]] \
    [gate AND3x2_$flavor eco_source_1 [list A $not_bypass B $not_bank_high C $bank_low]] \
    [gate AND3x2_$flavor eco_source_2 [list A $not_bypass B $bank_high C $not_bank_low]] \
    [gate AND3x2_$flavor eco_source_3 [list A $not_bypass B $bank_high C $bank_low]] \
    $bypass]

# per source and mask bit, no skip: the flag or that mask bit is 0
set no_skip {}
foreach word $fields name {bank0 bank1 bank2 bank3 written} {
    set flag [lindex $word 0]
    set entry {}
    for {set type 0} {$type < 4} {incr type} {
        lappend entry [gate OR2x2_$flavor eco_no_skip_${name}_$type [list A $flag B [lindex $word [expr {$type + 1}]]]]
    }
    lappend no_skip $entry
}

# the same for the fetched word
set fetched_no_skip {}
lassign $source_select select0 select1 select2 select3 select_written
for {set type 0} {$type < 4} {incr type} {
    lassign [lmap entry $no_skip {lindex $entry $type}] source0 source1 source2 source3 source_written
    set upper [gate AO222x2_$flavor eco_no_skip_${type}_upper \
        [list A1 $select2 A2 $source2 B1 $select3 B2 $source3 C1 $select_written C2 $source_written]]
    lappend fetched_no_skip [gate AO221x2_$flavor eco_no_skip_$type \
        [list A1 $select0 A2 $source0 B1 $select1 B2 $source1 C $upper]]
}

# payload type, one-hot
# the type is held far from stage 2: a strong inverter beside each of its flip-flops drives the long
# wire, and the complement is made again at the far end
set type_low [gate INVx3_$flavor eco_type_low [list A [register_output u_context.r1_payload_type 0]]]
set type_high [gate INVx3_$flavor eco_type_high [list A [register_output u_context.r1_payload_type 1]]]
set not_type_low [gate INVx2_$flavor eco_not_type_low [list A $type_low]]
set not_type_high [gate INVx2_$flavor eco_not_type_high [list A $type_high]]
set type_select [list \
    [gate NOR2x2_$flavor eco_type_0 [list A $type_high B $type_low]] \
    [gate NOR2x2_$flavor eco_type_1 [list A $type_high B $not_type_low]] \
    [gate NOR2x2_$flavor eco_type_2 [list A $not_type_high B $type_low]] \
    [gate NOR2x2_$flavor eco_type_3 [list A $not_type_high B $not_type_low]]]

# skip = issue and no "no skip" at the payload type, as the AND of two halves, which the length
# gates take; the type comes in at the last gate, since it arrives last
lassign $type_select type0 type1 type2 type3
lassign $fetched_no_skip fetched0 fetched1 fetched2 fetched3
set skip_low [gate AOI22x1_$flavor eco_skip_low [list A1 $type0 A2 $fetched0 B1 $type1 B2 $fetched1]]
set skip_high [gate AOI221x1_$flavor eco_skip_high \
    [list A1 $type2 A2 $fetched2 B1 $type3 B2 $fetched3 C [register_output u_context.r1_issue]]]

# length bits 5:0 of the selected word, forced to 0 on a skip
# each bit is cut where the word select ends, found back from r2_control's D pin through inverters
# and buffers: every use of the fetched length lies behind that net, which carries the inverted bit
# in this netlist, so a skip forces it to 1
set length_drivers {}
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
    if {!$inverted} {
        error "length bit $bit is cut at [$net getName], which carries the true bit"
    }
    lappend length_drivers [$driver getInst]

    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set gated [gate AO21x2_$flavor eco_length_$bit [list A1 $skip_low A2 $skip_high B $net]]
    foreach iterm $loads {
        attach [$iterm getInst] [[$iterm getMTerm] getName] $gated
    }
    place_at [list $gated] [centre [list [$driver getInst]]]
    puts "eco: length bit $bit cut at [$net getName], [llength $loads] loads"
}

# starting points: the type inverters beside the type, the "no skip" gates beside their sources, the
# rest beside the word select
foreach bit {0 1} net [list $type_low $type_high] {
    place_at [list $net] [centre [list [find_inst [register u_context.r1_payload_type $bit]]]]
}
foreach entry $no_skip word $fields {
    place_at $entry [centre [lmap net $word {[$net getFirstOutput] getInst}]]
}
set selection [centre $length_drivers]
foreach type {0 1 2 3} {
    place_at [list [$block findNet eco_no_skip_${type}_upper]] $selection
}
place_at [concat $source_select $type_select $fetched_no_skip [list $not_bypass $bank_low $not_bank_low \
    $bank_high $not_bank_high $not_type_low $not_type_high $skip_low $skip_high]] $selection
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "[$inst getName] has no starting point"
    }
}

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $added] cells added, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# cells against the base, fill aside
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -glob $::env(FILL_CELLS) $master] >= 0} continue
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $base_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $base_cells $name] base_master base_location
    if {$master ne $base_master} {
        dict incr counts resized
    }
    if {[$inst getLocation] ne $base_location} {
        dict incr counts moved
    }
}
dict for {name entry} $base_cells {
    if {![dict exists $now $name] && [lsearch -glob $::env(FILL_CELLS) [lindex $entry 0]] < 0} {
        dict incr counts removed
    }
}
puts "eco: cells against the base: [join [lmap {key value} $counts {list $key $value}] {, }]"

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

write_db $::env(RESULTS_DIR)/5_route.odb
