module eps_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic core_reset,
  output logic slice_rst_n
);

  logic       sync_rst_n;
  logic [4:0] stretch;
  logic       reset_q;
  logic       slice_rst_n_q;

  eps_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (sync_rst_n)
  );

  // 32-cycle stretch
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      stretch <= '0;
    end else if (stretch != 5'd31) begin
      stretch <= stretch + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    reset_q <= !sync_rst_n || stretch != 5'd31;
  end

  // a scan capture takes the pin, never a shifted value
  assign core_reset = scan_mode ? !rst_n : reset_q;

  // one register here and one in the slice
  always_ff @(posedge clk) begin
    slice_rst_n_q <= !core_reset;
  end

  assign slice_rst_n = scan_mode ? rst_n : slice_rst_n_q;

endmodule
