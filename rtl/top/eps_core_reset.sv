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
    .rst_n_sync (sync_rst_n),
    .released   ()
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
  eps_test_mux u_core_bypass (
    .test_mode  (scan_mode),
    .test_value (!rst_n),
    .func_value (reset_q),
    .value      (core_reset)
  );

  // one register here and one in the slice
  always_ff @(posedge clk) begin
    slice_rst_n_q <= !core_reset;
  end

  eps_test_mux u_slice_bypass (
    .test_mode  (scan_mode),
    .test_value (rst_n),
    .func_value (slice_rst_n_q),
    .value      (slice_rst_n)
  );

endmodule
