package eps_model_pkg;

  localparam int WINDOW = 128;
  localparam int SLICES = 4;
  localparam int SLOTS = 64;

  typedef struct packed {
    logic [9:0]  head;
    logic [5:0]  slot;
    logic [1:0]  payload_type;
    logic [7:0]  ttl;
    logic [2:0]  tc;
    logic [19:0] entropy;
    logic [2:0]  error;
  } packet_t;

  typedef struct packed {
    logic [9:0]  nh_index;
    logic [1:0]  payload_type;
    logic [7:0]  ttl;
    logic [2:0]  tc;
    logic [19:0] entropy;
  } descriptor_t;

  typedef struct packed {
    logic          busy;
    logic [2:0]    error;
    logic [7:0]    start;
    logic [5:0]    count;
    logic [5:0]    slot;
    logic [1:0]    payload_type;
    logic [7:0]    ttl;
    logic [2:0]    tc;
    logic [19:0]   entropy;
    logic [31:0]   control;
    logic [1023:0] window;
    logic          issue;
    logic [9:0]    index;
    logic          bypass;
    logic [31:0]   read_control;
    logic [255:0]  read_data;
  } context_t;

  typedef struct packed {
    logic [1023:0] window;
    logic [7:0]    length;
    logic [2:0]    error;
    logic [5:0]    slot;
    logic [2:0]    tc;
    logic [1:0]    payload_type;
  } completion_t;

  typedef struct packed {
    logic [511:0] data;
    logic         sop;
    logic         eop;
    logic [7:0]   length;
    logic [2:0]   error;
    logic [2:0]   tc;
    logic [1:0]   payload_type;
  } beat_t;

  function automatic logic [5:0] control_length(logic [31:0] control);
    return control[5:0];
  endfunction

  function automatic logic [9:0] control_next(logic [31:0] control);
    return control[15:6];
  endfunction

  function automatic logic control_end(logic [31:0] control);
    return control[16];
  endfunction

  function automatic logic [2:0] control_insert(logic [31:0] control);
    return control[19:17];
  endfunction

  // the label is the last four entry bytes in network order
  function automatic logic [255:0] insert_fields(
    logic [255:0] bytes,
    logic [5:0]   length,
    logic [2:0]   kind,
    logic [7:0]   ttl,
    logic [2:0]   tc,
    logic [19:0]  entropy
  );
    logic [255:0] result;
    int           last;
    result = bytes;
    last = int'(length);
    if (last >= 4 && last <= 32) begin
      if (kind[0]) begin
        result[8 * (last - 1) +: 8] = ttl;
      end
      if (kind[1]) begin
        result[8 * (last - 2) + 1 +: 3] = tc;
      end
      if (kind[2]) begin
        result[8 * (last - 4) +: 8] = entropy[19:12];
        result[8 * (last - 3) +: 8] = entropy[11:4];
        result[8 * (last - 2) + 4 +: 4] = entropy[3:0];
      end
    end
    return result;
  endfunction

  function automatic logic [1023:0] place_bytes(
    logic [1023:0] window,
    logic [255:0]  bytes,
    int            start,
    int            length
  );
    logic [1023:0] result;
    result = window;
    for (int j = 0; j < length; j++) begin
      result[8 * (start - length + j) +: 8] = bytes[8 * j +: 8];
    end
    return result;
  endfunction

endpackage
