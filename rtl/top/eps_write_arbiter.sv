module eps_write_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [3:0][3:0] ahead;
  logic [1:0]      start;

  // ahead[s][t] is set when slice t comes before slice s in the order from start
  function automatic logic [3:0][3:0] order(input logic [1:0] first);
    logic [3:0][3:0] result;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        result[s][t] = 2'(t - first) < 2'(s - first);
      end
    end
    return result;
  endfunction

  // the order is kept decoded to keep a grant two gates deep
  for (genvar s = 0; s < 4; s++) begin : g_grant
    assign grant[s] = request[s] && !(|(request & ahead[s]));
  end

  assign start = {grant[1] || grant[2], grant[0] || grant[2]};

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead <= order(2'd0);
    end else if (|grant) begin
      ahead <= order(start);
    end
  end

endmodule
