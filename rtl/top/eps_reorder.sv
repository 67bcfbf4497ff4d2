module eps_reorder (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [3:0]        res_valid,
  input  logic [3:0]        res_last,
  input  logic [3:0][5:0]   res_slot,
  input  logic [3:0][7:0]   res_len,
  input  logic [3:0][2:0]   res_error,
  input  logic [3:0][2:0]   res_tc,
  input  logic [3:0][1:0]   res_payload_type,
  input  logic [3:0][511:0] res_data,
  output logic [3:0]        res_ready,
  input  logic [5:0]        head_slot,
  output logic              head_complete,
  output logic [15:0]       head_sideband,
  input  logic              read_first,
  input  logic              read_last,
  input  logic              first_read_enable,
  input  logic              last_read_enable,
  output logic [511:0]      first_data,
  output logic [511:0]      last_data
);

  logic [3:0]        first_valid_q;
  logic [3:0]        last_valid_q;
  logic [3:0][5:0]   slot_q;
  logic [3:0][15:0]  sideband_q;
  logic [3:0]        blocked_q;
  logic [3:0]        first_candidate;
  logic [3:0]        last_candidate;
  logic [3:0]        first_grant;
  logic [3:0]        last_grant;
  logic              first_write;
  logic              last_write;
  logic [5:0]        first_slot;
  logic [5:0]        last_slot;
  logic [15:0]       last_sideband;
  logic [511:0]      first_wdata;
  logic [511:0]      last_wdata;
  logic              closing_q;
  logic [5:0]        closing_slot_q;
  logic [63:0]       complete;
  logic [63:0][15:0] sideband;
  logic [15:0]       closing_sideband_q;
  logic [5:0]        next_slot;
  logic              closing_head;
  logic              closing_next;
  logic              first_write_enable;
  logic              last_write_enable;

  // result inputs, all but the data, with valid split by half
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid_q <= '0;
      last_valid_q <= '0;
    end else begin
      first_valid_q <= res_valid & ~res_last;
      last_valid_q <= res_valid & res_last;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= res_slot;
    for (int s = 0; s < 4; s++) begin
      sideband_q[s] <= {res_len[s], res_error[s], res_tc[s], res_payload_type[s]};
    end
  end

  // a granted slice shows its next beat here two cycles later
  assign first_candidate = first_valid_q & ~blocked_q;
  assign last_candidate = last_valid_q & ~blocked_q;

  eps_write_arbiter u_first_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (first_candidate),
    .grant   (first_grant)
  );

  eps_write_arbiter u_last_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (last_candidate),
    .grant   (last_grant)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      res_ready <= '0;
      blocked_q <= '0;
    end else begin
      res_ready <= first_grant | last_grant;
      blocked_q <= first_grant | last_grant | res_ready;
    end
  end

  // write muxes, res_data straight from the slices
  assign first_write = |first_grant;
  assign last_write = |last_grant;

  always_comb begin
    first_slot = '0;
    last_slot = '0;
    last_sideband = '0;
    first_wdata = '0;
    last_wdata = '0;
    for (int s = 0; s < 4; s++) begin
      first_slot = first_slot | ({6{first_grant[s]}} & slot_q[s]);
      last_slot = last_slot | ({6{last_grant[s]}} & slot_q[s]);
      last_sideband = last_sideband | ({16{last_grant[s]}} & sideband_q[s]);
      first_wdata = first_wdata | ({512{first_grant[s]}} & res_data[s]);
      last_wdata = last_wdata | ({512{last_grant[s]}} & res_data[s]);
    end
  end

  // a last write closes its slot in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      closing_q <= 1'b0;
    end else begin
      closing_q <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    closing_slot_q <= last_slot;
    closing_sideband_q <= last_sideband;
  end

  // the sideband is written with the complete flag, the first cycle the output stage reads it
  for (genvar k = 0; k < 64; k++) begin : g_sideband
    eps_gated_register #(
      .WIDTH (16)
    ) u_sideband (
      .clk     (clk),
      .enable  (closing_q && closing_slot_q == 6'(k)),
      .scan_en (scan_en),
      .d       (closing_sideband_q),
      .q       (sideband[k])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= '0;
    end else begin
      for (int k = 0; k < 64; k++) begin
        if (closing_q && closing_slot_q == 6'(k)) begin
          complete[k] <= 1'b1;
        end else if (read_last && head_slot == 6'(k)) begin
          complete[k] <= 1'b0;
        end
      end
    end
  end

  // head slot copy, to start the read decision from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      next_slot <= 6'd1;
    end else if (read_last) begin
      next_slot <= next_slot + 6'd1;
    end
  end

  assign closing_head = closing_q && closing_slot_q == head_slot;
  assign closing_next = closing_q && closing_slot_q == next_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_complete <= 1'b0;
    end else if (read_last) begin
      head_complete <= complete[next_slot] || closing_next;
    end else if (closing_head) begin
      head_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      head_sideband <= closing_next ? closing_sideband_q : sideband[next_slot];
    end else if (closing_head) begin
      head_sideband <= closing_sideband_q;
    end
  end

  // write clock enables, from registers alone: a half's clock runs when a registered candidate of
  // that half asks for it, which is exactly the cycle of its write
  assign first_write_enable = |first_candidate;
  assign last_write_enable = |last_candidate;

  // macros 0 to 7 hold first beats, 8 to 15 last beats
  eps_regfile_64x64 u_rob0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (first_write_enable),
    .we           (first_write),
    .waddr        (first_slot),
    .wdata        (first_wdata[63:0]),
    .read_enable  (first_read_enable),
    .re           (read_first),
    .raddr        (head_slot),
    .rdata        (first_data[63:0])
  );

  eps_regfile_64x64 u_rob1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (first_write_enable),
    .we           (first_write),
    .waddr        (first_slot),
    .wdata        (first_wdata[127:64]),
    .read_enable  (first_read_enable),
    .re           (read_first),
    .raddr        (head_slot),
    .rdata        (first_data[127:64])
  );

  eps_regfile_64x64 u_rob2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (first_write_enable),
    .we           (first_write),
    .waddr        (first_slot),
    .wdata        (first_wdata[191:128]),
    .read_enable  (first_read_enable),
    .re           (read_first),
    .raddr        (head_slot),
    .rdata        (first_data[191:128])
  );

  eps_regfile_64x64 u_rob3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (first_write_enable),
    .we           (first_write),
    .waddr        (first_slot),
    .wdata        (first_wdata[255:192]),
    .read_enable  (first_read_enable),
    .re           (read_first),
    .raddr        (head_slot),
    .rdata        (first_data[255:192])
  );

  eps_regfile_64x64 u_rob4 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (first_write_enable),
    .we           (first_write),
    .waddr        (first_slot),
    .wdata        (first_wdata[319:256]),
    .read_enable  (first_read_enable),
    .re           (read_first),
    .raddr        (head_slot),
    .rdata        (first_data[319:256])
  );

  eps_regfile_64x64 u_rob5 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (first_write_enable),
    .we           (first_write),
    .waddr        (first_slot),
    .wdata        (first_wdata[383:320]),
    .read_enable  (first_read_enable),
    .re           (read_first),
    .raddr        (head_slot),
    .rdata        (first_data[383:320])
  );

  eps_regfile_64x64 u_rob6 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (first_write_enable),
    .we           (first_write),
    .waddr        (first_slot),
    .wdata        (first_wdata[447:384]),
    .read_enable  (first_read_enable),
    .re           (read_first),
    .raddr        (head_slot),
    .rdata        (first_data[447:384])
  );

  eps_regfile_64x64 u_rob7 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (first_write_enable),
    .we           (first_write),
    .waddr        (first_slot),
    .wdata        (first_wdata[511:448]),
    .read_enable  (first_read_enable),
    .re           (read_first),
    .raddr        (head_slot),
    .rdata        (first_data[511:448])
  );

  eps_regfile_64x64 u_rob8 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (last_write_enable),
    .we           (last_write),
    .waddr        (last_slot),
    .wdata        (last_wdata[63:0]),
    .read_enable  (last_read_enable),
    .re           (read_last),
    .raddr        (head_slot),
    .rdata        (last_data[63:0])
  );

  eps_regfile_64x64 u_rob9 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (last_write_enable),
    .we           (last_write),
    .waddr        (last_slot),
    .wdata        (last_wdata[127:64]),
    .read_enable  (last_read_enable),
    .re           (read_last),
    .raddr        (head_slot),
    .rdata        (last_data[127:64])
  );

  eps_regfile_64x64 u_rob10 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (last_write_enable),
    .we           (last_write),
    .waddr        (last_slot),
    .wdata        (last_wdata[191:128]),
    .read_enable  (last_read_enable),
    .re           (read_last),
    .raddr        (head_slot),
    .rdata        (last_data[191:128])
  );

  eps_regfile_64x64 u_rob11 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (last_write_enable),
    .we           (last_write),
    .waddr        (last_slot),
    .wdata        (last_wdata[255:192]),
    .read_enable  (last_read_enable),
    .re           (read_last),
    .raddr        (head_slot),
    .rdata        (last_data[255:192])
  );

  eps_regfile_64x64 u_rob12 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (last_write_enable),
    .we           (last_write),
    .waddr        (last_slot),
    .wdata        (last_wdata[319:256]),
    .read_enable  (last_read_enable),
    .re           (read_last),
    .raddr        (head_slot),
    .rdata        (last_data[319:256])
  );

  eps_regfile_64x64 u_rob13 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (last_write_enable),
    .we           (last_write),
    .waddr        (last_slot),
    .wdata        (last_wdata[383:320]),
    .read_enable  (last_read_enable),
    .re           (read_last),
    .raddr        (head_slot),
    .rdata        (last_data[383:320])
  );

  eps_regfile_64x64 u_rob14 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (last_write_enable),
    .we           (last_write),
    .waddr        (last_slot),
    .wdata        (last_wdata[447:384]),
    .read_enable  (last_read_enable),
    .re           (read_last),
    .raddr        (head_slot),
    .rdata        (last_data[447:384])
  );

  eps_regfile_64x64 u_rob15 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (last_write_enable),
    .we           (last_write),
    .waddr        (last_slot),
    .wdata        (last_wdata[511:448]),
    .read_enable  (last_read_enable),
    .re           (read_last),
    .raddr        (head_slot),
    .rdata        (last_data[511:448])
  );

endmodule
