module eps_desc_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [9:0]  desc_nh_index,
  input  logic [1:0]  desc_payload_type,
  input  logic [7:0]  desc_ttl,
  input  logic [2:0]  desc_tc,
  input  logic [19:0] desc_entropy,
  input  logic        hold_next,
  input  logic        pop,
  output logic        head_valid,
  output logic [9:0]  head_nh_index,
  output logic [1:0]  head_payload_type,
  output logic [7:0]  head_ttl,
  output logic [2:0]  head_tc,
  output logic [19:0] head_entropy
);

  logic [1:0][42:0] entry;
  logic [1:0]       occupied;
  logic [1:0]       occupied_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;

  assign push = desc_valid && desc_ready;

  // free entries load from the pins in every cycle and desc_valid moves only the pointers
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!occupied[i]) begin
        entry[i] <= {desc_nh_index, desc_payload_type, desc_ttl, desc_tc, desc_entropy};
      end
    end
  end

  always_comb begin
    occupied_next = occupied;
    if (pop) begin
      occupied_next[read_pointer] = 1'b0;
    end
    if (push) begin
      occupied_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      desc_ready <= !(&occupied_next) && !hold_next;
    end
  end

  assign head_valid = occupied[read_pointer];
  assign {head_nh_index, head_payload_type, head_ttl, head_tc, head_entropy} = entry[read_pointer];

endmodule
