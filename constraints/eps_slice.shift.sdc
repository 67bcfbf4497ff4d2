create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_mode high for the whole scan test; scan_en stays free so that its tree is timed
set_case_analysis 1 [get_ports scan_mode]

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

# every port
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# the top's shortest paths into the slice and out of it are the functional mode's
source [file join [file dirname [info script]] eps_slice.budgets.tcl]
set_input_delay {*}$outside -min $pkt_in_min [get_ports {pkt_valid pkt_head[*] pkt_slot[*] pkt_payload_type[*] pkt_ttl[*] pkt_tc[*] pkt_entropy[*] pkt_error[*]}]
set_input_delay {*}$outside -min $tbl_in_min [get_ports {tbl_wstrobe tbl_word[*] tbl_wdata[*] tbl_commit tbl_addr[*]}]
set_input_delay {*}$outside -min $res_ready_in_min [get_ports res_ready]
set_input_delay {*}$outside -min $rst_in_min [get_ports rst_n]
# rst_n reaches the slice through the top's reset bypass, after the top's own shift budget
set_input_delay {*}$outside -max $rst_in_shift_max [get_ports rst_n]
set_input_delay {*}$outside -min $scan_in_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min $pkt_ready_out_min [get_ports pkt_ready]
set_output_delay {*}$outside -min $res_out_min [get_ports {res_valid res_slot[*] res_last res_len[*] res_error[*] res_tc[*] res_payload_type[*] res_data[*] res_credit}]
set_output_delay {*}$outside -min $tbl_done_out_min [get_ports tbl_done]
