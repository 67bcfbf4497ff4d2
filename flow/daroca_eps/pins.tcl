source $::env(COMMON_DIR)/pins.tcl

# south edge in the packet modifier's order: header bytes 0 to 63, sideband, descriptor; the
# descriptor takes the last 94 um, under the next-hop banks at the east end of the slice row
set width [microns [[[ord::get_db_block] getDieArea] xMax]]
place_edge_pins {hdr_data} south M5 6.0 [expr {$width - 130.0}]
place_edge_pins {hdr_valid hdr_ready hdr_sop hdr_eop hdr_len hdr_error hdr_tc hdr_payload_type} south M5 [expr {$width - 126.0}] [expr {$width - 106.0}]
place_edge_pins {desc_valid desc_ready desc_nh_index desc_payload_type desc_ttl desc_tc desc_entropy} south M5 [expr {$width - 100.0}] [expr {$width - 6.0}]

# register port, level with the strip
place_edge_pins {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata} west M4 4.0 96.0

# scan, level with the strip
place_edge_pins {scan_en scan_mode scan_in scan_out} east M4 4.0 96.0

# clock and reset over the channel between slices 1 and 2, where the clock trunk runs down on M7
set middle [expr {$width / 2.0}]
place_edge_pins {clk} north M7 $middle $middle
place_edge_pins {rst_n} north M7 [expr {$middle + 2.0}] [expr {$middle + 2.0}]

check_all_pins_placed
