module eps_model
  import eps_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [9:0]   desc_nh_index,
  input  logic [1:0]   desc_payload_type,
  input  logic [7:0]   desc_ttl,
  input  logic [2:0]   desc_tc,
  input  logic [19:0]  desc_entropy,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [511:0] hdr_data,
  output logic         hdr_sop,
  output logic         hdr_eop,
  output logic [7:0]   hdr_len,
  output logic [2:0]   hdr_error,
  output logic [2:0]   hdr_tc,
  output logic [1:0]   hdr_payload_type,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SEND,
    ENGINE_COMMIT,
    ENGINE_WAIT,
    ENGINE_ACK
  } engine_state_t;

  typedef enum logic [2:0] {
    PORT_WAIT_CORE,
    PORT_IDLE,
    PORT_LOCAL_ACK,
    PORT_COMMIT_REQUEST,
    PORT_COMMIT_ACK
  } port_state_t;

  // core reset chain
  logic          core_meta;
  logic          core_sync;
  logic          core_pipe;
  logic          core_release;
  logic [5:0]    core_count;
  logic          core_reset;
  logic          slice_rst_n;

  // register domain reset chain
  logic          port_meta;
  logic          port_sync;
  logic          port_pipe;
  logic          port_release;

  // crossings
  logic          request_level;
  logic          request_meta;
  logic          request_sync;
  logic          ack_level;
  logic          ack_meta;
  logic          ack_sync;
  logic          busy_level;
  logic          busy_meta;
  logic          busy_sync;

  // register port
  port_state_t   port_state;
  logic          ack_register;
  logic          req_q;
  logic          we_q;
  logic [7:0]    addr_q;
  logic [31:0]   wdata_q;
  logic [31:0]   staging [11];
  logic [31:0]   commit_word;

  // commit engine
  engine_state_t engine_state;
  engine_state_t engine_next;
  logic [3:0]    engine_word;
  logic [3:0]    done_seen;
  logic [3:0]    done_all;
  logic          ack_next;
  logic          hold;
  logic          tbl_wstrobe;
  logic [3:0]    tbl_word;
  logic [31:0]   tbl_wdata;
  logic          tbl_commit;
  logic [9:0]    tbl_addr;

  // next-hop table
  logic [63:0]   nexthop_table [1024];
  logic          nh_write_valid;
  logic [9:0]    nh_write_index;
  logic [63:0]   nh_write_data;
  logic [7:0]    nh_write_age;

  // descriptor buffer and dispatch
  descriptor_t [1:0] desc_queue;
  logic [1:0]    desc_count;
  logic [1:0]    round_robin;
  logic [3:0]    queued [4];
  logic [3:0]    active [4];
  logic [6:0]    alloc_ptr;
  logic [6:0]    head_ptr;
  logic          dispatch_valid;
  logic [1:0]    dispatch_slice;
  logic [5:0]    dispatch_slot;
  descriptor_t   dispatch_desc;
  logic [63:0]   dispatch_entry;

  // slice ports
  logic [3:0]    pkt_valid;
  logic [9:0]    pkt_head;
  logic [5:0]    pkt_slot;
  logic [1:0]    pkt_payload_type;
  logic [7:0]    pkt_ttl;
  logic [2:0]    pkt_tc;
  logic [19:0]   pkt_entropy;
  logic [2:0]    pkt_error;
  logic [3:0]    pkt_ready;
  logic [3:0]    res_valid;
  logic [3:0]    res_ready;
  logic [5:0]    res_slot [4];
  logic [3:0]    res_last;
  logic [7:0]    res_len [4];
  logic [2:0]    res_error [4];
  logic [2:0]    res_tc [4];
  logic [1:0]    res_payload_type [4];
  logic [511:0]  res_data [4];
  logic [3:0]    res_credit;
  logic [3:0]    tbl_done;

  // slice outputs as registered at the top
  logic [3:0]    pkt_ready_q;
  logic [3:0]    res_credit_q;
  logic [3:0]    tbl_done_q;
  logic [3:0]    res_valid_q;
  logic [3:0]    res_last_q;
  logic [5:0]    res_slot_q [4];
  logic [7:0]    res_len_q [4];
  logic [2:0]    res_error_q [4];
  logic [2:0]    res_tc_q [4];
  logic [1:0]    res_payload_type_q [4];

  // reorder buffer
  logic [1:0]    grant_pointer [2];
  logic [3:0]    granted_one;
  logic [3:0]    granted_two;
  logic [511:0]  rob_first [SLOTS];
  logic [511:0]  rob_last [SLOTS];
  logic [7:0]    side_len [SLOTS];
  logic [2:0]    side_error [SLOTS];
  logic [2:0]    side_tc [SLOTS];
  logic [1:0]    side_payload_type [SLOTS];
  logic [SLOTS-1:0] complete;
  logic          complete_set;
  logic [5:0]    complete_slot;

  // output stage
  logic          first_done;
  logic          read_valid;
  beat_t         read_beat;
  beat_t [2:0]   out_queue;
  logic [1:0]    out_count;

  // observation for the testbench
  int            nh_cover_before = 0;
  int            nh_cover_in = 0;
  int            nh_cover_after = 0;
  int            nh_skips = 0;
  int            rob_full_cycles = 0;
  logic          last_lookup_valid;
  logic [9:0]    last_lookup_index;
  logic [6:0]    rob_used;

  logic [6:0]    used;
  logic [3:0]    room;
  logic [3:0]    free;
  logic          skip;
  logic          issue;
  int            chosen;
  int            slice_index;
  descriptor_t   issued;
  logic          nh_bypass;
  logic          nh_write_now;
  descriptor_t [1:0] desc_next;
  logic [1:0]    desc_count_next;
  int            winner [2];
  logic [3:0]    granted;
  int            occupancy;
  logic [5:0]    head_slot;
  logic          two_beats;
  beat_t         beat;
  beat_t [2:0]   out_next;
  logic [1:0]    out_count_next;
  logic          pop_out;

  genvar g;

  assign desc_ready = desc_count < 2'd2 && !hold;
  assign rob_used = alloc_ptr - head_ptr;

  for (g = 0; g < SLICES; g++) begin : g_slice
    eps_model_slice u_slice (
      .clk              (clk),
      .rst_n            (slice_rst_n),
      .pkt_valid        (pkt_valid[g]),
      .pkt_ready        (pkt_ready[g]),
      .pkt_head         (pkt_head),
      .pkt_slot         (pkt_slot),
      .pkt_payload_type (pkt_payload_type),
      .pkt_ttl          (pkt_ttl),
      .pkt_tc           (pkt_tc),
      .pkt_entropy      (pkt_entropy),
      .pkt_error        (pkt_error),
      .res_valid        (res_valid[g]),
      .res_ready        (res_ready[g]),
      .res_slot         (res_slot[g]),
      .res_last         (res_last[g]),
      .res_len          (res_len[g]),
      .res_error        (res_error[g]),
      .res_tc           (res_tc[g]),
      .res_payload_type (res_payload_type[g]),
      .res_data         (res_data[g]),
      .res_credit       (res_credit[g]),
      .tbl_wstrobe      (tbl_wstrobe),
      .tbl_word         (tbl_word),
      .tbl_wdata        (tbl_wdata),
      .tbl_commit       (tbl_commit),
      .tbl_addr         (tbl_addr),
      .tbl_done         (tbl_done[g])
    );
  end

  // core reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_meta <= 1'b0;
      core_sync <= 1'b0;
    end else begin
      core_meta <= 1'b1;
      core_sync <= core_meta;
    end
  end

  always @(posedge clk) begin
    core_pipe <= core_sync;
    core_release <= core_pipe;
    if (!core_release) begin
      core_count <= 6'd0;
      core_reset <= 1'b1;
    end else if (core_count != 6'd31) begin
      core_count <= core_count + 6'd1;
      core_reset <= 1'b1;
    end else begin
      core_reset <= 1'b0;
    end
    slice_rst_n <= !core_reset;
  end

  // register domain reset
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_meta <= 1'b0;
      port_sync <= 1'b0;
    end else begin
      port_meta <= 1'b1;
      port_sync <= port_meta;
    end
  end

  always @(posedge reg_clk) begin
    port_pipe <= port_sync;
    port_release <= port_pipe;
  end

  // reg_ack is low from the fall of reg_rst_n until the reset register falls, so no
  // request is acknowledged while the port is in reset
  assign reg_ack = ack_register && reg_rst_n && port_sync && port_pipe && port_release;

  // synchronizers
  always @(posedge clk) begin
    request_meta <= request_level;
    request_sync <= request_meta;
  end

  always @(posedge reg_clk) begin
    ack_meta <= ack_level;
    ack_sync <= ack_meta;
    busy_meta <= busy_level;
    busy_sync <= busy_meta;
  end

  // register port
  always @(posedge reg_clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
    if (!port_release) begin
      req_q <= 1'b0;
      port_state <= PORT_WAIT_CORE;
      ack_register <= 1'b0;
      request_level <= 1'b0;
    end else begin
      req_q <= reg_req;
      case (port_state)
        PORT_WAIT_CORE: begin
          if (!busy_sync && !ack_sync) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_IDLE: begin
          if (req_q) begin
            if (we_q && addr_q == 8'h10) begin
              commit_word <= wdata_q;
              request_level <= 1'b1;
              port_state <= PORT_COMMIT_REQUEST;
            end else begin
              if (we_q) begin
                if (addr_q <= 8'h0a) begin
                  staging[addr_q] <= wdata_q;
                end
              end else begin
                if (addr_q <= 8'h0a) begin
                  reg_rdata <= staging[addr_q];
                end else if (addr_q == 8'h10) begin
                  reg_rdata <= commit_word;
                end else if (addr_q == 8'h11) begin
                  reg_rdata <= {31'd0, busy_sync};
                end else if (addr_q == 8'h12) begin
                  reg_rdata <= {16'd0, 8'(SLICES), 8'(WINDOW)};
                end else begin
                  reg_rdata <= 32'd0;
                end
              end
              ack_register <= 1'b1;
              port_state <= PORT_LOCAL_ACK;
            end
          end
        end
        PORT_LOCAL_ACK: begin
          if (!req_q) begin
            ack_register <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        PORT_COMMIT_REQUEST: begin
          if (ack_sync) begin
            request_level <= 1'b0;
            ack_register <= 1'b1;
            port_state <= PORT_COMMIT_ACK;
          end
        end
        PORT_COMMIT_ACK: begin
          if (!req_q && !ack_sync) begin
            ack_register <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_WAIT_CORE;
        end
      endcase
    end
  end

  // core
  always @(posedge clk) begin
    pkt_ready_q <= pkt_ready;
    res_credit_q <= res_credit;
    tbl_done_q <= tbl_done;
    res_valid_q <= res_valid;
    res_last_q <= res_last;
    for (int s = 0; s < SLICES; s++) begin
      res_slot_q[s] <= res_slot[s];
      res_len_q[s] <= res_len[s];
      res_error_q[s] <= res_error[s];
      res_tc_q[s] <= res_tc[s];
      res_payload_type_q[s] <= res_payload_type[s];
    end

    if (core_reset) begin
      desc_count <= '0;
      hold <= 1'b1;
      round_robin <= '0;
      for (int s = 0; s < SLICES; s++) begin
        queued[s] <= '0;
        active[s] <= '0;
      end
      alloc_ptr <= '0;
      head_ptr <= '0;
      dispatch_valid <= 1'b0;
      pkt_valid <= '0;
      res_ready <= '0;
      granted_one <= '0;
      granted_two <= '0;
      grant_pointer[0] <= '0;
      grant_pointer[1] <= '0;
      complete <= '0;
      complete_set <= 1'b0;
      first_done <= 1'b0;
      read_valid <= 1'b0;
      out_count <= '0;
      hdr_valid <= 1'b0;
      engine_state <= ENGINE_IDLE;
      ack_level <= 1'b0;
      busy_level <= 1'b0;
      tbl_wstrobe <= 1'b0;
      tbl_commit <= 1'b0;
      nh_write_valid <= 1'b0;
      last_lookup_valid <= 1'b0;
    end else begin
      // lookup and issue
      used = alloc_ptr - head_ptr;
      for (int s = 0; s < SLICES; s++) begin
        room[s] = queued[s] < 4'd4;
        free[s] = room[s] && active[s] < 4'd4;
      end
      skip = nh_write_valid && nh_write_age >= 8'd16;
      if (skip) begin
        nh_skips = nh_skips + 1;
      end
      issue = desc_count != 2'd0 && used < 7'd64 && room != 4'd0 && !skip;
      issued = desc_queue[0];
      chosen = -1;
      for (int k = 0; k < SLICES; k++) begin
        slice_index = (int'(round_robin) + k) % SLICES;
        if (chosen < 0 && free[slice_index]) begin
          chosen = slice_index;
        end
      end
      for (int k = 0; k < SLICES; k++) begin
        slice_index = (int'(round_robin) + k) % SLICES;
        if (chosen < 0 && room[slice_index]) begin
          chosen = slice_index;
        end
      end
      nh_bypass = nh_write_valid && nh_write_index == issued.nh_index;
      if (issue) begin
        round_robin <= 2'(chosen + 1);
        alloc_ptr <= alloc_ptr + 7'd1;
        dispatch_slice <= 2'(chosen);
        dispatch_slot <= alloc_ptr[5:0];
        dispatch_desc <= issued;
        dispatch_entry <= nh_bypass ? nh_write_data : nexthop_table[issued.nh_index];
      end
      dispatch_valid <= issue;
      if (used == 7'd64) begin
        rob_full_cycles = rob_full_cycles + 1;
      end

      // lookups around the next-hop acceptance cycle
      if (nh_write_valid && nh_write_age == 8'd0) begin
        if (last_lookup_valid && last_lookup_index == nh_write_index) begin
          nh_cover_before = nh_cover_before + 1;
        end
        if (issue && issued.nh_index == nh_write_index) begin
          nh_cover_in = nh_cover_in + 1;
        end
      end
      if (nh_write_valid && nh_write_age == 8'd1 && issue && issued.nh_index == nh_write_index) begin
        nh_cover_after = nh_cover_after + 1;
      end
      last_lookup_valid <= issue;
      last_lookup_index <= issued.nh_index;

      // descriptor buffer
      desc_next = desc_queue;
      desc_count_next = desc_count;
      if (issue) begin
        desc_next[0] = desc_queue[1];
        desc_count_next = desc_count_next - 2'd1;
      end
      if (desc_valid && desc_ready) begin
        desc_next[desc_count_next[0]].nh_index = desc_nh_index;
        desc_next[desc_count_next[0]].payload_type = desc_payload_type;
        desc_next[desc_count_next[0]].ttl = desc_ttl;
        desc_next[desc_count_next[0]].tc = desc_tc;
        desc_next[desc_count_next[0]].entropy = desc_entropy;
        desc_count_next = desc_count_next + 2'd1;
      end
      desc_queue <= desc_next;
      desc_count <= desc_count_next;

      // dispatch
      for (int s = 0; s < SLICES; s++) begin
        pkt_valid[s] <= dispatch_valid && int'(dispatch_slice) == s;
      end
      pkt_head <= dispatch_entry[9:0];
      pkt_error <= dispatch_entry[10] ? 3'd0 : 3'd1;
      pkt_slot <= dispatch_slot;
      pkt_payload_type <= dispatch_desc.payload_type;
      pkt_ttl <= dispatch_desc.ttl;
      pkt_tc <= dispatch_desc.tc;
      pkt_entropy <= dispatch_desc.entropy;

      // slice credits
      for (int s = 0; s < SLICES; s++) begin
        queued[s] <= queued[s] + ((issue && chosen == s) ? 4'd1 : 4'd0) - (pkt_ready_q[s] ? 4'd1 : 4'd0);
        active[s] <= active[s] + ((issue && chosen == s) ? 4'd1 : 4'd0) - (res_credit_q[s] ? 4'd1 : 4'd0);
      end

      // reorder buffer writes
      for (int half = 0; half < 2; half++) begin
        winner[half] = -1;
        for (int k = 0; k < SLICES; k++) begin
          slice_index = (int'(grant_pointer[half]) + k) % SLICES;
          if (winner[half] < 0 && res_valid_q[slice_index] && int'(res_last_q[slice_index]) == half
              && !granted_one[slice_index] && !granted_two[slice_index]) begin
            winner[half] = slice_index;
          end
        end
      end
      if (winner[0] >= 0) begin
        rob_first[res_slot_q[winner[0]]] <= res_data[winner[0]];
        grant_pointer[0] <= 2'(winner[0] + 1);
      end
      if (winner[1] >= 0) begin
        rob_last[res_slot_q[winner[1]]] <= res_data[winner[1]];
        side_len[res_slot_q[winner[1]]] <= res_len_q[winner[1]];
        side_error[res_slot_q[winner[1]]] <= res_error_q[winner[1]];
        side_tc[res_slot_q[winner[1]]] <= res_tc_q[winner[1]];
        side_payload_type[res_slot_q[winner[1]]] <= res_payload_type_q[winner[1]];
        grant_pointer[1] <= 2'(winner[1] + 1);
        complete_slot <= res_slot_q[winner[1]];
      end
      complete_set <= winner[1] >= 0;
      for (int s = 0; s < SLICES; s++) begin
        granted[s] = winner[0] == s || winner[1] == s;
      end
      res_ready <= granted;
      granted_one <= granted;
      granted_two <= granted_one;

      // output stage
      head_slot = head_ptr[5:0];
      occupancy = int'(out_count) + (read_valid ? 1 : 0);
      if (complete[head_slot] && occupancy < 3) begin
        two_beats = side_error[head_slot] == 3'd0 && side_len[head_slot] > 8'd64;
        beat.length = side_len[head_slot];
        beat.error = side_error[head_slot];
        beat.tc = side_tc[head_slot];
        beat.payload_type = side_payload_type[head_slot];
        if (two_beats && !first_done) begin
          beat.data = rob_first[head_slot];
          beat.sop = 1'b1;
          beat.eop = 1'b0;
          first_done <= 1'b1;
        end else begin
          beat.data = rob_last[head_slot];
          beat.sop = !two_beats;
          beat.eop = 1'b1;
          first_done <= 1'b0;
          complete[head_slot] <= 1'b0;
          head_ptr <= head_ptr + 7'd1;
        end
        read_valid <= 1'b1;
        read_beat <= beat;
      end else begin
        read_valid <= 1'b0;
      end
      if (complete_set) begin
        complete[complete_slot] <= 1'b1;
      end

      // output queue and header register
      out_next = out_queue;
      out_count_next = out_count;
      pop_out = 1'b0;
      if (!hdr_valid || hdr_ready) begin
        if (out_count != 2'd0) begin
          hdr_valid <= 1'b1;
          hdr_data <= out_queue[0].data;
          hdr_sop <= out_queue[0].sop;
          hdr_eop <= out_queue[0].eop;
          hdr_len <= out_queue[0].length;
          hdr_error <= out_queue[0].error;
          hdr_tc <= out_queue[0].tc;
          hdr_payload_type <= out_queue[0].payload_type;
          pop_out = 1'b1;
        end else begin
          hdr_valid <= 1'b0;
        end
      end
      if (pop_out) begin
        out_next[0] = out_queue[1];
        out_next[1] = out_queue[2];
        out_count_next = out_count_next - 2'd1;
      end
      if (read_valid) begin
        if (out_count_next == 2'd3) begin
          $error("model: output queue overflow");
        end
        out_next[out_count_next] = read_beat;
        out_count_next = out_count_next + 2'd1;
      end
      out_queue <= out_next;
      out_count <= out_count_next;

      // next-hop table write
      nh_write_now = nh_write_valid && !(issue && issued.nh_index[1:0] == nh_write_index[1:0]);
      if (nh_write_now) begin
        nexthop_table[nh_write_index] <= nh_write_data;
        nh_write_valid <= 1'b0;
      end
      if (nh_write_valid && nh_write_age != 8'hff) begin
        nh_write_age <= nh_write_age + 8'd1;
      end

      // commit engine
      engine_next = engine_state;
      ack_next = ack_level;
      tbl_wstrobe <= 1'b0;
      tbl_commit <= 1'b0;
      case (engine_state)
        ENGINE_IDLE: begin
          if (request_sync) begin
            engine_next = commit_word[16] ? ENGINE_COMMIT : ENGINE_SEND;
            engine_word <= 4'd0;
          end
        end
        ENGINE_SEND: begin
          tbl_wstrobe <= 1'b1;
          tbl_word <= engine_word;
          tbl_wdata <= staging[engine_word];
          engine_word <= engine_word + 4'd1;
          if (engine_word == 4'd8) begin
            engine_next = ENGINE_COMMIT;
          end
        end
        ENGINE_COMMIT: begin
          if (commit_word[16]) begin
            nh_write_valid <= 1'b1;
            nh_write_index <= commit_word[9:0];
            nh_write_data <= {staging[10], staging[9]};
            nh_write_age <= 8'd0;
          end else begin
            tbl_commit <= 1'b1;
            tbl_addr <= commit_word[9:0];
          end
          done_seen <= 4'd0;
          engine_next = ENGINE_WAIT;
        end
        ENGINE_WAIT: begin
          if (commit_word[16]) begin
            if (!nh_write_valid) begin
              ack_next = 1'b1;
              engine_next = ENGINE_ACK;
            end
          end else begin
            done_all = done_seen | tbl_done_q;
            done_seen <= done_all;
            if (done_all == 4'hf) begin
              ack_next = 1'b1;
              engine_next = ENGINE_ACK;
            end
          end
        end
        ENGINE_ACK: begin
          if (!request_sync) begin
            ack_next = 1'b0;
            engine_next = ENGINE_IDLE;
          end
        end
        default: begin
          engine_next = ENGINE_IDLE;
        end
      endcase
      engine_state <= engine_next;
      ack_level <= ack_next;
      busy_level <= engine_next != ENGINE_IDLE || ack_next;
      if ((engine_state == ENGINE_IDLE && !request_sync) || engine_state == ENGINE_WAIT) begin
        hold <= 1'b0;
      end
    end
  end

endmodule
