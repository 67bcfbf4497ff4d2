module eps_slice_pending (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [9:0]  push_head,
  input  logic [5:0]  push_slot,
  input  logic [1:0]  push_payload_type,
  input  logic [7:0]  push_ttl,
  input  logic [2:0]  push_tc,
  input  logic [19:0] push_entropy,
  input  logic [2:0]  push_error,
  input  logic        pop,
  output logic        ready,
  output logic        waiting,
  output logic [9:0]  head_entry,
  output logic [5:0]  head_slot,
  output logic [1:0]  head_payload_type,
  output logic [7:0]  head_ttl,
  output logic [2:0]  head_tc,
  output logic [19:0] head_entropy,
  output logic [2:0]  head_error
);

  localparam int PACKET_BITS = 52;

  logic [PACKET_BITS-1:0]      incoming;
  logic [3:0][PACKET_BITS-1:0] entry;
  logic [3:0][PACKET_BITS-1:0] entry_after;
  logic [3:0][PACKET_BITS-1:0] entry_next;
  logic [3:0]                  entry_load;
  logic [3:0]                  occupied;
  logic [3:0]                  occupied_below;
  logic [3:0]                  occupied_after;

  assign incoming = {push_head, push_slot, push_payload_type, push_ttl, push_tc, push_entropy, push_error};

  // the head always sits in entry 0, so the decode stage reads it straight from flops
  assign {head_entry, head_slot, head_payload_type, head_ttl, head_tc, head_entropy, head_error} = entry[0];
  assign waiting = occupied[0];

  // shift on pop, fill the first free entry on push
  assign occupied_below = {occupied[2:0], 1'b1};
  assign occupied_after = {1'b0, occupied[3:1]};
  assign entry_after = {incoming, entry[3:1]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (pop) begin
        entry_load[i] = occupied[i];
      end else begin
        entry_load[i] = push & ~occupied[i] & occupied_below[i];
      end
      if (pop & occupied_after[i]) begin
        entry_next[i] = entry_after[i];
      end else begin
        entry_next[i] = incoming;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic                   entry_clk;
    logic [PACKET_BITS-1:0] packet;

    eps_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      packet <= entry_next[i];
    end

    assign entry[i] = packet;
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= 4'd0;
      ready <= 1'b0;
    end else begin
      ready <= pop;
      if (pop & ~push) begin
        occupied <= occupied >> 1;
      end else if (push & ~pop) begin
        occupied <= {occupied[2:0], 1'b1};
      end
    end
  end

endmodule
