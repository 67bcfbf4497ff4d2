// bound into the RTL's own modules; a netlist or a flattened copy of a level has none of them, and
// there the binds of that level are left out
package eps_memory_gates_pkg;

  localparam int MAX_PINS = 128;
  localparam int MAX_LEVELS = 8;

  // terms of a specified enable, each set by the module that holds its registers
  localparam int READ_TERM = 0;
  localparam int HEAD_TERM = 1;
  localparam int WRITE_TERM = 2;
  localparam int HEAD_ALLOWED = 3;

  // the head term counts only where the walk does not go on, which the context holds
  function automatic logic enabled(bit [3:0] bits);
    return bits[READ_TERM] | bits[WRITE_TERM] | bits[HEAD_TERM] & bits[HEAD_ALLOWED];
  endfunction

  string      pin_names[MAX_PINS];
  int         pin_count;
  bit [3:0]   wanted[MAX_PINS];
  bit [3:0]   terms[MAX_PINS];
  bit         observed[MAX_PINS];
  string      level_names[MAX_LEVELS];
  int         level_count;
  bit         armed[MAX_LEVELS];
  bit         resetting[MAX_LEVELS];
  bit         reported;
  int         failures;
  int         cover_counts[string];

  // indexes made on first use, so that pins and terms may start in any order
  function automatic int pin_index(string name);
    for (int i = 0; i < pin_count; i++) begin
      if (pin_names[i] == name) return i;
    end
    if (pin_count == MAX_PINS) $fatal(1, "memory gates: more than %0d pins", MAX_PINS);
    pin_names[pin_count] = name;
    pin_count++;
    return pin_count - 1;
  endfunction

  function automatic int level_index(string name);
    for (int i = 0; i < level_count; i++) begin
      if (level_names[i] == name) return i;
    end
    if (level_count == MAX_LEVELS) $fatal(1, "memory gates: more than %0d levels", MAX_LEVELS);
    level_names[level_count] = name;
    level_count++;
    return level_count - 1;
  endfunction

  // the path less its last count names
  function automatic string up(string path, int count);
    int cut = path.len();
    for (int i = path.len() - 1; i >= 0 && count > 0; i--) begin
      if (path[i] == ".") begin
        cut = i;
        count--;
      end
    end
    return path.substr(0, cut - 1);
  endfunction

  function automatic int claim(string name, int term);
    int index = pin_index(name);
    terms[index][term] = 1'b1;
    return index;
  endfunction

  function automatic void set_term(int index, int term, logic value);
    bit [3:0] bits = wanted[index];
    bits[term] = (value === 1'b1);
    wanted[index] = bits;
  endfunction

  // every failure counts, and the first twenty are printed
  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $error("%s", message);
    if (failures == 20) $display("memory gates: further failures are counted, not printed");
  endfunction

  // the first hit and every tenfold count are printed as they come, since the bench's last line must
  // stay its verdict
  function automatic void count_cover(string name, string where);
    if (!cover_counts.exists(name)) begin
      cover_counts[name] = 0;
      $display("memory gates: cover %s, first at %0t in %s", name, $realtime, where);
    end
    cover_counts[name]++;
    if (cover_counts[name] inside {10, 100, 1000, 10000}) begin
      $display("memory gates: cover %s, %0d hits by %0t", name, cover_counts[name], $realtime);
    end
  endfunction

  // every gated pin has a specified enable, and every specified pin is gated
  function automatic void report();
    int missing = 0;
    int orphans = 0;
    int pins = 0;
    reported = 1'b1;
    for (int i = 0; i < pin_count; i++) begin
      if (observed[i]) pins++;
      if (observed[i] && terms[i] == '0) begin
        fail($sformatf("memory gate %s: no specified enable", pin_names[i]));
        missing++;
      end
      if (!observed[i]) begin
        fail($sformatf("memory gate %s: specified, but no gated pin there", pin_names[i]));
        orphans++;
      end
    end
    $display("memory gates: %0d gated pins checked, %0d without a specified enable, %0d specified without a pin",
             pins, missing, orphans);
  endfunction

endpackage

// one gated macro clock pin, judged on the ungated clock in the cycles after its level's reset has
// acted
module eps_memory_gate_pin #(
  parameter string PIN = "clk",
  parameter string LEVEL = "slice"
) (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic access,
  input logic write,
  input logic pin_clock
);

  import eps_memory_gates_pkg::*;

  string wrapper;
  string name;
  int    index;
  int    level;
  int    rises;
  int    rises_before;
  bit    judge;
  logic  enable_q;
  logic  test_q;
  logic  access_q;
  logic  write_q;

  initial begin
    wrapper = up($sformatf("%m"), 1);
    name = {wrapper, "/", PIN};
    index = pin_index(name);
    level = level_index(up(wrapper, 2));
    observed[index] = 1'b1;
  end

  always @(posedge pin_clock) begin
    rises++;
  end

  // pre-edge values, as the macro takes them
  always @(posedge clk) begin
    judge = armed[level];
    enable_q = enable;
    test_q = test_enable;
    access_q = access;
    write_q = write;
  end

  // judged at the falling edge, once every term of the rising edge is set
  always @(negedge clk) begin
    if (judge) begin
      if (!reported) report();
      if (access_q === 1'b1 && enable_q !== 1'b1) begin
        fail($sformatf("memory gate %s: access with the clock enable %b", name, enable_q));
      end
      if (enable_q !== enabled(wanted[index])) begin
        fail($sformatf("memory gate %s: clock enable %b where the specification gives %b (terms %b)", name,
                       enable_q, enabled(wanted[index]), wanted[index]));
      end
      if (rises - rises_before != int'((enable_q | test_q) === 1'b1)) begin
        fail($sformatf("memory gate %s: %0d clock edges at an edge whose enable is %b", name,
                       rises - rises_before, enable_q | test_q));
      end
      if (resetting[level] && write_q === 1'b1) count_cover({"macro write at a reset edge, ", LEVEL}, name);
    end
    rises_before = rises;
  end

endmodule

// a level is judged from the edge after its first reset edge on, and through every later reset
module eps_memory_gates_arm (
  input logic clk,
  input logic reset
);

  import eps_memory_gates_pkg::*;

  int level;
  bit acted;

  initial begin
    level = level_index(up($sformatf("%m"), 2));
  end

  always @(posedge clk) begin
    resetting[level] = reset === 1'b1;
    if (reset === 1'b1) acted <= 1'b1;
  end

  always @(negedge clk) begin
    if (acted) armed[level] = 1'b1;
  end

endmodule

// slice data pairs: the stage-1 read, R0's issue flag and bank; control macros: R3's continue flag
// with the next pointer's bank
module eps_memory_gates_context (
  input logic       clk,
  input logic       r0_issue,
  input logic [1:0] r0_bank,
  input logic       go_on,
  input logic [9:0] next_entry
);

  import eps_memory_gates_pkg::*;

  string slice;
  int    low[4];
  int    high[4];
  int    control[4];

  initial begin
    slice = up($sformatf("%m"), 2);
    for (int b = 0; b < 4; b++) begin
      low[b] = claim($sformatf("%s.u_bank%0d.u_data_lo/clk", slice, b), READ_TERM);
      high[b] = claim($sformatf("%s.u_bank%0d.u_data_hi/clk", slice, b), READ_TERM);
      control[b] = claim($sformatf("%s.u_bank%0d.u_ctrl/clk", slice, b), READ_TERM);
      void'(claim($sformatf("%s.u_bank%0d.u_ctrl/clk", slice, b), HEAD_ALLOWED));
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      set_term(low[b], READ_TERM, r0_issue && r0_bank == 2'(b));
      set_term(high[b], READ_TERM, r0_issue && r0_bank == 2'(b));
      set_term(control[b], READ_TERM, go_on && next_entry[1:0] == 2'(b));
      set_term(control[b], HEAD_ALLOWED, !go_on);
    end
  end

endmodule

// slice control macros: the pending queue's head without an error code
module eps_memory_gates_pending (
  input logic       clk,
  input logic       waiting,
  input logic [9:0] head_entry,
  input logic [2:0] head_error
);

  import eps_memory_gates_pkg::*;

  string slice;
  int    control[4];

  initial begin
    slice = up($sformatf("%m"), 2);
    for (int b = 0; b < 4; b++) begin
      control[b] = claim($sformatf("%s.u_bank%0d.u_ctrl/clk", slice, b), HEAD_TERM);
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      set_term(control[b], HEAD_TERM, waiting && head_error == 3'd0 && head_entry[1:0] == 2'(b));
    end
  end

endmodule

// slice data pairs and control macros, the writes owed; resets that meet table writes
module eps_memory_gates_table (
  input logic       clk,
  input logic       reset_n,
  input logic       data_pending,
  input logic       control_pending,
  input logic [9:0] write_entry
);

  import eps_memory_gates_pkg::*;

  string slice;
  int    level;
  int    low[4];
  int    high[4];
  int    control[4];

  initial begin
    slice = up($sformatf("%m"), 2);
    level = level_index(slice);
    for (int b = 0; b < 4; b++) begin
      low[b] = claim($sformatf("%s.u_bank%0d.u_data_lo/clk", slice, b), WRITE_TERM);
      high[b] = claim($sformatf("%s.u_bank%0d.u_data_hi/clk", slice, b), WRITE_TERM);
      control[b] = claim($sformatf("%s.u_bank%0d.u_ctrl/clk", slice, b), WRITE_TERM);
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      set_term(low[b], WRITE_TERM, data_pending && write_entry[1:0] == 2'(b));
      set_term(high[b], WRITE_TERM, data_pending && write_entry[1:0] == 2'(b));
      set_term(control[b], WRITE_TERM, control_pending && write_entry[1:0] == 2'(b));
    end
  end

  // a write not yet done at a reset edge; a commit never meets one in the input register, since the
  // slice's reset follows the top's by the depth of the table ports
  always @(posedge clk) begin
    if (reset_n === 1'b0 && armed[level] && (control_pending === 1'b1 || data_pending === 1'b1)) begin
      count_cover("table write pending at a slice reset edge", slice);
    end
  end

endmodule

// next-hop banks: the descriptor buffer's head, or the pending write
module eps_memory_gates_nexthop (
  input logic       clk,
  input logic       reset,
  input logic       head_valid,
  input logic [9:0] head_nh_index,
  input logic       pending,
  input logic [9:0] pending_index
);

  import eps_memory_gates_pkg::*;

  string level;
  int    bank[4];

  initial begin
    level = up($sformatf("%m"), 1);
    for (int b = 0; b < 4; b++) begin
      bank[b] = claim($sformatf("%s.u_nexthop%0d/clk", level, b), READ_TERM);
      void'(claim($sformatf("%s.u_nexthop%0d/clk", level, b), WRITE_TERM));
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      set_term(bank[b], READ_TERM, head_valid && head_nh_index[1:0] == 2'(b));
      set_term(bank[b], WRITE_TERM, pending && pending_index[1:0] == 2'(b));
    end
    if (reset === 1'b1 && pending === 1'b1) count_cover("next-hop write pending at a core reset edge", level);
  end

endmodule

// reorder write clocks: a candidate of the half, registered valid and not blocked by a grant in the
// two cycles before
module eps_memory_gates_reorder (
  input logic       clk,
  input logic [3:0] first_valid_q,
  input logic [3:0] last_valid_q,
  input logic [3:0] blocked_q
);

  import eps_memory_gates_pkg::*;

  string level;
  int    write[16];

  initial begin
    level = up($sformatf("%m"), 1);
    for (int k = 0; k < 16; k++) begin
      write[k] = claim($sformatf("%s.u_rob%0d/wclk", level, k), WRITE_TERM);
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      set_term(write[k], WRITE_TERM, |((k < 8 ? first_valid_q : last_valid_q) & ~blocked_q));
    end
  end

endmodule

// reorder read clocks: the half of the read pointer's next beat once its slot is complete, and the
// hard case of a one-beat header followed by a two-beat one
module eps_memory_gates_output (
  input logic        clk,
  input logic        reset,
  input logic        head_complete,
  input logic [15:0] head_sideband,
  input logic        first_sent,
  input logic        read_first,
  input logic        read_last,
  input logic        hdr_ready
);

  import eps_memory_gates_pkg::*;

  string level;
  int    read[16];
  int    level_number;
  logic  two_beats;
  logic  one_beat_read;

  initial begin
    level = up($sformatf("%m"), 2);
    level_number = level_index(level);
    for (int k = 0; k < 16; k++) begin
      read[k] = claim($sformatf("%s.u_reorder.u_rob%0d/rclk", level, k), READ_TERM);
    end
  end

  // sideband: length 15:8, error code 7:5
  assign two_beats = head_sideband[7:5] == 3'd0 && head_sideband[15:8] > 8'd64;

  always @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (k < 8) begin
        set_term(read[k], READ_TERM, head_complete && two_beats && !first_sent);
      end else begin
        set_term(read[k], READ_TERM, head_complete && (!two_beats || first_sent));
      end
    end
  end

  // hdr_ready as it stands at the edge of the first-half read
  always @(posedge clk) begin
    if (armed[level_number] && reset !== 1'b1) begin
      if (one_beat_read && read_first === 1'b1) begin
        count_cover($sformatf("first-half read after a one-beat header, hdr_ready %b", hdr_ready), level);
      end
    end
    one_beat_read <= read_last === 1'b1 && !first_sent && two_beats !== 1'b1 && reset !== 1'b1;
  end

endmodule

bind eps_sram_256x128 eps_memory_gate_pin u_gate_check (
  .clk         (clk),
  .enable      (clock_enable),
  .test_enable (test_enable),
  .access      (ce | we),
  .write       (ce & we),
  .pin_clock   (macro_clk)
);

bind eps_sram_256x32 eps_memory_gate_pin u_gate_check (
  .clk         (clk),
  .enable      (clock_enable),
  .test_enable (test_enable),
  .access      (ce | we),
  .write       (ce & we),
  .pin_clock   (macro_clk)
);

bind eps_sram_256x64 eps_memory_gate_pin #(.LEVEL("top")) u_gate_check (
  .clk         (clk),
  .enable      (clock_enable),
  .test_enable (test_enable),
  .access      (ce | we),
  .write       (ce & we),
  .pin_clock   (macro_clk)
);

bind eps_regfile_64x64 eps_memory_gate_pin #(.PIN("wclk"), .LEVEL("top")) u_write_gate_check (
  .clk         (clk),
  .enable      (write_enable),
  .test_enable (test_enable),
  .access      (we),
  .write       (we),
  .pin_clock   (write_clk)
);

bind eps_regfile_64x64 eps_memory_gate_pin #(.PIN("rclk"), .LEVEL("top")) u_read_gate_check (
  .clk         (clk),
  .enable      (read_enable),
  .test_enable (test_enable),
  .access      (re),
  .write       (1'b0),
  .pin_clock   (read_clk)
);

bind eps_slice_context eps_memory_gates_context u_gate_check (
  .clk        (clk),
  .r0_issue   (r0_issue),
  .r0_bank    (r0_bank),
  .go_on      (r3_go_on),
  .next_entry (r3_control[15:6])
);

bind eps_slice_pending eps_memory_gates_pending u_gate_check (
  .clk        (clk),
  .waiting    (waiting),
  .head_entry (head_entry),
  .head_error (head_error)
);

bind eps_slice_table eps_memory_gates_table u_gate_check (
  .clk             (clk),
  .reset_n         (reset_n),
  .data_pending    (data_pending),
  .control_pending (control_pending),
  .write_entry     (write_entry)
);

bind eps_slice_table eps_memory_gates_arm u_gate_arm (
  .clk   (clk),
  .reset (!reset_n)
);

bind eps_nexthop eps_memory_gates_nexthop u_gate_check (
  .clk           (clk),
  .reset         (reset),
  .head_valid    (lookup_valid),
  .head_nh_index (lookup_index),
  .pending       (pending),
  .pending_index (pending_index)
);

bind eps_nexthop eps_memory_gates_arm u_gate_arm (
  .clk   (clk),
  .reset (reset)
);

bind eps_reorder eps_memory_gates_reorder u_gate_check (
  .clk           (clk),
  .first_valid_q (first_valid_q),
  .last_valid_q  (last_valid_q),
  .blocked_q     (blocked_q)
);

bind eps_output eps_memory_gates_output u_gate_check (
  .clk           (clk),
  .reset         (reset),
  .head_complete (head_complete),
  .head_sideband (head_sideband),
  .first_sent    (first_sent),
  .read_first    (read_first),
  .read_last     (read_last),
  .hdr_ready     (hdr_ready)
);
