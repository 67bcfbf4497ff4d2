// the macro enable is gated by the reset pin, which the check must refuse
module macro_reset_bad (clk, rst_n, req, addr, wdata, rdata);
  input clk;
  input rst_n;
  input req;
  input [7:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;
  wire req_q;
  wire req_qn;
  wire enable;

  DFFHQNx1_ASAP7_75t_R req_reg (.CLK(clk), .D(req), .QN(req_qn));
  INVx1_ASAP7_75t_R req_inv (.A(req_qn), .Y(req_q));
  AND2x2_ASAP7_75t_R enable_gate (.A(req_q), .B(rst_n), .Y(enable));
  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule
