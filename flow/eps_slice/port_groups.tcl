# the slice's ports by budget, as constraints/eps_slice.budgets.tcl names them; a group ending in _in
# holds inputs, any other outputs
set ::slice_port_groups {
    pkt_in {pkt_valid pkt_head[*] pkt_slot[*] pkt_payload_type[*] pkt_ttl[*] pkt_tc[*] pkt_entropy[*] pkt_error[*]}
    pkt_ready_out {pkt_ready}
    res_out {res_valid res_slot[*] res_last res_len[*] res_error[*] res_tc[*] res_payload_type[*] res_data[*] res_credit}
    res_ready_in {res_ready}
    tbl_in {tbl_wstrobe tbl_word[*] tbl_wdata[*] tbl_commit tbl_addr[*]}
    tbl_done_out {tbl_done}
    rst_in {rst_n}
    scan_in {scan_in[*]}
}

# the slice's own slack at each port with the port delays of every group at zero from the mean clock
# arrival, setup (max) or hold (min); a port delay moves it one for one, so the slack at a delay d is
# this less d for setup and this plus d for hold
proc zero_delay_slacks {side} {
    global slice_port_groups
    set outside [at_mean_arrival clk]
    foreach {group ports} $slice_port_groups {
        set targets [get_ports $ports]
        if {[string match *_in $group]} {
            set_input_delay {*}$outside -max 0 $targets
            set_input_delay {*}$outside -min 0 $targets
        } else {
            set_output_delay {*}$outside -max 0 $targets
            set_output_delay {*}$outside -min 0 $targets
        }
    }
    set found {}
    foreach {group ports} $slice_port_groups {
        foreach port [get_ports $ports] {
            set value [get_property $port slack_$side]
            if {$value ne "" && abs($value) < 1e6} {
                lappend found $group [get_full_name $port] $value
            }
        }
    }
    return $found
}
