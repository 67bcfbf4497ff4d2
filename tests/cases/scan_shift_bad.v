// chain 1 runs through a clock gate that is closed in shift, because its test enable is tied low
module scan_shift_bad (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire chain0_first;
  wire chain0_second;
  wire chain0_third;
  wire chain1_first;
  wire chain1_second;
  wire gated_clk;
  wire scan_in_0_buffered;

  BUFx2_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]), .Y(scan_in_0_buffered));
  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in_0_buffered), .QN(chain0_first));
  SDFHx1_ASAP7_75t_L chain0_1 (.CLK(clk), .D(chain0_first), .SE(scan_en), .SI(chain0_first), .QN(chain0_second));
  SDFHx1_ASAP7_75t_SL chain0_2 (.CLK(clk), .D(chain0_second), .SE(scan_en), .SI(chain0_second), .QN(chain0_third));
  BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(chain0_third), .Y(scan_out[0]));

  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(gated_clk), .D(chain1_first), .SE(scan_en), .SI(chain1_first), .QN(chain1_second));
  INVx1_ASAP7_75t_R scan_out_1_inverter (.A(chain1_second), .Y(scan_out[1]));
endmodule
