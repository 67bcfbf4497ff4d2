# the layout is closed at the 1.15 GHz grade; each grade's sign-off configuration names its own period
set clk_period 869
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en low, so every scan flop and clock gate takes functional data
set_case_analysis 0 [get_ports scan_en]
# scan_mode low, so resets come from their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories with a typical view only
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

# drive and load at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# descriptor interface
set descriptor_inputs [get_ports {desc_valid desc_nh_index[*] desc_payload_type[*] desc_ttl[*] desc_tc[*] desc_entropy[*]}]
set_input_delay {*}$outside -max 380 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 380 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# header interface
set header_outputs [get_ports {hdr_data[*] hdr_valid hdr_sop hdr_eop hdr_len[*] hdr_error[*] hdr_tc[*] hdr_payload_type[*]}]
set_output_delay {*}$outside -max 430 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs
set_input_delay {*}$outside -max 430 [get_ports hdr_ready]
set_input_delay {*}$outside -min 0 [get_ports hdr_ready]

# scan ports, idle in this mode
set_input_delay {*}$outside -max 380 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# core reset
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asserted asynchronously at its synchronizer: bound the wire to one core cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# its assertion has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# register port
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max 2000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# register reset
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# reg_rst_n is asserted asynchronously at its synchronizer: bound the wire to one register cycle
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# its assertion has no hold relation to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossings
# requests, acknowledge and busy cross through two-flop synchronizers; the fields stay unchanged while
# they cross and are read no earlier than two cycles after the request reaches its first stage, so
# every path between the clocks is bounded to two core cycles instead of timed between unrelated edges
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
