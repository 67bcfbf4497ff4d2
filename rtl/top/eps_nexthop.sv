module eps_nexthop (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic        lookup,
  input  logic [9:0]  lookup_index,
  output logic        skip,
  output logic [10:0] entry,
  input  logic        load,
  input  logic [9:0]  load_index,
  input  logic [63:0] load_data,
  output logic        pending
);

  logic [9:0]       pending_index;
  logic [63:0]      pending_data;
  logic [4:0]       age;
  logic             write;
  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_data;
  logic [3:0]       bank_enable;
  logic             bypass_q;
  logic [1:0]       bank_q;

  // pending write
  eps_gated_register #(
    .WIDTH (74)
  ) u_pending (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       ({load_index, load_data}),
    .q       ({pending_index, pending_data})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (load) begin
      pending <= 1'b1;
    end else if (write) begin
      pending <= 1'b0;
    end
  end

  // cycles since acceptance, held at 16
  always_ff @(posedge clk) begin
    if (load) begin
      age <= '0;
    end else if (pending && !age[4]) begin
      age <= age + 5'd1;
    end
  end

  assign skip = pending && age[4];
  assign write = pending && !(lookup && lookup_index[1:0] == pending_index[1:0]);

  // bank ports
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_read[b] = lookup && lookup_index[1:0] == 2'(b);
    assign bank_write[b] = write && pending_index[1:0] == 2'(b);
    assign bank_address[b] = bank_write[b] ? pending_index[9:2] : lookup_index[9:2];
    // clock enable from registers alone: the bank of the descriptor buffer's head, whenever a head is
    // there, or the write that pending owes the bank
    assign bank_enable[b] = lookup_valid && lookup_index[1:0] == 2'(b) || pending && pending_index[1:0] == 2'(b);
  end

  eps_sram_256x64 u_nexthop0 (
    .clk          (clk),
    .clock_enable (bank_enable[0]),
    .test_enable  (scan_en),
    .ce           (bank_read[0] || bank_write[0]),
    .we           (bank_write[0]),
    .addr         (bank_address[0]),
    .wdata        (pending_data),
    .rdata        (bank_data[0])
  );

  eps_sram_256x64 u_nexthop1 (
    .clk          (clk),
    .clock_enable (bank_enable[1]),
    .test_enable  (scan_en),
    .ce           (bank_read[1] || bank_write[1]),
    .we           (bank_write[1]),
    .addr         (bank_address[1]),
    .wdata        (pending_data),
    .rdata        (bank_data[1])
  );

  eps_sram_256x64 u_nexthop2 (
    .clk          (clk),
    .clock_enable (bank_enable[2]),
    .test_enable  (scan_en),
    .ce           (bank_read[2] || bank_write[2]),
    .we           (bank_write[2]),
    .addr         (bank_address[2]),
    .wdata        (pending_data),
    .rdata        (bank_data[2])
  );

  eps_sram_256x64 u_nexthop3 (
    .clk          (clk),
    .clock_enable (bank_enable[3]),
    .test_enable  (scan_en),
    .ce           (bank_read[3] || bank_write[3]),
    .we           (bank_write[3]),
    .addr         (bank_address[3]),
    .wdata        (pending_data),
    .rdata        (bank_data[3])
  );

  // bypass
  always_ff @(posedge clk) begin
    bypass_q <= pending && pending_index == lookup_index;
    bank_q <= lookup_index[1:0];
  end

  // bits 63:11 are reserved and never read
  assign entry = bypass_q ? pending_data[10:0] : bank_data[bank_q][10:0];

endmodule
