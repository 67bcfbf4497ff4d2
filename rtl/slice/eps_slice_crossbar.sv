module eps_slice_crossbar #(
  parameter int WINDOW_BYTES = 128,
  localparam int START_BITS = $clog2(WINDOW_BYTES + 1),
  localparam int WINDOW_BITS = WINDOW_BYTES * 8,
  localparam int SHIFTS = $clog2(WINDOW_BYTES)
) (
  input  logic [255:0]           entry_bytes,
  input  logic [START_BITS-1:0]  offset,
  input  logic [START_BITS-1:0]  start,
  input  logic                   place,
  input  logic                   first,
  input  logic [WINDOW_BITS-1:0] window,
  output logic [WINDOW_BITS-1:0] window_next
);

  logic [SHIFTS:0][WINDOW_BITS-1:0] shifted;
  logic [WINDOW_BYTES-1:0]          covered;
  logic [WINDOW_BYTES-1:0]          keep;

  // byte shifter, smallest step first so the early steps stay narrow
  assign shifted[0] = WINDOW_BITS'(entry_bytes);

  for (genvar s = 0; s < SHIFTS; s++) begin : g_shift
    assign shifted[s + 1] = offset[s] ? shifted[s] << (8 << s) : shifted[s];
  end

  // merge, clearing the rest of the window on the first entry of a packet
  always_comb begin
    for (int p = 0; p < WINDOW_BYTES; p++) begin
      covered[p] = place & (START_BITS'(p) >= offset) & (START_BITS'(p) < start);
      keep[p] = ~covered[p] & ~(place & first);
      window_next[8*p +: 8] = shifted[SHIFTS][8*p +: 8] & {8{covered[p]}} | window[8*p +: 8] & {8{keep[p]}};
    end
  end

endmodule
