// register-domain reset pulses that meet a commit in its acknowledge phase or a local read, with a
// host that shares reg_rst_n, gives up its request at the fall and raises a staging write at the
// first edge at which it samples reg_ack low
module regport_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [9:0] NEXTHOP = 10'd5;
  localparam logic [9:0] ENTRY = 10'd40;
  localparam logic [7:0] ENTRY_DATA3 = 8'h03;
  localparam logic [7:0] COMMIT = 8'h10;
  localparam logic [7:0] CONFIG = 8'h12;
  localparam int ROUNDS = 32;
  localparam real SHORT_PULSE_NS = 1.5;
  localparam real LONG_PULSE_NS = 12.0;
  localparam int FALL_OFFSETS = 15;
  localparam int GIVEN_UP_ROUNDS = 2 * 3 * FALL_OFFSETS;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [16:0]  scan_out;
  logic         desc_valid = 1'b0;
  logic [9:0]   desc_nh_index = NEXTHOP;
  logic [1:0]   desc_payload_type = '0;
  logic [7:0]   desc_ttl = 8'd64;
  logic [2:0]   desc_tc = '0;
  logic [19:0]  desc_entropy = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  logic         desc_ready;
  logic         hdr_valid;
  logic [511:0] hdr_data;
  logic         hdr_sop;
  logic         hdr_eop;
  logic [7:0]   hdr_len;
  logic [2:0]   hdr_error;
  logic [2:0]   hdr_tc;
  logic [1:0]   hdr_payload_type;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         model_desc_ready;
  logic         model_hdr_valid;
  logic [511:0] model_hdr_data;
  logic         model_hdr_sop;
  logic         model_hdr_eop;
  logic [7:0]   model_hdr_len;
  logic [2:0]   model_hdr_error;
  logic [2:0]   model_hdr_tc;
  logic [1:0]   model_hdr_payload_type;
  logic         model_reg_ack;
  logic [31:0]  model_reg_rdata;

  daroca_eps dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (17'd0),
    .scan_out          (scan_out),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_nh_index     (desc_nh_index),
    .desc_payload_type (desc_payload_type),
    .desc_ttl          (desc_ttl),
    .desc_tc           (desc_tc),
    .desc_entropy      (desc_entropy),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (1'b1),
    .hdr_data          (hdr_data),
    .hdr_sop           (hdr_sop),
    .hdr_eop           (hdr_eop),
    .hdr_len           (hdr_len),
    .hdr_error         (hdr_error),
    .hdr_tc            (hdr_tc),
    .hdr_payload_type  (hdr_payload_type),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  eps_model model (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (model_desc_ready),
    .desc_nh_index     (desc_nh_index),
    .desc_payload_type (desc_payload_type),
    .desc_ttl          (desc_ttl),
    .desc_tc           (desc_tc),
    .desc_entropy      (desc_entropy),
    .hdr_valid         (model_hdr_valid),
    .hdr_ready         (1'b1),
    .hdr_data          (model_hdr_data),
    .hdr_sop           (model_hdr_sop),
    .hdr_eop           (model_hdr_eop),
    .hdr_len           (model_hdr_len),
    .hdr_error         (model_hdr_error),
    .hdr_tc            (model_hdr_tc),
    .hdr_payload_type  (model_hdr_payload_type),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (model_reg_ack),
    .reg_rdata         (model_reg_rdata)
  );

  real         period_ns = 0.952;
  int          seed = 1;
  string       pulse = "short";
  string       host = "";
  real         pulse_ns;
  longint      cycle = 0;
  bit          compare = 1'b0;
  logic [31:0] tag;
  int          seen;
  int          to_send;

  // host state, sampled at each rising edge of reg_clk
  bit          ack_seen;
  logic [31:0] rdata_seen;
  bit          outstanding = 1'b0;
  bit          aborted = 1'b0;
  realtime     last_reg_edge;

  // reset window, from the fall of reg_rst_n to edge 4 after its rise
  bit          window = 1'b0;
  int          released_edges;
  int          ack_edge;
  realtime     fall_time;
  bit          round_high;
  bit          round_differs;
  bit          round_model;
  bit          in_round = 1'b0;
  bit          round_lost;
  bit          round_early;

  int          high_rounds = 0;
  int          differ_rounds = 0;
  int          model_rounds = 0;
  int          lost_rounds = 0;
  int          early_rounds = 0;
  int          in_flight_rounds = 0;
  int          raised_in_reset = 0;

  // writes given up at the host's own reset
  bit          given_up;
  bit          first_reset_edge;
  bit          round_case;
  bit          round_carried;
  bit          round_read;
  bit          round_rdata;
  bit          round_headers;
  int          case_rounds = 0;
  int          carried_rounds = 0;
  int          read_rounds = 0;
  int          rdata_rounds = 0;
  int          headers_rounds = 0;

  // clocks, with every reg_clk edge away from every clk edge
  initial begin
    int half_ps;
    int offset_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pulse=%s", pulse));
    void'($value$plusargs("host=%s", host));
    given_up = host == "given_up";
    void'($urandom(seed));
    half_ps = int'(period_ns * 500.0);
    offset_ps = half_ps / 2 + 1000;
    while (offset_ps % half_ps == 0 || (offset_ps + 2000) % half_ps == 0) offset_ps++;
    fork
      forever #(half_ps * 1ps) clk = !clk;
      begin
        #(offset_ps * 1ps);
        forever begin
          reg_clk = !reg_clk;
          #2ns;
        end
      end
    join_none
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // comparison with the model, descriptors and the tag in the design's headers; within a round a
  // mismatch is counted and the round goes on, so that a run gives its tallies
  task automatic mismatch(string reason);
    if (!in_round) fail(reason);
    if (!round_model) $display("  %s", reason);
    round_model = 1'b1;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > 200000) fail("watchdog");
    if (compare) begin
      if (desc_ready !== model_desc_ready) begin
        mismatch($sformatf("cycle %0d: desc_ready %b, model %b", cycle, desc_ready, model_desc_ready));
      end
      if (hdr_valid !== model_hdr_valid) begin
        mismatch($sformatf("cycle %0d: hdr_valid %b, model %b", cycle, hdr_valid, model_hdr_valid));
      end
      if (model_hdr_valid && {hdr_data, hdr_sop, hdr_eop, hdr_len, hdr_error, hdr_tc, hdr_payload_type} !==
          {model_hdr_data, model_hdr_sop, model_hdr_eop, model_hdr_len, model_hdr_error, model_hdr_tc,
           model_hdr_payload_type}) begin
        mismatch($sformatf("cycle %0d: header beat differs from the model", cycle));
      end
      if (scan_out !== '0) fail($sformatf("cycle %0d: scan_out %h", cycle, scan_out));
    end
    if (hdr_valid) begin
      for (int p = 0; p < 64; p++) begin
        if (hdr_data[8 * p +: 32] === tag) begin
          seen++;
          break;
        end
      end
    end
    if (desc_valid && desc_ready) to_send--;
    desc_valid = to_send > 0;
    desc_payload_type = 2'($urandom());
    desc_entropy = 20'($urandom());
  end

  // reg_ack against the model
  task automatic compare_ack(string when);
    if (compare && reg_ack !== model_reg_ack) begin
      if (!in_round) fail($sformatf("reg_ack %b, model %b", reg_ack, model_reg_ack));
      if (!round_differs) $display("  reg_ack %b, model %b, %s", reg_ack, model_reg_ack, when);
      round_differs = 1'b1;
    end
  endtask

  always @(negedge reg_clk) compare_ack($sformatf("%.3f ns after the fall of reg_rst_n", ($realtime - fall_time) / 1ns));

  // reg_rdata against the model while the model acknowledges a read
  always @(negedge reg_clk) begin
    if (given_up && compare && model_reg_ack === 1'b1 && reg_we === 1'b0 && reg_rdata !== model_reg_rdata) begin
      if (!in_round) fail($sformatf("reg_rdata %h, model %h", reg_rdata, model_reg_rdata));
      if (!round_rdata) $display("  reg_rdata %h, model %h", reg_rdata, model_reg_rdata);
      round_rdata = 1'b1;
    end
  end

  // reg_ack against the rule: low from the fall of reg_rst_n until the reset register falls
  task automatic check_window();
    if (window && reg_ack !== 1'b0) begin
      if (!round_high) begin
        $display("  reg_ack %b inside the reset, %.3f ns after the fall of reg_rst_n and %0d edges after its rise", reg_ack,
                 ($realtime - fall_time) / 1ns, released_edges);
      end
      round_high = 1'b1;
    end
  endtask

  // a register that keeps reg_ack high through the fall gives no event, so look 1 ps after it
  always @(negedge reg_rst_n) begin
    window = 1'b1;
    released_edges = 0;
    ack_edge = 0;
    fall_time = $realtime;
    first_reset_edge = 1'b1;
    if (outstanding) begin
      aborted = 1'b1;
      reg_req = 1'b0;
    end
    #1ps;
    check_window();
    compare_ack("1 ps after the fall of reg_rst_n");
  end

  always @(reg_ack) check_window();

  // edge 1 is the first rising edge at which reg_rst_n is high
  always @(posedge reg_clk) begin
    last_reg_edge = $realtime;
    if (reg_rst_n === 1'b1) begin
      released_edges++;
      if (released_edges == 4) window <= 1'b0;
    end
  end

  always @(posedge reg_ack) if (ack_edge == 0) ack_edge = released_edges;

  // the model's port at the first edge at which its reset register is high, read before the edge's
  // updates
  always @(posedge reg_clk) begin
    if (window && first_reset_edge && model.port_release === 1'b0) begin
      first_reset_edge = 1'b0;
      if (model.port_state == model.PORT_IDLE && model.req_q && model.we_q && model.addr_q == ENTRY_DATA3) begin
        round_case = 1'b1;
      end
    end
  end

  // the host samples at the rising edge of reg_clk and drives 200 ps after it
  task automatic host_edge();
    @(posedge reg_clk);
    ack_seen = reg_ack === 1'b1;
    rdata_seen = reg_rdata;
    #200ps;
  endtask

  // four-phase access; the request is given up when reg_rst_n falls while it is outstanding
  task automatic access(logic write, logic [7:0] address, logic [31:0] data, output bit acknowledged,
                        output logic [31:0] read_data);
    int waited = 0;
    acknowledged = 1'b0;
    do host_edge(); while (ack_seen);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    aborted = 1'b0;
    outstanding = 1'b1;
    do begin
      host_edge();
      if (++waited > 1000) fail($sformatf("no reg_ack for address %h", address));
    end while (!ack_seen && !aborted);
    outstanding = 1'b0;
    if (aborted) return;
    acknowledged = 1'b1;
    read_data = rdata_seen;
    reg_req = 1'b0;
    do begin
      host_edge();
      if (++waited > 2000) fail($sformatf("reg_ack stays high for address %h", address));
    end while (ack_seen);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    bit acknowledged;
    logic [31:0] unused;
    access(1'b1, address, data, acknowledged, unused);
    if (!acknowledged) fail($sformatf("write of %h given up", address));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    access(1'b0, address, '0, acknowledged, data);
    if (!acknowledged) fail($sformatf("read of %h given up", address));
  endtask

  task automatic headers(int count);
    int waited = 0;
    seen = 0;
    to_send = count;
    while (to_send > 0 || model.rob_used != 0 || model_hdr_valid) begin
      @(negedge clk);
      if (++waited > 4000) fail("headers not delivered");
    end
  endtask

  // fall and rise kept at least 50 ps from a rising edge of reg_clk
  task automatic clear_of_edge();
    realtime to_edge;
    to_edge = last_reg_edge + 4ns - $realtime;
    if (to_edge < 50ps || to_edge > 3950ps) #100ps;
  endtask

  task automatic reset_pulse();
    clear_of_edge();
    reg_rst_n = 1'b0;
    #(pulse_ns * 1ns);
    clear_of_edge();
    reg_rst_n = 1'b1;
  endtask

  // the staging write that follows the fall, raised at the first edge that samples reg_ack low
  task automatic write_after_fall(logic [31:0] data, output bit acknowledged);
    logic [31:0] unused;
    bit waits;
    fork
      reset_pulse();
      begin
        #1ps;
        do host_edge(); while (ack_seen);
        waits = window;
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = ENTRY_DATA3;
        reg_wdata = data;
        if (waits) raised_in_reset++;
        access_raised(acknowledged);
        if (waits && ack_edge < 6) begin
          $display("  write raised during the reset acknowledged at edge %0d", ack_edge);
          round_early = 1'b1;
        end
      end
    join
  endtask

  // the rest of a handshake whose request is already up
  task automatic access_raised(output bit acknowledged);
    int waited = 0;
    acknowledged = 1'b0;
    do begin
      host_edge();
      if (++waited > 1000) fail("no reg_ack for the staging write");
    end while (!ack_seen);
    acknowledged = 1'b1;
    reg_req = 1'b0;
    do begin
      host_edge();
      if (++waited > 2000) fail("reg_ack stays high for the staging write");
    end while (ack_seen);
  endtask

  task automatic round(int number);
    bit commit = number < ROUNDS / 2;
    int step = number % (ROUNDS / 2);
    realtime offset = 0.25ns + step * 0.75ns;
    logic [31:0] fresh;
    logic [31:0] word;
    bit acknowledged;
    bit unused;
    bit in_flight;

    do fresh = $urandom(); while (fresh == tag);
    round_high = 1'b0;
    round_differs = 1'b0;
    round_model = 1'b0;
    in_round = 1'b1;
    round_lost = 1'b0;
    round_early = 1'b0;
    $display("round %0d: %s in flight, reg_rst_n falls %.2f ns after %s", number, commit ? "commit" : "read",
             offset / 1ns, commit ? "the core's acknowledge rises" : "the host raises the read");

    // the access in flight and the fall
    fork
      begin
        logic [31:0] ignored;
        if (commit) access(1'b1, COMMIT, 32'h0001_0000 | 32'(NEXTHOP), unused, ignored);
        else access(1'b0, CONFIG, '0, unused, ignored);
      end
      begin
        if (commit) @(posedge model.ack_level);
        else @(posedge reg_req);
        #(offset);
        in_flight = outstanding;
        write_after_fall(fresh, acknowledged);
      end
    join
    if (in_flight) in_flight_rounds++;

    // every acknowledged staging write is carried out
    reg_read(ENTRY_DATA3, word);
    if (acknowledged && word !== fresh) begin
      $display("  acknowledged write of ENTRY_DATA3 lost: read %h, written %h", word, fresh);
      round_lost = 1'b1;
    end
    tag = acknowledged ? fresh : word;
    reg_write(COMMIT, 32'(ENTRY));
    headers(4);
    if (seen != 4) begin
      $display("  %0d of 4 headers after the next commit hold the acknowledged word", seen);
      round_lost = 1'b1;
    end
    tag = word;

    if (round_high) high_rounds++;
    if (round_differs) differ_rounds++;
    if (round_model) model_rounds++;
    in_round = 1'b0;
    if (round_lost) lost_rounds++;
    if (round_early) early_rounds++;
  endtask

  // reg_rst_n falls between edges E0 and E1, and the host raises a staging write 200 ps after E0, E1 or
  // E2. Its own reset is as deep as the port's, so the request is taken away 200 ps after E3, the first
  // edge with the reset register high. A write raised after E1 is in the port's input register at E3.
  task automatic given_up_round(int number);
    int raise_edge = number % 3;
    int step = number / 3 % FALL_OFFSETS;
    realtime offset = 0.25ns + step * 0.25ns;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] expected;
    logic [31:0] held;
    logic [31:0] word;

    pulse_ns = number < GIVEN_UP_ROUNDS / 2 ? SHORT_PULSE_NS : LONG_PULSE_NS;
    old_word = $urandom();
    do new_word = $urandom(); while (new_word == old_word);
    expected = raise_edge == 0 ? new_word : old_word;
    reg_write(ENTRY_DATA3, old_word);

    round_high = 1'b0;
    round_differs = 1'b0;
    round_model = 1'b0;
    round_case = 1'b0;
    round_carried = 1'b0;
    round_read = 1'b0;
    round_rdata = 1'b0;
    round_headers = 1'b0;
    in_round = 1'b1;
    $display("round %0d: pulse of %.1f ns falls %.2f ns after E0, write raised after E%0d", number, pulse_ns,
             offset / 1ns, raise_edge);

    // the write and the reset
    host_edge();
    fork
      begin
        #(offset - 200ps);
        reset_pulse();
      end
      begin
        for (int edge_number = 0; edge_number <= 3; edge_number++) begin
          if (edge_number > 0) host_edge();
          if (edge_number == raise_edge) begin
            reg_req = 1'b1;
            reg_we = 1'b1;
            reg_addr = ENTRY_DATA3;
            reg_wdata = new_word;
          end
        end
        reg_req = 1'b0;
      end
    join
    if (round_case) case_rounds++;

    // read back after the reset, against the model's word and the rule
    wait (reg_rst_n === 1'b1);
    reg_read(ENTRY_DATA3, word);
    held = model.staging[ENTRY_DATA3];
    if (held !== expected) begin
      $display("  model holds %h, the rule gives %h", held, expected);
      round_read = 1'b1;
    end
    if (word !== held) begin
      $display("  ENTRY_DATA3 read %h, model holds %h", word, held);
      round_read = 1'b1;
    end
    if (word === new_word && expected === old_word) begin
      $display("  write given up at E3 carried out: read %h, held before %h", word, old_word);
      round_carried = 1'b1;
    end

    // the commit that follows without a new write
    tag = held;
    reg_write(COMMIT, 32'(ENTRY));
    headers(4);
    if (seen != 4) begin
      $display("  %0d of 4 headers after the commit hold the model's word", seen);
      round_headers = 1'b1;
    end

    if (round_high) high_rounds++;
    if (round_differs) differ_rounds++;
    if (round_model) model_rounds++;
    if (round_carried) carried_rounds++;
    if (round_read) read_rounds++;
    if (round_rdata) rdata_rounds++;
    if (round_headers) headers_rounds++;
    in_round = 1'b0;
  endtask

  task automatic given_up_verdict();
    $display("regport reset: given-up writes under pulses of %.1f and %.1f ns, %0d rounds, %0d with the write in the input register at the first reset edge",
             SHORT_PULSE_NS, LONG_PULSE_NS, GIVEN_UP_ROUNDS, case_rounds);
    $display("regport reset: given-up writes carried out in %0d rounds, read-back differs from the model or the rule in %0d, reg_rdata in %0d",
             carried_rounds, read_rounds, rdata_rounds);
    $display("regport reset: reg_ack high inside the reset in %0d rounds, differs from the model in %0d", high_rounds,
             differ_rounds);
    $display("regport reset: other outputs differ from the model in %0d rounds, headers without the model's word in %0d",
             model_rounds, headers_rounds);
    if (carried_rounds != 0) begin
      fail($sformatf("staging write given up at the reset carried out in %0d of %0d rounds", carried_rounds,
                     GIVEN_UP_ROUNDS));
    end
    if (read_rounds != 0) fail($sformatf("read-back differs from the model in %0d of %0d rounds", read_rounds, GIVEN_UP_ROUNDS));
    if (rdata_rounds != 0) fail($sformatf("reg_rdata differs from the model in %0d of %0d rounds", rdata_rounds, GIVEN_UP_ROUNDS));
    if (high_rounds != 0) fail($sformatf("reg_ack high inside the reset in %0d of %0d rounds", high_rounds, GIVEN_UP_ROUNDS));
    if (differ_rounds != 0) fail($sformatf("reg_ack differs from the model in %0d of %0d rounds", differ_rounds, GIVEN_UP_ROUNDS));
    if (model_rounds != 0) fail($sformatf("outputs differ from the model in %0d of %0d rounds", model_rounds, GIVEN_UP_ROUNDS));
    if (headers_rounds != 0) fail($sformatf("headers without the model's word in %0d of %0d rounds", headers_rounds, GIVEN_UP_ROUNDS));
    if (case_rounds < GIVEN_UP_ROUNDS / 3) fail("too few rounds reached the case");
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    logic [31:0] word;
    pulse_ns = pulse == "long" ? LONG_PULSE_NS : SHORT_PULSE_NS;
    tag = $urandom();
    repeat (4) @(negedge reg_clk);
    compare = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // next hop to a one-entry list of 16 bytes, whose bytes 12 to 15 hold the tag
    reg_write(8'h09, {21'd0, 1'b1, ENTRY});
    reg_write(8'h0a, 32'd0);
    reg_write(COMMIT, 32'h0001_0000 | 32'(NEXTHOP));
    for (int w = 0; w < 8; w++) reg_write(8'(w), $urandom());
    reg_write(8'h08, {15'd0, 1'b1, 10'd0, 6'd16});
    reg_write(ENTRY_DATA3, tag);
    reg_write(COMMIT, 32'(ENTRY));
    headers(4);
    if (seen != 4) fail("the entry's first version is not in the headers");

    if (given_up) begin
      for (int r = 0; r < GIVEN_UP_ROUNDS; r++) given_up_round(r);
      given_up_verdict();
    end

    for (int r = 0; r < ROUNDS; r++) round(r);

    $display("regport reset: %s pulses of %.1f ns, %0d rounds, %0d with the access in flight at the fall, %0d with the write raised before the reset register fell",
             pulse, pulse_ns, ROUNDS, in_flight_rounds, raised_in_reset);
    $display("regport reset: reg_ack high inside the reset in %0d rounds, differs from the model in %0d", high_rounds,
             differ_rounds);
    $display("regport reset: other outputs differ from the model in %0d rounds", model_rounds);
    $display("regport reset: acknowledged staging writes lost in %0d rounds", lost_rounds);
    $display("regport reset: writes raised during the reset acknowledged before edge 6 in %0d rounds", early_rounds);
    if (high_rounds != 0) fail($sformatf("reg_ack high inside the reset in %0d of %0d rounds", high_rounds, ROUNDS));
    if (differ_rounds != 0) fail($sformatf("reg_ack differs from the model in %0d of %0d rounds", differ_rounds, ROUNDS));
    if (model_rounds != 0) fail($sformatf("outputs differ from the model in %0d of %0d rounds", model_rounds, ROUNDS));
    if (lost_rounds != 0) fail($sformatf("acknowledged staging write lost in %0d of %0d rounds", lost_rounds, ROUNDS));
    if (early_rounds != 0) fail("a write raised during the reset was taken before edge 5");
    if (in_flight_rounds < ROUNDS / 2 || raised_in_reset < ROUNDS / 2) fail("too few rounds reached the case");
    $display("BENCH PASS");
    $finish;
  end

endmodule
