module eps_dispatch (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             head_valid,
  input  logic [1:0]       head_payload_type,
  input  logic [7:0]       head_ttl,
  input  logic [2:0]       head_tc,
  input  logic [19:0]      head_entropy,
  input  logic             skip,
  input  logic             release_slot,
  output logic             issue,
  input  logic [10:0]      entry,
  input  logic [3:0]       pkt_ready,
  input  logic [3:0]       res_credit,
  output logic [3:0]       pkt_valid,
  output logic [3:0][9:0]  pkt_head,
  output logic [3:0][5:0]  pkt_slot,
  output logic [3:0][1:0]  pkt_payload_type,
  output logic [3:0][7:0]  pkt_ttl,
  output logic [3:0][2:0]  pkt_tc,
  output logic [3:0][19:0] pkt_entropy,
  output logic [3:0][2:0]  pkt_error
);

  logic [5:0]      alloc_pointer;
  logic [6:0]      in_use;
  logic [1:0]      start_slice;
  logic [3:0][2:0] queued;
  logic [3:0][3:0] active;
  logic [3:0]      pkt_ready_q;
  logic [3:0]      res_credit_q;
  logic [3:0]      room;
  logic [3:0]      free_thread;
  logic [3:0]      thread_choice;
  logic [3:0]      room_choice;
  logic [3:0]      chosen;
  logic [3:0]      issue_to;
  logic            slot_free;
  logic [3:0]      lookup_slice_q;
  logic [5:0]      lookup_slot_q;
  logic [1:0]      lookup_payload_type_q;
  logic [7:0]      lookup_ttl_q;
  logic [2:0]      lookup_tc_q;
  logic [19:0]     lookup_entropy_q;
  logic [3:0]      invalid_entry;

  // credit inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_ready_q <= '0;
      res_credit_q <= '0;
    end else begin
      pkt_ready_q <= pkt_ready;
      res_credit_q <= res_credit;
    end
  end

  // slice choice
  for (genvar s = 0; s < 4; s++) begin : g_slice_state
    assign room[s] = queued[s] < 3'd4;
    assign free_thread[s] = room[s] && active[s] < 4'd4;
  end

  eps_round_robin u_thread_choice (
    .request (free_thread),
    .pointer (start_slice),
    .grant   (thread_choice)
  );

  eps_round_robin u_room_choice (
    .request (room),
    .pointer (start_slice),
    .grant   (room_choice)
  );

  assign chosen = |free_thread ? thread_choice : room_choice;

  // issue
  assign slot_free = !in_use[6];
  assign issue = head_valid && slot_free && |room && !skip;
  assign issue_to = issue ? chosen : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= '0;
      start_slice <= '0;
      lookup_slice_q <= '0;
    end else begin
      lookup_slice_q <= issue_to;
      if (issue) begin
        alloc_pointer <= alloc_pointer + 6'd1;
        start_slice <= {chosen[1] || chosen[2], chosen[0] || chosen[2]};
      end
    end
  end

  // slots between allocation and the head, 0 to 64
  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
    end else if (issue && !release_slot) begin
      in_use <= in_use + 7'd1;
    end else if (!issue && release_slot) begin
      in_use <= in_use - 7'd1;
    end
  end

  // counts, with the issue chosen last
  for (genvar s = 0; s < 4; s++) begin : g_count
    logic [2:0] queued_credit;
    logic [2:0] queued_issue;
    logic [3:0] active_credit;
    logic [3:0] active_issue;

    assign queued_credit = queued[s] - 3'(pkt_ready_q[s]);
    assign queued_issue = queued[s] + 3'(!pkt_ready_q[s]);
    assign active_credit = active[s] - 4'(res_credit_q[s]);
    assign active_issue = active[s] + 4'(!res_credit_q[s]);

    always_ff @(posedge clk) begin
      if (reset) begin
        queued[s] <= '0;
        active[s] <= '0;
      end else if (issue_to[s]) begin
        queued[s] <= queued_issue;
        active[s] <= active_issue;
      end else begin
        queued[s] <= queued_credit;
        active[s] <= active_credit;
      end
    end
  end

  // lookup stage
  always_ff @(posedge clk) begin
    lookup_slot_q <= alloc_pointer;
    lookup_payload_type_q <= head_payload_type;
    lookup_ttl_q <= head_ttl;
    lookup_tc_q <= head_tc;
    lookup_entropy_q <= head_entropy;
  end

  // packet registers

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_valid <= '0;
    end else begin
      pkt_valid <= lookup_slice_q;
    end
  end

  // an invalid next hop is error code 1, the only code sent
  for (genvar s = 0; s < 4; s++) begin : g_packet
    eps_gated_register #(
      .WIDTH (50)
    ) u_packet (
      .clk     (clk),
      .enable  (lookup_slice_q[s]),
      .scan_en (scan_en),
      .d       ({entry[9:0], lookup_slot_q, lookup_payload_type_q, lookup_ttl_q, lookup_tc_q, lookup_entropy_q, !entry[10]}),
      .q       ({pkt_head[s], pkt_slot[s], pkt_payload_type[s], pkt_ttl[s], pkt_tc[s], pkt_entropy[s], invalid_entry[s]})
    );

    assign pkt_error[s] = {2'd0, invalid_entry[s]};
  end

endmodule
