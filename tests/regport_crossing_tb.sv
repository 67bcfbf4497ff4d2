// the register port and the commit engine with transport delays on the request, busy and acknowledge
// crossings, after a reg_rst_n pulse that no reg_clk edge samples, swept over the delays and the clk
// phase at both grades' periods
module regport_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] COMMIT = 8'h10;
  localparam logic [9:0] DROPPED = 10'd5;
  localparam logic [9:0] NEXT = 10'd6;
  localparam int SETUP_EDGES = 32;
  localparam int PHASE_STEP_PS = 8;
  localparam int HOLDS [3] = '{0, 4, 16};

  logic             clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic             reg_rst_n = 1'b0;
  logic             core_reset = 1'b1;
  logic             reg_req = 1'b0;
  logic             reg_we = 1'b0;
  logic [7:0]       reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;

  logic             request;
  logic             request_core = 1'b0;
  logic             core_ack;
  logic             core_busy;
  logic             ack_port = 1'b0;
  logic             busy_port = 1'b0;
  logic [8:0][31:0] entry_word;
  logic [63:0]      nexthop_entry;
  logic [9:0]       commit_index;
  logic             commit_table;

  logic             tbl_wstrobe;
  logic [3:0]       tbl_word;
  logic [31:0]      tbl_wdata;
  logic             tbl_commit;
  logic [9:0]       tbl_addr;
  logic [3:0]       tbl_done;
  logic             nexthop_load;

  eps_regport u_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_ack      (ack_port),
    .core_busy     (busy_port),
    .request       (request),
    .entry_word    (entry_word),
    .nexthop_entry (nexthop_entry),
    .commit_index  (commit_index),
    .commit_table  (commit_table)
  );

  eps_commit u_commit (
    .clk             (clk),
    .reset           (core_reset),
    .request         (request_core),
    .entry_word      (entry_word),
    .commit_index    (commit_index),
    .commit_table    (commit_table),
    .tbl_wstrobe     (tbl_wstrobe),
    .tbl_word        (tbl_word),
    .tbl_wdata       (tbl_wdata),
    .tbl_commit      (tbl_commit),
    .tbl_addr        (tbl_addr),
    .tbl_done        (tbl_done),
    .nexthop_load    (nexthop_load),
    .nexthop_pending (1'b0),
    .ack             (core_ack),
    .busy            (core_busy),
    .hold_next       ()
  );

  // crossings
  realtime request_delay = 0ns;
  realtime return_delay = 0ns;

  // each change is carried by a process of its own, so that the delays are transport delays
  always @(request) fork
    automatic logic level = request;
    #(request_delay) request_core = level;
  join_none

  always @(core_busy) fork
    automatic logic level = core_busy;
    #(return_delay) busy_port = level;
  join_none

  always @(core_ack) fork
    automatic logic level = core_ack;
    #(return_delay) ack_port = level;
  join_none

  // table-write side of the four slices: each registers the table port at its edge, stages the words,
  // takes the commit into its pending-write register and writes its copy in the next cycle, as an
  // idle slice does, or after reads have held the write; tbl_done is high in the cycle after the write
  logic [8:0][31:0] table_copy [4][1024];
  int               write_hold [4];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic             in_wstrobe;
    logic             in_commit;
    logic [3:0]       in_word;
    logic [31:0]      in_wdata;
    logic [9:0]       in_addr;
    logic [8:0][31:0] staged;
    logic             pending;
    logic [9:0]       pending_entry;
    logic [8:0][31:0] pending_words;
    int               hold_left;
    logic             done;

    always @(posedge clk) begin
      in_word <= tbl_word;
      in_wdata <= tbl_wdata;
      in_addr <= tbl_addr;
      if (in_wstrobe && in_word <= 4'd8) staged[in_word] <= in_wdata;
      if (in_commit) begin
        pending_entry <= in_addr;
        pending_words <= staged;
        hold_left <= write_hold[s];
      end else if (pending && hold_left != 0) begin
        hold_left <= hold_left - 1;
      end
      if (pending && hold_left == 0) table_copy[s][pending_entry] <= pending_words;
      if (core_reset) begin
        in_wstrobe <= 1'b0;
        in_commit <= 1'b0;
        pending <= 1'b0;
        done <= 1'b0;
      end else begin
        in_wstrobe <= tbl_wstrobe;
        in_commit <= tbl_commit;
        pending <= in_commit || pending && hold_left != 0;
        done <= pending && hold_left == 0;
      end
    end

    assign tbl_done[s] = done;
  end

  function automatic int copies_holding(logic [9:0] entry, logic [8:0][31:0] words);
    int count = 0;
    for (int s = 0; s < 4; s++) begin
      if (table_copy[s][entry] === words) count++;
    end
    return count;
  endfunction

  // reg_clk free-running from time 0, clk restarted for each trial at its phase
  initial forever begin
    #2ns reg_clk = 1'b1;
    #2ns reg_clk = 1'b0;
  end

  int      clock_generation = 0;
  int      high_ps;
  int      low_ps;

  task automatic run_clock(int generation, longint first_edge_ps);
    #((first_edge_ps - longint'($realtime / 1ps)) * 1ps);
    while (generation == clock_generation) begin
      clk = 1'b1;
      #(high_ps * 1ps);
      if (generation != clock_generation) break;
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  endtask

  // clk rising edges at phase_ps + k * period after the rising edge of reg_clk at a0_ps
  task automatic move_clock(longint a0_ps, int phase_ps);
    longint period_ps = high_ps + low_ps;
    longint first_ps = a0_ps + phase_ps;
    longint earliest_ps = longint'($realtime / 1ps) + 2 * period_ps;
    first_ps -= ((first_ps - earliest_ps) / period_ps) * period_ps;
    clock_generation++;
    fork
      run_clock(clock_generation, first_ps);
    join_none
  endtask

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // the host samples at the rising edge of reg_clk and drives 1 ns after it
  bit ack_seen;

  task automatic host_edge();
    @(posedge reg_clk);
    ack_seen = reg_ack === 1'b1;
    #1ns;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    int waited = 0;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    do begin
      host_edge();
      if (++waited > 200) fail($sformatf("no reg_ack for address %h", address));
    end while (!ack_seen);
    reg_req = 1'b0;
    do begin
      host_edge();
      if (++waited > 400) fail($sformatf("reg_ack stays high for address %h", address));
    end while (ack_seen);
  endtask

  // the words staged once, and entry 6's copies at every rise of reg_ack while its commit is open
  logic [8:0][31:0] staged_words;
  bit               watching = 1'b0;
  int               copies_at_ack;
  bit               acknowledged;

  always @(posedge reg_ack) begin
    if (watching && !acknowledged) begin
      copies_at_ack = copies_holding(NEXT, staged_words);
      acknowledged = 1'b1;
    end
  end

  int trials = 0;
  int failed_trials = 0;
  int missed_cases = 0;
  int failed_pairs = 0;

  function automatic int pairs_per_period(int bound);
    return (bound + 99) / 100 + 7;
  endfunction

  // returns 1 if entry 6 was acknowledged before every copy held it, or never acknowledged
  task automatic trial(int phase_ps, output bit failed, output string reason);
    longint a0_ps;
    int waited = 0;

    // both domains in reset while clk moves to the trial's phase
    host_edge();
    reg_rst_n = 1'b0;
    core_reset = 1'b1;
    reg_req = 1'b0;
    a0_ps = longint'($realtime / 1ps) - 1000 + SETUP_EDGES * 4000;
    move_clock(a0_ps, phase_ps);
    repeat (3) host_edge();
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    for (int s = 0; s < 4; s++) begin
      table_copy[s][DROPPED] = '0;
      table_copy[s][NEXT] = '0;
    end
    repeat (8) host_edge();
    staged_words[0] = $urandom() | 32'h1;
    reg_write(8'h00, staged_words[0]);
    while (longint'($realtime / 1ps) < a0_ps - 3000) host_edge();
    @(posedge reg_clk);
    if (longint'($realtime / 1ps) != a0_ps) fail("the set-up of a trial overran edge A0");

    // A0 + 1 ns: commit of entry 5, then a 2 ns reset pulse that no edge samples
    fork
      begin
        #1.5ns reg_rst_n = 1'b0;
        #2ns reg_rst_n = 1'b1;
      end
    join_none
    #1ns;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = COMMIT;
    reg_wdata = 32'(DROPPED);

    // the host's own reset takes its request away at A2, and at A3 it commits entry 6
    host_edge();
    host_edge();
    reg_req = 1'b0;
    do host_edge(); while (ack_seen);
    acknowledged = 1'b0;
    watching = 1'b1;
    reg_req = 1'b1;
    reg_wdata = 32'(NEXT);
    do begin
      host_edge();
      if (++waited > 300) break;
    end while (!ack_seen);
    reg_req = 1'b0;
    while (ack_seen && waited++ < 600) host_edge();
    watching = 1'b0;

    failed = 1'b0;
    if (!acknowledged) begin
      failed = 1'b1;
      reason = "entry 6 never acknowledged";
    end else if (copies_at_ack != 4) begin
      failed = 1'b1;
      reason = $sformatf("entry 6 acknowledged with %0d of 4 copies written", copies_at_ack);
    end
    if (copies_holding(DROPPED, staged_words) != 4) missed_cases++;
    trials++;
  endtask

  task automatic sweep(real period_ns, int request_ps, int return_ps, int hold);
    int phases;
    int failures = 0;
    bit failed;
    string reason;
    string first_reason;
    int first_phase;
    high_ps = int'(period_ns * 1000.0) / 2 + int'(period_ns * 1000.0) % 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    phases = (high_ps + low_ps + PHASE_STEP_PS - 1) / PHASE_STEP_PS;
    request_delay = request_ps * 1ps;
    return_delay = return_ps * 1ps;
    for (int p = 0; p < phases; p++) begin
      trial(p * PHASE_STEP_PS, failed, reason);
      if (failed) begin
        if (failures == 0) begin
          first_reason = reason;
          first_phase = p * PHASE_STEP_PS;
        end
        failures++;
      end
    end
    failed_trials += failures;
    if (failures != 0) failed_pairs++;
    $display("period %.3f ns, request %4d ps, busy and ack %4d ps, writes held up to %2d cycles: %3d of %0d phases failed",
             period_ns, request_ps, return_ps, hold, failures, phases);
    if (failures != 0) $display("  first at phase %0d ps: %s", first_phase, first_reason);
  endtask

  // each crossing is bounded to two clk periods by the constraints; slice s holds its write for s / 3
  // of the longest hold, so that the slices finish in turn
  task automatic period_sweep(real period_ns, int hold);
    int bound = 2 * int'(period_ns * 1000.0);
    int first_trial = trials;
    int first_failure = failed_trials;
    int first_pair = failed_pairs;
    for (int s = 0; s < 4; s++) write_hold[s] = s * hold / 3;
    for (int d = 0; d < bound; d += 100) sweep(period_ns, d, d, hold);
    sweep(period_ns, bound, bound, hold);
    sweep(period_ns, 0, bound, hold);
    sweep(period_ns, bound, 0, hold);
    sweep(period_ns, 300, bound, hold);
    sweep(period_ns, bound, 300, hold);
    sweep(period_ns, bound / 2, bound, hold);
    sweep(period_ns, bound, bound / 2, hold);
    $display("regport crossing: period %.3f ns, writes held up to %0d cycles: %0d of %0d trials failed, in %0d of %0d delay pairs",
             period_ns, hold, failed_trials - first_failure, trials - first_trial, failed_pairs - first_pair,
             pairs_per_period(bound));
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    high_ps = 476;
    low_ps = 476;
    move_clock(0, 0);
    repeat (6) host_edge();
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    repeat (8) host_edge();
    for (int s = 0; s < 4; s++) write_hold[s] = 0;
    for (int w = 1; w < 9; w++) begin
      staged_words[w] = $urandom();
      reg_write(8'(w), staged_words[w]);
    end

    foreach (HOLDS[h]) begin
      period_sweep(0.952, HOLDS[h]);
      period_sweep(0.869, HOLDS[h]);
    end

    $display("regport crossing: %0d trials, %0d failed, %0d without entry 5 in every copy", trials, failed_trials,
             missed_cases);
    if (failed_trials != 0) begin
      fail($sformatf("entry 6 not written in every copy before its acknowledge in %0d of %0d trials", failed_trials,
                     trials));
    end
    if (missed_cases != 0) fail("the core did not write the dropped commit in every trial");
    $display("BENCH PASS");
    $finish;
  end

endmodule
