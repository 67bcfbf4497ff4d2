module eps_model_slice
  import eps_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [9:0]   pkt_head,
  input  logic [5:0]   pkt_slot,
  input  logic [1:0]   pkt_payload_type,
  input  logic [7:0]   pkt_ttl,
  input  logic [2:0]   pkt_tc,
  input  logic [19:0]  pkt_entropy,
  input  logic [2:0]   pkt_error,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [5:0]   res_slot,
  output logic         res_last,
  output logic [7:0]   res_len,
  output logic [2:0]   res_error,
  output logic [2:0]   res_tc,
  output logic [1:0]   res_payload_type,
  output logic [511:0] res_data,
  output logic         res_credit,
  input  logic         tbl_wstrobe,
  input  logic [3:0]   tbl_word,
  input  logic [31:0]  tbl_wdata,
  input  logic         tbl_commit,
  input  logic [9:0]   tbl_addr,
  output logic         tbl_done
);

  logic          reset_q;

  logic          in_pkt_valid;
  packet_t       in_packet;
  logic          in_wstrobe;
  logic [3:0]    in_word;
  logic [31:0]   in_wdata;
  logic          in_commit;
  logic [9:0]    in_addr;

  packet_t [3:0] pending;
  logic [2:0]    pending_count;

  context_t      ctx_r3;
  context_t      ctx_r0;
  context_t      ctx_r1;
  context_t      ctx_r2;

  logic [31:0]   control_table [1024];
  logic [255:0]  data_table [1024];
  logic [31:0]   staging [9];

  logic          write_valid;
  logic [9:0]    write_index;
  logic [31:0]   write_control;
  logic [255:0]  write_data;
  logic          write_control_done;
  logic          write_data_done;
  logic [7:0]    write_age;

  completion_t [1:0] done_queue;
  logic [1:0]    done_count;
  logic          first_sent;

  // observation for the testbench
  int            cover_before = 0;
  int            cover_in = 0;
  int            cover_after = 0;
  int            full_stalls = 0;
  int            starve_cycles = 0;
  logic          last_read_valid;
  logic [9:0]    last_read_index;

  context_t      decode;
  context_t      stage_one;
  context_t      stage_two;
  context_t      stage_three;
  logic          may_start;
  logic          finish;
  logic [2:0]    finish_error;
  logic [7:0]    finish_length;
  logic          push_done;
  completion_t   done_entry;
  logic          pop_pending;
  packet_t       started;
  logic          starving;
  logic [5:0]    length;
  logic [255:0]  bytes;
  logic          control_busy;
  logic          data_busy;
  logic          write_control_now;
  logic          write_data_now;
  logic          write_finished;
  packet_t [3:0] pending_next;
  logic [2:0]    pending_count_next;
  completion_t [1:0] done_next;
  logic [1:0]    done_count_next;
  logic          pop_done;
  completion_t   head;
  logic          two_beats;

  always @(posedge clk) begin
    reset_q <= !rst_n;

    in_pkt_valid <= pkt_valid;
    in_packet.head <= pkt_head;
    in_packet.slot <= pkt_slot;
    in_packet.payload_type <= pkt_payload_type;
    in_packet.ttl <= pkt_ttl;
    in_packet.tc <= pkt_tc;
    in_packet.entropy <= pkt_entropy;
    in_packet.error <= pkt_error;
    in_wstrobe <= tbl_wstrobe;
    in_word <= tbl_word;
    in_wdata <= tbl_wdata;
    in_commit <= tbl_commit;
    in_addr <= tbl_addr;

    if (reset_q) begin
      pending_count <= '0;
      ctx_r3 <= '0;
      ctx_r0 <= '0;
      ctx_r1 <= '0;
      ctx_r2 <= '0;
      write_valid <= 1'b0;
      done_count <= '0;
      first_sent <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_slot <= '0;
      res_len <= '0;
      res_error <= '0;
      res_tc <= '0;
      res_payload_type <= '0;
      res_data <= '0;
      pkt_ready <= 1'b0;
      res_credit <= 1'b0;
      tbl_done <= 1'b0;
      last_read_valid <= 1'b0;
    end else begin
      starving = write_valid && write_age >= 8'd16;

      // decode
      decode = ctx_r3;
      decode.issue = 1'b0;
      decode.bypass = 1'b0;
      may_start = 1'b0;
      finish = 1'b0;
      finish_error = 3'd0;
      finish_length = 8'd0;
      length = control_length(ctx_r3.control);
      if (!ctx_r3.busy) begin
        may_start = 1'b1;
      end else if (ctx_r3.error != 3'd0) begin
        finish = 1'b1;
        finish_error = ctx_r3.error;
      end else if (length > 6'd32) begin
        finish = 1'b1;
        finish_error = 3'd3;
      end else if ({2'b00, length} > ctx_r3.start) begin
        finish = 1'b1;
        finish_error = 3'd2;
      end else if (control_end(ctx_r3.control)) begin
        finish = 1'b1;
        finish_length = 8'(WINDOW) - (ctx_r3.start - {2'b00, length});
      end else if (ctx_r3.count == 6'd32) begin
        finish = 1'b1;
        finish_error = 3'd4;
      end else begin
        decode.start = ctx_r3.start - {2'b00, length};
        decode.count = ctx_r3.count + 6'd1;
        decode.issue = 1'b1;
        decode.index = control_next(ctx_r3.control);
      end

      push_done = 1'b0;
      done_entry = '0;
      if (finish) begin
        if (done_count < 2'd2) begin
          push_done = 1'b1;
          done_entry.window = ctx_r3.window;
          done_entry.length = finish_length;
          done_entry.error = finish_error;
          done_entry.slot = ctx_r3.slot;
          done_entry.tc = ctx_r3.tc;
          done_entry.payload_type = ctx_r3.payload_type;
          may_start = 1'b1;
        end else begin
          full_stalls = full_stalls + 1;
        end
      end

      pop_pending = 1'b0;
      if (may_start) begin
        decode = '0;
        if (pending_count != 3'd0 && !starving) begin
          pop_pending = 1'b1;
          started = pending[0];
          decode.busy = 1'b1;
          decode.error = started.error;
          decode.start = 8'(WINDOW);
          decode.slot = started.slot;
          decode.payload_type = started.payload_type;
          decode.ttl = started.ttl;
          decode.tc = started.tc;
          decode.entropy = started.entropy;
          if (started.error == 3'd0) begin
            decode.count = 6'd1;
            decode.issue = 1'b1;
            decode.index = started.head;
          end
        end
      end

      if (decode.issue) begin
        decode.bypass = write_valid && write_index == decode.index;
        decode.read_control = control_table[decode.index];
      end

      // stage 1
      stage_one = ctx_r0;
      if (ctx_r0.issue) begin
        stage_one.read_data = data_table[ctx_r0.index];
      end

      // stage 2
      stage_two = ctx_r1;
      if (ctx_r1.issue) begin
        stage_two.control = ctx_r1.bypass ? write_control : ctx_r1.read_control;
      end

      // stage 3
      stage_three = ctx_r2;
      if (ctx_r2.issue) begin
        bytes = ctx_r2.bypass ? write_data : ctx_r2.read_data;
        length = control_length(ctx_r2.control);
        if (length <= 6'd32 && {2'b00, length} <= ctx_r2.start) begin
          bytes = insert_fields(bytes, length, control_insert(ctx_r2.control), ctx_r2.ttl, ctx_r2.tc, ctx_r2.entropy);
          stage_three.window = place_bytes(ctx_r2.window, bytes, int'(ctx_r2.start), int'(length));
        end
      end

      ctx_r0 <= decode;
      ctx_r1 <= stage_one;
      ctx_r2 <= stage_two;
      ctx_r3 <= stage_three;

      // table writes
      control_busy = decode.issue && decode.index[1:0] == write_index[1:0];
      data_busy = ctx_r0.issue && ctx_r0.index[1:0] == write_index[1:0];
      write_control_now = write_valid && !write_control_done && !control_busy;
      write_data_now = write_valid && !write_data_done && !data_busy;
      write_finished = write_valid && (write_control_done || write_control_now) && (write_data_done || write_data_now);
      if (write_control_now) begin
        control_table[write_index] <= write_control;
      end
      if (write_data_now) begin
        data_table[write_index] <= write_data;
      end
      tbl_done <= write_finished;
      if (starving) begin
        starve_cycles = starve_cycles + 1;
      end

      if (in_commit) begin
        write_valid <= 1'b1;
        write_index <= in_addr;
        write_control <= staging[8];
        write_data <= {staging[7], staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
        write_control_done <= 1'b0;
        write_data_done <= 1'b0;
        write_age <= 8'd0;
      end else if (write_valid) begin
        write_valid <= !write_finished;
        write_control_done <= write_control_done || write_control_now;
        write_data_done <= write_data_done || write_data_now;
        if (write_age != 8'hff) begin
          write_age <= write_age + 8'd1;
        end
      end
      if (in_wstrobe && in_word <= 4'd8) begin
        staging[in_word] <= in_wdata;
      end

      // reads around the acceptance cycle
      if (write_valid && write_age == 8'd0) begin
        if (last_read_valid && last_read_index == write_index) begin
          cover_before = cover_before + 1;
        end
        if (decode.issue && decode.index == write_index) begin
          cover_in = cover_in + 1;
        end
      end
      if (write_valid && write_age == 8'd1 && decode.issue && decode.index == write_index) begin
        cover_after = cover_after + 1;
      end
      last_read_valid <= decode.issue;
      last_read_index <= decode.index;

      // pending queue
      pending_next = pending;
      pending_count_next = pending_count;
      if (pop_pending) begin
        pending_next[0] = pending[1];
        pending_next[1] = pending[2];
        pending_next[2] = pending[3];
        pending_count_next = pending_count_next - 3'd1;
      end
      if (in_pkt_valid) begin
        if (pending_count_next == 3'd4) begin
          $error("model: pending queue overflow");
        end
        pending_next[pending_count_next[1:0]] = in_packet;
        pending_count_next = pending_count_next + 3'd1;
      end
      pending <= pending_next;
      pending_count <= pending_count_next;
      pkt_ready <= pop_pending;
      res_credit <= push_done;

      // result register
      pop_done = 1'b0;
      if (!res_valid || res_ready) begin
        if (done_count != 2'd0) begin
          head = done_queue[0];
          two_beats = head.error == 3'd0 && head.length > 8'd64;
          res_valid <= 1'b1;
          res_slot <= head.slot;
          res_len <= head.length;
          res_error <= head.error;
          res_tc <= head.tc;
          res_payload_type <= head.payload_type;
          if (two_beats && !first_sent) begin
            res_last <= 1'b0;
            res_data <= head.window[511:0];
            first_sent <= 1'b1;
          end else begin
            res_last <= 1'b1;
            res_data <= head.error != 3'd0 ? 512'd0 : head.window[1023:512];
            first_sent <= 1'b0;
            pop_done = 1'b1;
          end
        end else begin
          res_valid <= 1'b0;
        end
      end

      // completion queue
      done_next = done_queue;
      done_count_next = done_count;
      if (pop_done) begin
        done_next[0] = done_queue[1];
        done_count_next = done_count_next - 2'd1;
      end
      if (push_done) begin
        done_next[done_count_next[0]] = done_entry;
        done_count_next = done_count_next + 2'd1;
      end
      done_queue <= done_next;
      done_count <= done_count_next;
    end
  end

endmodule
