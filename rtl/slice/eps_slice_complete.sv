module eps_slice_complete #(
  parameter int WINDOW_BYTES = 128,
  localparam int WINDOW_BITS = WINDOW_BYTES * 8,
  localparam int KEPT_BYTES = (WINDOW_BYTES < 128) ? WINDOW_BYTES : 128,
  localparam int KEPT_BITS = KEPT_BYTES * 8,
  localparam int GROUPS = (KEPT_BITS + 127) / 128
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WINDOW_BITS-1:0] window,
  input  logic [7:0]             length,
  input  logic [2:0]             error,
  input  logic [5:0]             slot,
  input  logic [2:0]             tc,
  input  logic [1:0]             payload_type,
  output logic                   room,
  input  logic                   res_ready,
  output logic                   res_valid,
  output logic [5:0]             res_slot,
  output logic                   res_last,
  output logic [7:0]             res_len,
  output logic [2:0]             res_error,
  output logic [2:0]             res_tc,
  output logic [1:0]             res_payload_type,
  output logic [511:0]           res_data,
  output logic                   res_credit
);

  logic [KEPT_BITS-1:0]      kept;
  logic [22:0]               sideband;
  logic [1:0]                entry_load;
  logic [1:0][KEPT_BITS-1:0] stored;
  logic [1:0][22:0]          stored_sideband;
  logic [1:0]                occupied;
  logic                      write_pointer;
  logic                      read_pointer;

  logic [KEPT_BITS-1:0] head_window;
  logic                 head_two;
  logic [7:0]           head_length;
  logic [2:0]           head_error;
  logic [5:0]           head_slot;
  logic [2:0]           head_tc;
  logic [1:0]           head_payload_type;
  logic                 first_sent;
  logic                 first_beat;
  logic                 good;
  logic                 load;
  logic                 take;
  logic                 pull;
  logic                 sideband_clk;
  logic [511:0]         beat;

  // completion queue of two windows
  // only the last 128 bytes of a window can reach a result beat
  assign kept = window[WINDOW_BITS-1 -: KEPT_BITS];
  assign sideband = {(error == 3'd0) & (length > 8'd64), length, error, slot, tc, payload_type};
  assign entry_load = {push & write_pointer, push & ~write_pointer};
  assign room = ~occupied[1];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clk;
    logic [22:0] entry_sideband;

    eps_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_sideband <= sideband;
    end

    assign stored_sideband[e] = entry_sideband;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LOW = g * 128;
      localparam int HIGH = (LOW + 128 < KEPT_BITS) ? LOW + 128 : KEPT_BITS;

      logic                group_clk;
      logic [HIGH-LOW-1:0] bits;

      eps_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[e]),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        bits <= kept[HIGH-1:LOW];
      end

      assign stored[e][HIGH-1:LOW] = bits;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      res_credit <= 1'b0;
    end else begin
      res_credit <= push;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pull) begin
        read_pointer <= ~read_pointer;
      end
      if (push & ~pull) begin
        occupied <= {occupied[0], 1'b1};
      end else if (pull & ~push) begin
        occupied <= {1'b0, occupied[1]};
      end
    end
  end

  // queue head
  assign head_window = read_pointer ? stored[1] : stored[0];
  assign {head_two, head_length, head_error, head_slot, head_tc, head_payload_type} = read_pointer ? stored_sideband[1] : stored_sideband[0];
  assign first_beat = head_two & ~first_sent;
  assign good = head_error == 3'd0;

  // beat data, the first beat takes window bytes W-128 to W-65 and the last beat W-64 to W-1
  for (genvar k = 0; k < 64; k++) begin : g_byte
    localparam int FIRST = KEPT_BYTES - 128 + k;
    localparam int LAST = KEPT_BYTES - 64 + k;

    logic [7:0] first_byte;
    logic [7:0] last_byte;

    if (FIRST >= 0) begin : g_first
      assign first_byte = head_window[8*FIRST +: 8];
    end else begin : g_first_zero
      assign first_byte = 8'd0;
    end

    if (LAST >= 0) begin : g_last
      assign last_byte = head_window[8*LAST +: 8];
    end else begin : g_last_zero
      assign last_byte = 8'd0;
    end

    assign beat[8*k +: 8] = first_byte & {8{first_beat}} | last_byte & {8{~first_beat & good}};
  end

  // result register
  assign load = ~res_valid | res_ready;
  assign take = load & occupied[0];
  assign pull = take & ~first_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      first_sent <= 1'b0;
    end else begin
      if (load) begin
        res_valid <= occupied[0];
      end
      if (take) begin
        first_sent <= first_beat;
      end
    end
  end

  eps_clock_gate u_gate_sideband (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    res_last <= ~first_beat;
    res_len <= head_length;
    res_error <= head_error;
    res_slot <= head_slot;
    res_tc <= head_tc;
    res_payload_type <= head_payload_type;
  end

  for (genvar q = 0; q < 4; q++) begin : g_result
    logic         result_clk;
    logic [127:0] bits;

    eps_clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      bits <= beat[128*q +: 128];
    end

    assign res_data[128*q +: 128] = bits;
  end

endmodule
