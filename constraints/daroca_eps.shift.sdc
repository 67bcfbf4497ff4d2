create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_mode high for the whole scan test; scan_en stays free so that its tree is timed
set_case_analysis 1 [get_ports scan_mode]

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

# core clock ports
set outside [at_mean_arrival clk]
# chains 0 to 15 shift on clk, chain 16 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {rst_n desc_valid desc_nh_index[*] desc_payload_type[*] desc_ttl[*] desc_tc[*] desc_entropy[*] hdr_ready scan_en scan_mode} $core_scan_in]]
set core_outputs [get_ports [concat {desc_ready hdr_data[*] hdr_valid hdr_sop hdr_eop hdr_len[*] hdr_error[*] hdr_tc[*] hdr_payload_type[*]} $core_scan_out]]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# register port
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# register port crossings
# a capture pulses both clocks from one tester edge, so hold between them is timed as within one clock;
# the request, acknowledge and busy still cross through their synchronizers, so setup between the clocks
# is bounded to one shift cycle
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
