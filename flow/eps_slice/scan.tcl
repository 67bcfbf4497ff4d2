source $::env(COMMON_DIR)/scan_stitch.tcl
source $::env(LEVEL_DIR)/spares.tcl

set block [ord::get_db_block]
set flops [scan_flops]

# eight sectors fanned out from the scan pins at the south edge
set pins {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        lappend pins [bterm_point $bterm]
    }
}
set origin [list [expr {[::tcl::mathop::+ {*}[lmap p $pins {lindex $p 0}]] / [llength $pins]}] \
    [microns [[$block getCoreArea] yMin]]]
set chains [sector_chains $flops $origin {0 1} 8 10]

set stitched 0
for {set index 0} {$index < 8} {incr index} {
    set chain [keep_synchronizers [lindex $chains $index]]
    set last [link_chain [chain_input "scan_in\[$index\]"] $chain]
    chain_output "scan_out\[$index\]" $last
    chain_report "scan_out\[$index\]" $chain
    incr stitched [llength $chain]
}
if {$stitched != [llength $flops]} {
    error "stitched $stitched of [llength $flops] scan flip-flops"
}

# each bank's spare flip-flops share a chain with its control bits, so that a revision that takes them
# keeps the scan order
for {set bank 0} {$bank < 4} {incr bank} {
    set control_chains {}
    set spare_chains {}
    for {set index 0} {$index < 8} {incr index} {
        foreach inst [lindex $chains $index] {
            if {[string match "u_bank$bank.control*" [$inst getName]]} {
                lappend control_chains $index
            } elseif {[string match "spare_bank${bank}_*" [$inst getName]]} {
                lappend spare_chains $index
            }
        }
    }
    set control_chains [lsort -unique $control_chains]
    set spare_chains [lsort -unique $spare_chains]
    puts "scan: bank $bank control bits in chains $control_chains, spares in $spare_chains"
    foreach index $spare_chains {
        if {$index ni $control_chains} {
            error "spare flip-flops of bank $bank in chain $index, which holds none of its control bits"
        }
    }
}
