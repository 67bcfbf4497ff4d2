source $::env(COMMON_DIR)/scan_stitch.tcl
source $::env(LEVEL_DIR)/spares.tcl

set block [ord::get_db_block]
set flops [scan_flops]

proc scan_flops_on {clock flops} {
    set on [registers_on_clock $clock]
    lmap inst $flops { expr {$inst in $on ? $inst : [continue]} }
}
set core_flops [scan_flops_on clk $flops]
set register_flops [scan_flops_on reg_clk $flops]
if {[llength $core_flops] + [llength $register_flops] != [llength $flops]} {
    error "[llength $flops] scan flip-flops, [llength $core_flops] on clk and [llength $register_flops] on reg_clk"
}

set slices [dict create]
foreach inst [macros_of eps_slice] {
    regexp {slice[^0-9]{0,3}([0-3])} [$inst getName] -> index
    dict set slices $index $inst
}

# sixteen sectors fanned out westward from the scan pins at the east edge
set pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
        lappend pins [bterm_point $bterm]
    }
}
set origin [list [microns [[$block getCoreArea] xMax]] \
    [expr {[::tcl::mathop::+ {*}[lmap p $pins {lindex $p 1}]] / [llength $pins]}]]
set chains [sector_chains $core_flops $origin {-1 0} 16 10]

# chain c runs from scan_in[c] through its share of the top's flip-flops into slice c/4, whose
# chains 2(c%4) and 2(c%4)+1 the netlist already joins, and back through the rest of its share to
# scan_out[c]; the slice is entered where the loop passes nearest its scan pins, so that the top's
# own scan ports keep a flip-flop near them
proc slice_entry {slices chain_index} {
    set slice [dict get $slices [expr {$chain_index / 4}]]
    iterm_point [$slice findITerm "scan_in\[[expr {2 * ($chain_index % 4)}]\]"]
}

# each chain takes the sector that passes nearest its slice's scan pins, nearest pairs first
set pairs {}
for {set chain_index 0} {$chain_index < 16} {incr chain_index} {
    set entry [slice_entry $slices $chain_index]
    for {set sector 0} {$sector < 16} {incr sector} {
        set nearest [::tcl::mathfunc::min {*}[lmap inst [lindex $chains $sector] {distance [centre $inst] $entry}]]
        lappend pairs [list $chain_index $sector $nearest]
    }
}
set sector_of [dict create]
set taken [dict create]
foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair chain_index sector
    if {[dict exists $sector_of $chain_index] || [dict exists $taken $sector]} continue
    dict set sector_of $chain_index $sector
    dict set taken $sector 1
}

set stitched 0
for {set chain_index 0} {$chain_index < 16} {incr chain_index} {
    set slice [dict get $slices [expr {$chain_index / 4}]]
    set pair [expr {$chain_index % 4}]
    set slice_in [$slice findITerm "scan_in\[[expr {2 * $pair}]\]"]
    set slice_out [$slice findITerm "scan_out\[[expr {2 * $pair + 1}]\]"]
    set chain [keep_synchronizers [lindex $chains [dict get $sector_of $chain_index]]]

    set entry [iterm_point $slice_in]
    set best 0
    for {set i 0} {$i < [llength $chain]} {incr i} {
        if {[distance [centre [lindex $chain $i]] $entry] < [distance [centre [lindex $chain $best]] $entry]} {
            set best $i
        }
    }
    if {[regexp {_sync\.meta} [[lindex $chain $best] getName]]} {
        incr best
    }
    set before [lrange $chain 0 $best]
    set after [lrange $chain [expr {$best + 1}] end]

    set start_net [$slice_in getNet]
    $slice_in disconnect
    $slice_in connect [link_chain $start_net $before]

    set port_net [$slice_out getNet]
    $slice_out disconnect
    set return_net [odb::dbNet_create $block "[$slice getName]_scan_out_[expr {2 * $pair + 1}]"]
    $slice_out connect $return_net
    set last [link_chain $return_net $after]
    set gate_point [iterm_point $slice_out]
    if {[llength $after]} {
        set gate_point [centre [lindex $after end]]
    }
    set gate [scan_buffer "scan_out_${chain_index}_gate" $gate_point $::scan_output_master]
    [$gate findITerm A] connect $last
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    if {[llength [$port_net getBTerms]]} {
        # sign-off wants a buffer, not logic, at each port that switches
        set gated_net [odb::dbNet_create $block "scan_out_${chain_index}_gated"]
        [$gate findITerm Y] connect $gated_net
        set buffer [scan_buffer "scan_out_${chain_index}_buffer" [bterm_point [lindex [$port_net getBTerms] 0]]]
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm Y] connect $port_net
    } else {
        [$gate findITerm Y] connect $port_net
    }
    chain_report "scan_out\[$chain_index\]" [concat $before $after]
    puts [format "  enters [$slice getName] after %d top flip-flops, %.0f um from its pins" \
        [llength $before] [distance [centre [lindex $before end]] $entry]]
    incr stitched [llength $chain]
}

# the reg_clk flip-flops form a chain of their own
set chain [keep_synchronizers [lindex [sector_chains $register_flops $origin {-1 0} 1 10] 0]]
chain_output "scan_out\[16\]" [link_chain [chain_input "scan_in\[16\]"] $chain]
chain_report "scan_out\[16\]" $chain
incr stitched [llength $chain]

if {$stitched != [llength $flops]} {
    error "stitched $stitched of [llength $flops] scan flip-flops"
}
