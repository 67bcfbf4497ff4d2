// each clock pin of the macro runs only in cycles whose enable is high: wclk with write_enable, a
// superset of the cycles with we high, and rclk with read_enable, a superset of those with re high;
// both come from registered state, and test_enable (scan_en) opens both gates
module eps_regfile_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read_enable,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  eps_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  eps_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
