# timing on extracted wires at each corner, and a repair round on the routed design for whatever the
# estimates before routing missed
proc extracted_timing {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    list [worst_slack -max] [worst_slack -min]
}

set_propagated_clock [all_clocks]
lassign [extracted_timing] setup hold
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup $hold]

# sign-off's extraction read the top's worst path 7 to 14 ps slower than this one, so the round aims
# above zero by a margin of the level's own
set margin $::env(ECO_SETUP_MARGIN)
if {$setup < $margin || $hold < 0} {
    global_route -start_incremental
    repair_timing_helper -setup_margin $margin
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
    lassign [extracted_timing] setup hold
    puts [format "after the repair round: setup %.1f ps, hold %.1f ps" $setup $hold]
}
