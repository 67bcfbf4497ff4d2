module eps_commit (
  input  logic             clk,
  input  logic             reset,
  input  logic             request,
  input  logic [8:0][31:0] entry_word,
  input  logic [9:0]       commit_index,
  input  logic             commit_table,
  output logic             tbl_wstrobe,
  output logic [3:0]       tbl_word,
  output logic [31:0]      tbl_wdata,
  output logic             tbl_commit,
  output logic [9:0]       tbl_addr,
  input  logic [3:0]       tbl_done,
  output logic             nexthop_load,
  input  logic             nexthop_pending,
  output logic             ack,
  output logic             busy,
  output logic             hold_next
);

  typedef enum logic [2:0] {
    IDLE,
    SEND,
    COMMIT,
    WAIT_WRITTEN,
    ACKNOWLEDGE
  } engine_state;

  engine_state state;
  engine_state state_next;
  logic        ack_next;
  logic        request_sync;
  logic [3:0]  word;
  logic [3:0]  done_q;
  logic [3:0]  done_seen;
  logic        written;
  logic        hold;

  // the staging and commit registers stay unchanged while the request is high
  eps_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= '0;
    end else begin
      done_q <= tbl_done;
    end
  end

  assign written = commit_table ? !nexthop_pending : &(done_seen | done_q);

  always_comb begin
    state_next = state;
    ack_next = ack;
    case (state)
      IDLE: begin
        if (request_sync) begin
          state_next = commit_table ? COMMIT : SEND;
        end
      end
      SEND: begin
        if (word == 4'd8) begin
          state_next = COMMIT;
        end
      end
      COMMIT: begin
        state_next = WAIT_WRITTEN;
      end
      WAIT_WRITTEN: begin
        if (written) begin
          state_next = ACKNOWLEDGE;
          ack_next = 1'b1;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_sync) begin
          state_next = IDLE;
          ack_next = 1'b0;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ack <= 1'b0;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      ack <= ack_next;
      busy <= state_next != IDLE || ack_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEND) begin
      word <= word + 4'd1;
    end else begin
      word <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMMIT) begin
      done_seen <= '0;
    end else if (state == WAIT_WRITTEN) begin
      done_seen <= done_seen | done_q;
    end
  end

  // table port to the four slices
  always_ff @(posedge clk) begin
    if (reset) begin
      tbl_wstrobe <= 1'b0;
      tbl_commit <= 1'b0;
    end else begin
      tbl_wstrobe <= state == SEND;
      tbl_commit <= state == COMMIT && !commit_table;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEND) begin
      tbl_word <= word;
      tbl_wdata <= word[3] ? entry_word[8] : entry_word[word[2:0]];
    end
    if (state == COMMIT) begin
      tbl_addr <= commit_index;
    end
  end

  assign nexthop_load = state == COMMIT && commit_table;

  // descriptor hold after a core reset
  always_comb begin
    hold_next = hold;
    if (reset) begin
      hold_next = 1'b1;
    end else if ((state == IDLE && !request_sync) || state == WAIT_WRITTEN) begin
      hold_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    hold <= hold_next;
  end

endmodule
