module eps_slice_context #(
  parameter int WINDOW_BYTES = 128,
  localparam int START_BITS = $clog2(WINDOW_BYTES + 1),
  localparam int WINDOW_BITS = WINDOW_BYTES * 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   hold,
  input  logic                   pop,
  input  logic                   issue,
  input  logic [1:0]             bank,
  input  logic [7:0]             row,
  input  logic                   bypass,
  input  logic [5:0]             head_slot,
  input  logic [1:0]             head_payload_type,
  input  logic [7:0]             head_ttl,
  input  logic [2:0]             head_tc,
  input  logic [19:0]            head_entropy,
  input  logic [2:0]             head_error,
  input  logic [3:0][19:0]       bank_control,
  input  logic [19:0]            write_control,
  input  logic [WINDOW_BITS-1:0] window_next,
  output logic                   busy,
  output logic                   go_on,
  output logic [9:0]             next_entry,
  output logic [2:0]             end_error,
  output logic [7:0]             end_length,
  output logic [5:0]             end_slot,
  output logic [2:0]             end_tc,
  output logic [1:0]             end_payload_type,
  output logic [WINDOW_BITS-1:0] end_window,
  output logic [3:0]             stage1_bank,
  output logic [7:0]             read_row,
  output logic [3:0]             stage2_bank,
  output logic                   place,
  output logic                   place_first,
  output logic [4:0]             source,
  output logic [START_BITS-1:0]  place_offset,
  output logic [START_BITS-1:0]  place_start,
  output logic [29:1]            fill_byte,
  output logic [28:0]            insert_ttl,
  output logic [28:0]            insert_tc,
  output logic [28:0]            insert_label,
  output logic [7:0]             place_ttl,
  output logic [2:0]             place_tc,
  output logic [19:0]            place_entropy,
  output logic [WINDOW_BITS-1:0] place_window
);

  localparam logic [START_BITS-1:0] FULL_START = START_BITS'(WINDOW_BYTES);
  localparam logic [7:0] WINDOW_LENGTH = 8'(WINDOW_BYTES);

  logic                   r0_busy;
  logic                   r0_issue;
  logic [1:0]             r0_bank;
  logic [7:0]             r0_row;
  logic                   r0_bypass;
  logic [2:0]             r0_error;
  logic [START_BITS-1:0]  r0_start;
  logic [5:0]             r0_count;
  logic [5:0]             r0_slot;
  logic [1:0]             r0_payload_type;
  logic [7:0]             r0_ttl;
  logic [2:0]             r0_tc;
  logic [19:0]            r0_entropy;
  logic [19:0]            r0_control;
  logic [WINDOW_BITS-1:0] r0_window;

  logic                   r1_busy;
  logic                   r1_issue;
  logic [1:0]             r1_bank;
  logic                   r1_bypass;
  logic [2:0]             r1_error;
  logic [START_BITS-1:0]  r1_start;
  logic [5:0]             r1_count;
  logic [5:0]             r1_slot;
  logic [1:0]             r1_payload_type;
  logic [7:0]             r1_ttl;
  logic [2:0]             r1_tc;
  logic [19:0]            r1_entropy;
  logic [19:0]            r1_control;
  logic [WINDOW_BITS-1:0] r1_window;

  logic                   r2_busy;
  logic                   r2_issue;
  logic [4:0]             r2_source;
  logic [2:0]             r2_error;
  logic [START_BITS-1:0]  r2_start;
  logic [START_BITS-1:0]  r2_offset;
  logic                   r2_short;
  logic [5:0]             r2_count;
  logic [5:0]             r2_slot;
  logic [1:0]             r2_payload_type;
  logic [7:0]             r2_ttl;
  logic [2:0]             r2_tc;
  logic [19:0]            r2_entropy;
  logic [19:0]            r2_control;
  logic [28:0]            r2_insert_ttl;
  logic [28:0]            r2_insert_tc;
  logic [28:0]            r2_insert_label;
  logic [29:1]            r2_fill_byte;
  logic [WINDOW_BITS-1:0] r2_window;

  logic                   r3_busy;
  logic                   r3_go_on;
  logic [2:0]             r3_code;
  logic [7:0]             r3_length;
  logic [2:0]             r3_error;
  logic [START_BITS-1:0]  r3_start;
  logic [START_BITS-1:0]  r3_offset;
  logic [5:0]             r3_count;
  logic [5:0]             r3_slot;
  logic [1:0]             r3_payload_type;
  logic [7:0]             r3_ttl;
  logic [2:0]             r3_tc;
  logic [19:0]            r3_entropy;
  logic [19:0]            r3_control;
  logic [WINDOW_BITS-1:0] r3_window;

  logic [19:0]           fetched;
  logic [19:0]           control;
  logic [5:0]            length;
  logic [START_BITS-1:0] offset;
  logic                  short;
  logic [28:0]           label_end;
  logic [28:0]           insert_ttl_next;
  logic [28:0]           insert_tc_next;
  logic [28:0]           insert_label_next;
  logic [29:1]           fill_byte_next;
  logic [4:0]            source_next;

  logic       fault;
  logic       over;
  logic       last;
  logic       full;
  logic       go_on_next;
  logic [2:0] code_next;

  // stage 0 result into r0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r0_busy <= 1'b0;
      r0_issue <= 1'b0;
    end else begin
      r0_busy <= hold | pop;
      r0_issue <= issue;
    end
  end

  always_ff @(posedge clk) begin
    r0_bank <= bank;
    r0_row <= row;
    r0_bypass <= bypass;
    r0_control <= r3_control;
    // a new packet keeps the old window bytes here, and its first placement in stage 3 clears them
    r0_window <= r3_window;
    if (hold) begin
      r0_error <= r3_error;
      r0_slot <= r3_slot;
      r0_payload_type <= r3_payload_type;
      r0_ttl <= r3_ttl;
      r0_tc <= r3_tc;
      r0_entropy <= r3_entropy;
    end else begin
      r0_error <= head_error;
      r0_slot <= head_slot;
      r0_payload_type <= head_payload_type;
      r0_ttl <= head_ttl;
      r0_tc <= head_tc;
      r0_entropy <= head_entropy;
    end
    if (r3_go_on) begin
      r0_start <= r3_offset;
      r0_count <= r3_count + 6'd1;
    end else if (hold) begin
      r0_start <= r3_start;
      r0_count <= r3_count;
    end else begin
      r0_start <= FULL_START;
      r0_count <= {5'd0, head_error == 3'd0};
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_busy <= 1'b0;
      r1_issue <= 1'b0;
    end else begin
      r1_busy <= r0_busy;
      r1_issue <= r0_issue;
    end
  end

  always_ff @(posedge clk) begin
    r1_bank <= r0_bank;
    r1_bypass <= r0_bypass;
    r1_error <= r0_error;
    r1_start <= r0_start;
    r1_count <= r0_count;
    r1_slot <= r0_slot;
    r1_payload_type <= r0_payload_type;
    r1_ttl <= r0_ttl;
    r1_tc <= r0_tc;
    r1_entropy <= r0_entropy;
    r1_control <= r0_control;
    r1_window <= r0_window;
  end

  // stage 2 control word select
  always_comb begin
    if (r1_bypass) begin
      fetched = write_control;
    end else begin
      fetched = bank_control[r1_bank];
    end
    if (r1_issue) begin
      control = fetched;
    end else begin
      control = r1_control;
    end
  end

  // stage 2 precompute for placement and the next decode
  assign length = control[5:0];
  assign {short, offset} = {1'b0, r1_start} - (START_BITS + 1)'(length);

  always_comb begin
    for (int k = 0; k < 29; k++) begin
      label_end[k] = length == 6'(k + 4);
    end
  end

  assign insert_ttl_next = label_end & {29{control[17]}};
  assign insert_tc_next = label_end & {29{control[18]}};
  assign insert_label_next = label_end & {29{control[19]}};

  // bytes 1 to 29 can be replaced whole by more than one field, bytes 0, 30 and 31 by one each
  assign fill_byte_next = {1'b0, insert_label_next[28:1]} | insert_label_next | {insert_ttl_next[26:0], 2'b00};

  assign source_next = {r1_bypass, ~r1_bypass & (r1_bank == 2'd3), ~r1_bypass & (r1_bank == 2'd2), ~r1_bypass & (r1_bank == 2'd1), ~r1_bypass & (r1_bank == 2'd0)};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r2_busy <= 1'b0;
      r2_issue <= 1'b0;
    end else begin
      r2_busy <= r1_busy;
      r2_issue <= r1_issue;
    end
  end

  always_ff @(posedge clk) begin
    r2_source <= source_next;
    r2_error <= r1_error;
    r2_start <= r1_start;
    r2_offset <= offset;
    r2_short <= short;
    r2_count <= r1_count;
    r2_slot <= r1_slot;
    r2_payload_type <= r1_payload_type;
    r2_ttl <= r1_ttl;
    r2_tc <= r1_tc;
    r2_entropy <= r1_entropy;
    r2_control <= control;
    r2_insert_ttl <= insert_ttl_next;
    r2_insert_tc <= insert_tc_next;
    r2_insert_label <= insert_label_next;
    r2_fill_byte <= fill_byte_next;
    r2_window <= r1_window;
  end

  // end conditions of the next decode, taken here so that the decode stage starts from flops
  assign fault = r2_error != 3'd0;
  assign over = r2_control[5] & (r2_control[4:0] != 5'd0);
  assign last = r2_control[16];
  assign full = r2_count == 6'd32;
  assign go_on_next = r2_busy & ~fault & ~over & ~r2_short & ~last & ~full;

  always_comb begin
    if (fault) begin
      code_next = r2_error;
    end else if (over) begin
      code_next = 3'd3;
    end else if (r2_short) begin
      code_next = 3'd2;
    end else if (last) begin
      code_next = 3'd0;
    end else begin
      code_next = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r3_busy <= 1'b0;
      r3_go_on <= 1'b0;
    end else begin
      r3_busy <= r2_busy;
      r3_go_on <= go_on_next;
    end
  end

  always_ff @(posedge clk) begin
    r3_code <= code_next;
    if (code_next == 3'd0) begin
      r3_length <= WINDOW_LENGTH - 8'(r2_offset);
    end else begin
      r3_length <= 8'd0;
    end
    r3_error <= r2_error;
    r3_start <= r2_start;
    r3_offset <= r2_offset;
    r3_count <= r2_count;
    r3_slot <= r2_slot;
    r3_payload_type <= r2_payload_type;
    r3_ttl <= r2_ttl;
    r3_tc <= r2_tc;
    r3_entropy <= r2_entropy;
    r3_control <= r2_control;
    r3_window <= window_next;
  end

  // decode side
  assign busy = r3_busy;
  assign go_on = r3_go_on;
  assign next_entry = r3_control[15:6];
  assign end_error = r3_code;
  assign end_length = r3_length;
  assign end_slot = r3_slot;
  assign end_tc = r3_tc;
  assign end_payload_type = r3_payload_type;
  assign end_window = r3_window;

  // bank reads of stages 1 and 2
  assign stage1_bank = {4{r0_issue}} & (4'b0001 << r0_bank);
  assign read_row = r0_row;
  assign stage2_bank = {4{r1_issue}} & (4'b0001 << r1_bank);

  // stage 3 side
  assign place = r2_issue;
  assign place_first = r2_count == 6'd1;
  assign source = r2_source;
  assign place_offset = r2_offset;
  assign place_start = r2_start;
  assign fill_byte = r2_fill_byte;
  assign insert_ttl = r2_insert_ttl;
  assign insert_tc = r2_insert_tc;
  assign insert_label = r2_insert_label;
  assign place_ttl = r2_ttl;
  assign place_tc = r2_tc;
  assign place_entropy = r2_entropy;
  assign place_window = r2_window;

endmodule
