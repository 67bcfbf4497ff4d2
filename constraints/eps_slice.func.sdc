# the layout is closed at the 1.15 GHz grade; each grade's sign-off configuration names its own period
set clk_period 869
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en low, so every scan flop and clock gate takes functional data
set_case_analysis 0 [get_ports scan_en]
# scan_mode low, as in every functional cycle
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories with a typical view only
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

# drive and load at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# budgets of the top's four instances, from flat timing of the top
source [file join [file dirname [info script]] eps_slice.budgets.tcl]

# packet interface
set packet_inputs [get_ports {pkt_valid pkt_head[*] pkt_slot[*] pkt_payload_type[*] pkt_ttl[*] pkt_tc[*] pkt_entropy[*] pkt_error[*]}]
set_input_delay {*}$outside -max $pkt_in_max $packet_inputs
set_input_delay {*}$outside -min $pkt_in_min $packet_inputs
set_output_delay {*}$outside -max $pkt_ready_out_max [get_ports pkt_ready]
set_output_delay {*}$outside -min $pkt_ready_out_min [get_ports pkt_ready]

# result interface; the result words also pass the reorder multiplexer and meet a memory's setup outside
set result_outputs [get_ports {res_valid res_slot[*] res_last res_len[*] res_error[*] res_tc[*] res_payload_type[*] res_data[*] res_credit}]
set_output_delay {*}$outside -max $res_out_max $result_outputs
set_output_delay {*}$outside -min $res_out_min $result_outputs
set_input_delay {*}$outside -max $res_ready_in_max [get_ports res_ready]
set_input_delay {*}$outside -min $res_ready_in_min [get_ports res_ready]

# table interface
set table_inputs [get_ports {tbl_wstrobe tbl_word[*] tbl_wdata[*] tbl_commit tbl_addr[*]}]
set_input_delay {*}$outside -max $tbl_in_max $table_inputs
set_input_delay {*}$outside -min $tbl_in_min $table_inputs
set_output_delay {*}$outside -max $tbl_done_out_max [get_ports tbl_done]
set_output_delay {*}$outside -min $tbl_done_out_min [get_ports tbl_done]

# reset and scan
set_input_delay {*}$outside -max $rst_in_max [get_ports rst_n]
set_input_delay {*}$outside -min $rst_in_min [get_ports rst_n]
set_input_delay {*}$outside -max $scan_in_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $scan_in_min [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 680 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
set_output_delay {*}$outside -max 680 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
