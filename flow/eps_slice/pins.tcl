source $::env(COMMON_DIR)/pins.tcl

# all pins on the south edge: table port towards the register port, packet port towards the
# dispatcher, result bytes in the order of the reorder pairs, clock and result control in the middle
set south {
    tbl_done tbl_wstrobe tbl_commit tbl_word tbl_addr tbl_wdata
    res_data[0:255]
    clk rst_n res_valid res_ready res_last res_credit res_slot res_len res_error res_tc res_payload_type
    res_data[256:511]
    pkt_valid pkt_ready pkt_head pkt_slot pkt_payload_type pkt_ttl pkt_tc pkt_entropy pkt_error
    scan_en scan_mode scan_in scan_out
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set begin [expr {double([$core xMin]) / $dbu + 1.0}]
set end [expr {double([$core xMax]) / $dbu - 1.0}]
place_edge_pins $south south M5 $begin $end
check_all_pins_placed
