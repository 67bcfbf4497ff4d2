// the macro's clock pin runs only in cycles whose clock_enable is high; the enable is a superset of
// the cycles with ce high and comes from registered state, and test_enable (scan_en) opens the gate
module eps_sram_256x32 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  logic macro_clk;

  eps_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
