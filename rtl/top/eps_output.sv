module eps_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  output logic [5:0]   head_pointer,
  input  logic         head_complete,
  input  logic [15:0]  head_sideband,
  output logic         read_first,
  output logic         read_last,
  output logic         first_read_enable,
  output logic         last_read_enable,
  input  logic [511:0] first_data,
  input  logic [511:0] last_data,
  output logic [511:0] hdr_data,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic         hdr_sop,
  output logic         hdr_eop,
  output logic [7:0]   hdr_len,
  output logic [2:0]   hdr_error,
  output logic [2:0]   hdr_tc,
  output logic [1:0]   hdr_payload_type
);

  logic              first_sent;
  logic              two_beats;
  logic [2:0]        occupancy;
  logic              read;
  logic              read_q;
  logic [17:0]       read_sideband_q;
  logic [511:0]      beat_data;
  logic [1:0]        queue_count;
  logic [2:0]        write_slot;
  logic [2:0]        read_slot;
  logic [2:0][511:0] queue_data;
  logic [2:0][17:0]  queue_sideband;
  logic [511:0]      head_data;
  logic [17:0]       head_beat_sideband;
  logic              load;
  logic              pop;

  // read issue
  assign two_beats = head_sideband[7:5] == 3'd0 && head_sideband[15:8] > 8'd64;
  assign occupancy = {1'b0, queue_count} + {2'd0, read_q};
  assign read = head_complete && occupancy < 3'd3;
  assign read_first = read && two_beats && !first_sent;
  assign read_last = read && !(two_beats && !first_sent);

  // reorder read clock enables, from the read pointer's registers alone (slot head_pointer, beat
  // first_sent, with the slot's complete flag and sideband): the half of the next beat to be read when
  // its slot is complete, whether or not the queue has room or hdr_ready is high
  assign first_read_enable = head_complete && two_beats && !first_sent;
  assign last_read_enable = head_complete && !(two_beats && !first_sent);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= '0;
      first_sent <= 1'b0;
      read_q <= 1'b0;
    end else begin
      read_q <= read;
      if (read_first) begin
        first_sent <= 1'b1;
      end else if (read_last) begin
        first_sent <= 1'b0;
        head_pointer <= head_pointer + 6'd1;
      end
    end
  end

  // start and end flags, then the slot sideband
  always_ff @(posedge clk) begin
    read_sideband_q <= {!first_sent, !(two_beats && !first_sent), head_sideband};
  end

  // output queue
  assign beat_data = read_sideband_q[16] ? last_data : first_data;

  for (genvar i = 0; i < 3; i++) begin : g_queue
    for (genvar g = 0; g < 4; g++) begin : g_group
      eps_gated_register #(
        .WIDTH (128)
      ) u_data (
        .clk     (clk),
        .enable  (read_q && write_slot[i]),
        .scan_en (scan_en),
        .d       (beat_data[128*g +: 128]),
        .q       (queue_data[i][128*g +: 128])
      );
    end

    eps_gated_register #(
      .WIDTH (18)
    ) u_sideband (
      .clk     (clk),
      .enable  (read_q && write_slot[i]),
      .scan_en (scan_en),
      .d       (read_sideband_q),
      .q       (queue_sideband[i])
    );
  end

  assign load = !hdr_valid || hdr_ready;
  assign pop = load && queue_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      write_slot <= 3'b001;
      read_slot <= 3'b001;
    end else begin
      queue_count <= queue_count + 2'(read_q) - 2'(pop);
      if (read_q) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (pop) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
    end
  end

  always_comb begin
    head_data = '0;
    head_beat_sideband = '0;
    for (int i = 0; i < 3; i++) begin
      head_data = head_data | ({512{read_slot[i]}} & queue_data[i]);
      head_beat_sideband = head_beat_sideband | ({18{read_slot[i]}} & queue_sideband[i]);
    end
  end

  // header output register, gated to keep the load on hdr_ready small
  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_valid <= 1'b0;
    end else if (load) begin
      hdr_valid <= queue_count != 2'd0;
    end
  end

  // one gate for every four bytes, so that each gate drives its flops without a tree below it and
  // its clock comes little ahead of theirs; hdr_ready reaches the westmost gate across the strip
  for (genvar g = 0; g < 16; g++) begin : g_header
    eps_gated_register #(
      .WIDTH (32)
    ) u_data (
      .clk     (clk),
      .enable  (pop),
      .scan_en (scan_en),
      .d       (head_data[32*g +: 32]),
      .q       (hdr_data[32*g +: 32])
    );
  end

  eps_gated_register #(
    .WIDTH (18)
  ) u_header_sideband (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .d       (head_beat_sideband),
    .q       ({hdr_sop, hdr_eop, hdr_len, hdr_error, hdr_tc, hdr_payload_type})
  );

endmodule
