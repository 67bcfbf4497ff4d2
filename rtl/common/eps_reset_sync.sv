// the two ordinary flops after the synchronizer make assertion as well as
// release land on a clock edge, so no flop sees the reset change mid-cycle;
// released is high only while rst_n and every stage are high, so it falls with
// rst_n and rises on the edge at which rst_n_sync rises
module eps_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync,
  output logic released
);

  logic meta;
  logic sync;
  logic pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  always_ff @(posedge clk) begin
    pipe <= sync;
    rst_n_sync <= pipe;
  end

  assign released = rst_n && sync && pipe && rst_n_sync;

endmodule
