module eps_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] pointer,
  output logic [3:0] grant
);

  logic [1:0] index;
  logic       found;

  // first request at or after the pointer
  always_comb begin
    grant = '0;
    found = 1'b0;
    index = pointer;
    for (int k = 0; k < 4; k++) begin
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
      index = index + 2'd1;
    end
  end

endmodule
