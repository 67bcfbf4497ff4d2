module eps_slice_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         wstrobe,
  input  logic [3:0]   word,
  input  logic [31:0]  wdata,
  input  logic         commit,
  input  logic [9:0]   addr,
  input  logic         control_written,
  input  logic [3:0]   stage1_bank,
  input  logic [7:0]   read_row,
  output logic         write_valid,
  output logic         control_pending,
  output logic         starve,
  output logic [9:0]   write_entry,
  output logic [31:0]  write_control,
  output logic [255:0] write_data,
  output logic [3:0]   data_ce,
  output logic [3:0]   data_we,
  output logic [31:0]  data_addr,
  output logic [3:0]   data_enable,
  output logic         done
);

  logic [8:0]       stage_load;
  logic [8:0][31:0] staged;
  logic             low_clk;
  logic             high_clk;
  logic             control_clk;
  logic [127:0]     write_low;
  logic [127:0]     write_high;
  logic             data_pending;
  logic [3:0]       write_bank;
  logic             data_write;
  logic             remaining;
  logic [4:0]       wait_count;

  // staging words
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      stage_load[i] = wstrobe & (word == 4'(i));
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_staged
    logic        word_clk;
    logic [31:0] value;

    eps_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= wdata;
    end

    assign staged[i] = value;
  end

  // pending-write register
  // its contents stay after the writes, because a bypassed read may still take them in stages 2 and 3
  eps_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  eps_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  eps_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge low_clk) begin
    write_low <= staged[3:0];
  end

  always_ff @(posedge high_clk) begin
    write_high <= staged[7:4];
  end

  always_ff @(posedge control_clk) begin
    write_control <= staged[8];
    write_entry <= addr;
  end

  assign write_data = {write_high, write_low};

  // data macro pins
  assign write_bank = 4'b0001 << write_entry[1:0];
  assign data_write = data_pending & ~|(stage1_bank & write_bank);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      data_ce[b] = stage1_bank[b] | data_pending & write_bank[b];
      data_we[b] = data_write & write_bank[b];
      if (data_we[b]) begin
        data_addr[8*b +: 8] = write_entry[9:2];
      end else begin
        data_addr[8*b +: 8] = read_row;
      end
    end
  end

  // data macro clock enables, from registers alone: the stage-1 read of the bank, or the data write
  // that data_pending owes it
  assign data_enable = stage1_bank | {4{data_pending}} & write_bank;

  // write progress
  assign write_valid = control_pending | data_pending;
  assign remaining = control_pending & ~control_written | data_pending & ~data_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_pending <= 1'b0;
      data_pending <= 1'b0;
      done <= 1'b0;
    end else begin
      control_pending <= commit | control_pending & ~control_written;
      data_pending <= commit | data_pending & ~data_write;
      done <= write_valid & ~remaining;
    end
  end

  // starve once the register has waited 16 cycles
  always_ff @(posedge clk) begin
    if (commit) begin
      wait_count <= 5'd0;
    end else if (write_valid & ~wait_count[4]) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign starve = write_valid & wait_count[4];

endmodule
