module eps_slice_decode (
  input  logic        busy,
  input  logic        go_on,
  input  logic [9:0]  next_entry,
  input  logic        room,
  input  logic        waiting,
  input  logic [9:0]  head_entry,
  input  logic [2:0]  head_error,
  input  logic        starve,
  input  logic        write_valid,
  input  logic        control_pending,
  input  logic [9:0]  write_entry,
  output logic        hold,
  output logic        pop,
  output logic        push,
  output logic        issue,
  output logic [1:0]  bank,
  output logic [7:0]  row,
  output logic        bypass,
  output logic [3:0]  control_ce,
  output logic [3:0]  control_we,
  output logic [31:0] control_addr,
  output logic [3:0]  control_enable,
  output logic        control_written
);

  logic       may_start;
  logic       head_read;
  logic [3:0] read_bank;
  logic [3:0] write_bank;
  logic       next_match;
  logic       head_match;

  // end, continue or start
  // go_on already folds in every end condition of the walk, computed in stage 3
  assign hold = busy & (go_on | ~room);
  assign push = busy & ~go_on & room;
  assign may_start = ~busy | ~go_on & room;
  assign pop = may_start & waiting & ~starve;
  assign head_read = pop & (head_error == 3'd0);

  // next read
  assign issue = go_on | head_read;
  assign bank = go_on ? next_entry[1:0] : head_entry[1:0];
  assign row = go_on ? next_entry[9:2] : head_entry[9:2];

  // bypass compare
  assign next_match = write_entry == next_entry;
  assign head_match = write_entry == head_entry;
  assign bypass = write_valid & (go_on ? next_match : head_match);

  // control macro pins
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_bank[b] = go_on & (next_entry[1:0] == 2'(b)) | head_read & (head_entry[1:0] == 2'(b));
      write_bank[b] = control_pending & (write_entry[1:0] == 2'(b));
      control_ce[b] = read_bank[b] | write_bank[b];
      control_we[b] = write_bank[b] & ~read_bank[b];
      if (read_bank[b]) begin
        control_addr[8*b +: 8] = row;
      end else begin
        control_addr[8*b +: 8] = write_entry[9:2];
      end
    end
  end

  assign control_written = |control_we;

  // control macro clock enables, from registers alone: a bank runs its clock when it holds the thread's
  // next pointer while the walk goes on, the pending queue's head without an error code while it does
  // not (go_on folds in every end of the walk, so a head can start only then), or the control write
  // that control_pending owes it
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      control_enable[b] = go_on & (next_entry[1:0] == 2'(b))
                        | ~go_on & waiting & (head_error == 3'd0) & (head_entry[1:0] == 2'(b))
                        | control_pending & (write_entry[1:0] == 2'(b));
    end
  end

endmodule
