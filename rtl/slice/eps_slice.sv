module eps_slice #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         pkt_valid,
  input  logic [9:0]   pkt_head,
  input  logic [5:0]   pkt_slot,
  input  logic [1:0]   pkt_payload_type,
  input  logic [7:0]   pkt_ttl,
  input  logic [2:0]   pkt_tc,
  input  logic [19:0]  pkt_entropy,
  input  logic [2:0]   pkt_error,
  output logic         pkt_ready,
  output logic         res_valid,
  output logic [5:0]   res_slot,
  output logic         res_last,
  output logic [7:0]   res_len,
  output logic [2:0]   res_error,
  output logic [2:0]   res_tc,
  output logic [1:0]   res_payload_type,
  output logic [511:0] res_data,
  output logic         res_credit,
  input  logic         res_ready,
  input  logic         tbl_wstrobe,
  input  logic [3:0]   tbl_word,
  input  logic [31:0]  tbl_wdata,
  input  logic         tbl_commit,
  input  logic [9:0]   tbl_addr,
  output logic         tbl_done
);

  localparam int START_BITS = $clog2(WINDOW_BYTES + 1);
  localparam int WINDOW_BITS = WINDOW_BYTES * 8;

  logic rst_n_q;
  logic reset_n;

  logic        in_valid;
  logic [9:0]  in_head;
  logic [5:0]  in_slot;
  logic [1:0]  in_payload_type;
  logic [7:0]  in_ttl;
  logic [2:0]  in_tc;
  logic [19:0] in_entropy;
  logic [2:0]  in_error;

  logic        in_wstrobe;
  logic [3:0]  in_word;
  logic [31:0] in_wdata;
  logic        in_commit;
  logic [9:0]  in_addr;

  logic        waiting;
  logic [9:0]  head_entry;
  logic [5:0]  head_slot;
  logic [1:0]  head_payload_type;
  logic [7:0]  head_ttl;
  logic [2:0]  head_tc;
  logic [19:0] head_entropy;
  logic [2:0]  head_error;

  logic        hold;
  logic        pop;
  logic        push;
  logic        issue;
  logic [1:0]  bank;
  logic [7:0]  row;
  logic        bypass;
  logic [3:0]  control_ce;
  logic [3:0]  control_we;
  logic [31:0] control_addr;
  logic [3:0]  control_enable;
  logic        control_written;

  logic                   busy;
  logic                   go_on;
  logic [9:0]             next_entry;
  logic [2:0]             end_error;
  logic [7:0]             end_length;
  logic [5:0]             end_slot;
  logic [2:0]             end_tc;
  logic [1:0]             end_payload_type;
  logic [WINDOW_BITS-1:0] end_window;
  logic [3:0]             stage1_bank;
  logic [7:0]             read_row;
  logic [3:0]             stage2_bank;
  logic                   place;
  logic                   place_first;
  logic [4:0]             source;
  logic [START_BITS-1:0]  place_offset;
  logic [START_BITS-1:0]  place_start;
  logic [29:1]            fill_byte;
  logic [28:0]            insert_ttl;
  logic [28:0]            insert_tc;
  logic [28:0]            insert_label;
  logic [7:0]             place_ttl;
  logic [2:0]             place_tc;
  logic [19:0]            place_entropy;
  logic [WINDOW_BITS-1:0] place_window;
  logic [WINDOW_BITS-1:0] window_next;

  logic [3:0][19:0]  bank_control;
  logic [3:0][255:0] bank_data;
  logic [255:0]      entry_bytes;

  logic         room;
  logic         write_valid;
  logic         control_pending;
  logic         starve;
  logic [9:0]   write_entry;
  logic [31:0]  write_control;
  logic [255:0] write_data;
  logic [3:0]   data_ce;
  logic [3:0]   data_we;
  logic [31:0]  data_addr;
  logic [3:0]   data_enable;

  assign scan_out = 8'd0;

  // reset register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = scan_mode ? rst_n : rst_n_q;

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_wstrobe <= 1'b0;
      in_commit <= 1'b0;
    end else begin
      in_valid <= pkt_valid;
      in_wstrobe <= tbl_wstrobe;
      in_commit <= tbl_commit;
    end
  end

  always_ff @(posedge clk) begin
    in_head <= pkt_head;
    in_slot <= pkt_slot;
    in_payload_type <= pkt_payload_type;
    in_ttl <= pkt_ttl;
    in_tc <= pkt_tc;
    in_entropy <= pkt_entropy;
    in_error <= pkt_error;
    in_word <= tbl_word;
    in_wdata <= tbl_wdata;
    in_addr <= tbl_addr;
  end

  eps_slice_pending u_pending (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .push                   (in_valid),
    .push_head              (in_head),
    .push_slot              (in_slot),
    .push_payload_type      (in_payload_type),
    .push_ttl               (in_ttl),
    .push_tc                (in_tc),
    .push_entropy           (in_entropy),
    .push_error             (in_error),
    .pop                    (pop),
    .ready                  (pkt_ready),
    .waiting                (waiting),
    .head_entry             (head_entry),
    .head_slot              (head_slot),
    .head_payload_type      (head_payload_type),
    .head_ttl               (head_ttl),
    .head_tc                (head_tc),
    .head_entropy           (head_entropy),
    .head_error             (head_error)
  );

  eps_slice_decode u_decode (
    .busy                   (busy),
    .go_on                  (go_on),
    .next_entry             (next_entry),
    .room                   (room),
    .waiting                (waiting),
    .head_entry             (head_entry),
    .head_error             (head_error),
    .starve                 (starve),
    .write_valid            (write_valid),
    .control_pending        (control_pending),
    .write_entry            (write_entry),
    .hold                   (hold),
    .pop                    (pop),
    .push                   (push),
    .issue                  (issue),
    .bank                   (bank),
    .row                    (row),
    .bypass                 (bypass),
    .control_ce             (control_ce),
    .control_we             (control_we),
    .control_addr           (control_addr),
    .control_enable         (control_enable),
    .control_written        (control_written)
  );

  eps_slice_context #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_context (
    .clk                    (clk),
    .reset_n                (reset_n),
    .hold                   (hold),
    .pop                    (pop),
    .issue                  (issue),
    .bank                   (bank),
    .row                    (row),
    .bypass                 (bypass),
    .head_slot              (head_slot),
    .head_payload_type      (head_payload_type),
    .head_ttl               (head_ttl),
    .head_tc                (head_tc),
    .head_entropy           (head_entropy),
    .head_error             (head_error),
    .bank_control           (bank_control),
    .write_control          (write_control[19:0]),
    .window_next            (window_next),
    .busy                   (busy),
    .go_on                  (go_on),
    .next_entry             (next_entry),
    .end_error              (end_error),
    .end_length             (end_length),
    .end_slot               (end_slot),
    .end_tc                 (end_tc),
    .end_payload_type       (end_payload_type),
    .end_window             (end_window),
    .stage1_bank            (stage1_bank),
    .read_row               (read_row),
    .stage2_bank            (stage2_bank),
    .place                  (place),
    .place_first            (place_first),
    .source                 (source),
    .place_offset           (place_offset),
    .place_start            (place_start),
    .fill_byte              (fill_byte),
    .insert_ttl             (insert_ttl),
    .insert_tc              (insert_tc),
    .insert_label           (insert_label),
    .place_ttl              (place_ttl),
    .place_tc               (place_tc),
    .place_entropy          (place_entropy),
    .place_window           (place_window)
  );

  eps_slice_bank u_bank0 (
    .clk                    (clk),
    .scan_en                (scan_en),
    .control_enable         (control_enable[0]),
    .control_ce             (control_ce[0]),
    .control_we             (control_we[0]),
    .control_addr           (control_addr[7:0]),
    .control_wdata          (write_control),
    .data_enable            (data_enable[0]),
    .data_ce                (data_ce[0]),
    .data_we                (data_we[0]),
    .data_addr              (data_addr[7:0]),
    .data_wdata             (write_data),
    .control_load           (stage1_bank[0]),
    .data_load              (stage2_bank[0]),
    .control                (bank_control[0]),
    .data                   (bank_data[0])
  );

  eps_slice_bank u_bank1 (
    .clk                    (clk),
    .scan_en                (scan_en),
    .control_enable         (control_enable[1]),
    .control_ce             (control_ce[1]),
    .control_we             (control_we[1]),
    .control_addr           (control_addr[15:8]),
    .control_wdata          (write_control),
    .data_enable            (data_enable[1]),
    .data_ce                (data_ce[1]),
    .data_we                (data_we[1]),
    .data_addr              (data_addr[15:8]),
    .data_wdata             (write_data),
    .control_load           (stage1_bank[1]),
    .data_load              (stage2_bank[1]),
    .control                (bank_control[1]),
    .data                   (bank_data[1])
  );

  eps_slice_bank u_bank2 (
    .clk                    (clk),
    .scan_en                (scan_en),
    .control_enable         (control_enable[2]),
    .control_ce             (control_ce[2]),
    .control_we             (control_we[2]),
    .control_addr           (control_addr[23:16]),
    .control_wdata          (write_control),
    .data_enable            (data_enable[2]),
    .data_ce                (data_ce[2]),
    .data_we                (data_we[2]),
    .data_addr              (data_addr[23:16]),
    .data_wdata             (write_data),
    .control_load           (stage1_bank[2]),
    .data_load              (stage2_bank[2]),
    .control                (bank_control[2]),
    .data                   (bank_data[2])
  );

  eps_slice_bank u_bank3 (
    .clk                    (clk),
    .scan_en                (scan_en),
    .control_enable         (control_enable[3]),
    .control_ce             (control_ce[3]),
    .control_we             (control_we[3]),
    .control_addr           (control_addr[31:24]),
    .control_wdata          (write_control),
    .data_enable            (data_enable[3]),
    .data_ce                (data_ce[3]),
    .data_we                (data_we[3]),
    .data_addr              (data_addr[31:24]),
    .data_wdata             (write_data),
    .control_load           (stage1_bank[3]),
    .data_load              (stage2_bank[3]),
    .control                (bank_control[3]),
    .data                   (bank_data[3])
  );

  eps_slice_insert u_insert (
    .source                 (source),
    .bank_data              (bank_data),
    .write_data             (write_data),
    .fill_byte              (fill_byte),
    .insert_ttl             (insert_ttl),
    .insert_tc              (insert_tc),
    .insert_label           (insert_label),
    .ttl                    (place_ttl),
    .tc                     (place_tc),
    .entropy                (place_entropy),
    .entry_bytes            (entry_bytes)
  );

  eps_slice_crossbar #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_crossbar (
    .entry_bytes            (entry_bytes),
    .offset                 (place_offset),
    .start                  (place_start),
    .place                  (place),
    .first                  (place_first),
    .window                 (place_window),
    .window_next            (window_next)
  );

  eps_slice_complete #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_complete (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .push                   (push),
    .window                 (end_window),
    .length                 (end_length),
    .error                  (end_error),
    .slot                   (end_slot),
    .tc                     (end_tc),
    .payload_type           (end_payload_type),
    .room                   (room),
    .res_ready              (res_ready),
    .res_valid              (res_valid),
    .res_slot               (res_slot),
    .res_last               (res_last),
    .res_len                (res_len),
    .res_error              (res_error),
    .res_tc                 (res_tc),
    .res_payload_type       (res_payload_type),
    .res_data               (res_data),
    .res_credit             (res_credit)
  );

  eps_slice_table u_table (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .wstrobe                (in_wstrobe),
    .word                   (in_word),
    .wdata                  (in_wdata),
    .commit                 (in_commit),
    .addr                   (in_addr),
    .control_written        (control_written),
    .stage1_bank            (stage1_bank),
    .read_row               (read_row),
    .write_valid            (write_valid),
    .control_pending        (control_pending),
    .starve                 (starve),
    .write_entry            (write_entry),
    .write_control          (write_control),
    .write_data             (write_data),
    .data_ce                (data_ce),
    .data_we                (data_we),
    .data_addr              (data_addr),
    .data_enable            (data_enable),
    .done                   (tbl_done)
  );

endmodule
