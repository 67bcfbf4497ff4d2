module eps_slice_insert (
  input  logic [4:0]        source,
  input  logic [3:0][255:0] bank_data,
  input  logic [255:0]      write_data,
  input  logic [29:1]       fill_byte,
  input  logic [28:0]       insert_ttl,
  input  logic [28:0]       insert_tc,
  input  logic [28:0]       insert_label,
  input  logic [7:0]        ttl,
  input  logic [2:0]        tc,
  input  logic [19:0]       entropy,
  output logic [255:0]      entry_bytes
);

  logic [255:0] stored;
  logic [255:0] fill_mask;
  logic [255:0] fill_value;
  logic [31:0]  whole;

  // byte select
  always_comb begin
    stored = write_data & {256{source[4]}};
    for (int b = 0; b < 4; b++) begin
      stored = stored | bank_data[b] & {256{source[b]}};
    end
  end

  // label stack entry fields, bit k of insert_* marks a label starting at entry byte k
  // whole marks the bytes replaced whole, so the mask of most bits comes straight from a flop
  assign whole = {insert_ttl[28:27], fill_byte, insert_label[0]};

  always_comb begin
    fill_value = '0;
    for (int j = 0; j < 32; j++) begin
      fill_mask[8*j +: 8] = {8{whole[j]}};
    end
    for (int k = 0; k < 29; k++) begin
      fill_mask[8*(k + 2) + 4 +: 4] = fill_mask[8*(k + 2) + 4 +: 4] | {4{insert_label[k]}};
      fill_mask[8*(k + 2) + 1 +: 3] = fill_mask[8*(k + 2) + 1 +: 3] | {3{insert_tc[k]}};
      fill_value[8*k +: 8] = fill_value[8*k +: 8] | entropy[19:12] & {8{insert_label[k]}};
      fill_value[8*(k + 1) +: 8] = fill_value[8*(k + 1) +: 8] | entropy[11:4] & {8{insert_label[k]}};
      fill_value[8*(k + 2) + 4 +: 4] = fill_value[8*(k + 2) + 4 +: 4] | entropy[3:0] & {4{insert_label[k]}};
      fill_value[8*(k + 2) + 1 +: 3] = fill_value[8*(k + 2) + 1 +: 3] | tc & {3{insert_tc[k]}};
      fill_value[8*(k + 3) +: 8] = fill_value[8*(k + 3) +: 8] | ttl & {8{insert_ttl[k]}};
    end
  end

  assign entry_bytes = stored & ~fill_mask | fill_value;

endmodule
