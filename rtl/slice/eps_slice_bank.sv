module eps_slice_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         control_enable,
  input  logic         control_ce,
  input  logic         control_we,
  input  logic [7:0]   control_addr,
  input  logic [31:0]  control_wdata,
  input  logic         data_enable,
  input  logic         data_ce,
  input  logic         data_we,
  input  logic [7:0]   data_addr,
  input  logic [255:0] data_wdata,
  input  logic         control_load,
  input  logic         data_load,
  output logic [19:0]  control,
  output logic [255:0] data
);

  logic [127:0] low_read;
  logic [31:0]  control_read;
  logic [127:0] high_read;
  logic         control_clk;
  logic         low_clk;
  logic         high_clk;
  logic [127:0] data_low;
  logic [127:0] data_high;

  // entry bytes 0 to 15
  eps_sram_256x128 u_data_lo (
    .clk          (clk),
    .clock_enable (data_enable),
    .test_enable  (scan_en),
    .ce           (data_ce),
    .we           (data_we),
    .addr         (data_addr),
    .wdata        (data_wdata[127:0]),
    .rdata        (low_read)
  );

  eps_sram_256x32 u_ctrl (
    .clk          (clk),
    .clock_enable (control_enable),
    .test_enable  (scan_en),
    .ce           (control_ce),
    .we           (control_we),
    .addr         (control_addr),
    .wdata        (control_wdata),
    .rdata        (control_read)
  );

  // entry bytes 16 to 31
  eps_sram_256x128 u_data_hi (
    .clk          (clk),
    .clock_enable (data_enable),
    .test_enable  (scan_en),
    .ce           (data_ce),
    .we           (data_we),
    .addr         (data_addr),
    .wdata        (data_wdata[255:128]),
    .rdata        (high_read)
  );

  // control register, stage 1
  // bits 31:20 of the word stay in the macro and are not read back
  eps_clock_gate u_gate_control (
    .clk          (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    control <= control_read[19:0];
  end

  // data register, stage 2
  eps_clock_gate u_gate_low (
    .clk          (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  eps_clock_gate u_gate_high (
    .clk          (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    data_low <= low_read;
  end

  always_ff @(posedge high_clk) begin
    data_high <= high_read;
  end

  assign data = {data_high, data_low};

endmodule
