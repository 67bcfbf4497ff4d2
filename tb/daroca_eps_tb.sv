module daroca_eps_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eps_model_pkg::*;

  typedef struct packed {
    logic        gap;
    descriptor_t fields;
  } offer_t;

  localparam int HDR_HIGH = 0;
  localparam int HDR_RANDOM = 1;
  localparam int HDR_LOW = 2;

  // ports
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;
  logic         desc_valid = 1'b0;
  logic [9:0]   desc_nh_index = '0;
  logic [1:0]   desc_payload_type = '0;
  logic [7:0]   desc_ttl = '0;
  logic [2:0]   desc_tc = '0;
  logic [19:0]  desc_entropy = '0;
  logic         hdr_ready = 1'b0;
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
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_nh_index     (desc_nh_index),
    .desc_payload_type (desc_payload_type),
    .desc_ttl          (desc_ttl),
    .desc_tc           (desc_tc),
    .desc_entropy      (desc_entropy),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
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
    .hdr_ready         (hdr_ready),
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

  // run settings
  string        test_name = "workload";
  int           seed = 1;
  real          period_ns = 0.952;
  int           half_ps;
  int           reg_offset_ps;
  longint       cycle = 0;
  longint       reg_cycle = 0;
  longint       cycle_limit = 60000;
  bit           check_core = 1'b0;
  bit           check_port = 1'b0;

  // descriptor source
  offer_t       offers [$];
  int           auto_choices [$];
  bit           auto_offer = 1'b0;
  int           desc_percent = 100;
  longint       accepted = 0;
  longint       offered_total = 0;

  // header sink
  int           hdr_mode = HDR_HIGH;
  int           hdr_percent = 100;
  longint       delivered = 0;
  longint       beats = 0;
  longint       header_cycle [$];
  int           error_count [8];
  bit           cut_armed = 1'b0;
  bit           cut_pending = 1'b0;
  bit           cut_fired = 1'b0;
  logic [31:0]  marker_word [4];
  int           marker_count [4];
  bit           marker_on = 1'b0;

  // register host
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_ENTRY = 3;
  localparam int OP_NEXTHOP = 4;

  typedef struct packed {
    logic [2:0]   kind;
    logic [7:0]   address;
    logic [31:0]  data;
    logic         check;
    logic [31:0]  wanted;
    logic [255:0] bytes;
    logic [31:0]  control;
    logic [63:0]  nexthop;
  } host_op_t;

  typedef struct packed {
    logic [2:0]   kind;
    logic [7:0]   address;
    logic [31:0]  data;
    logic         check;
    logic [31:0]  wanted;
  } access_t;

  host_op_t     host_ops [$];
  bit           host_read = 1'b0;
  bit           rdata_defined = 1'b0;
  bit           host_abort = 1'b0;
  bit           check_handshake = 1'b0;
  realtime      request_time;
  realtime      ack_time;
  logic [31:0]  shadow [11];
  bit           shadow_known [11];
  logic [31:0]  base_words [8];
  logic [52:0]  nh_upper = '0;
  bit           check_commit_bound = 1'b0;
  realtime      commit_worst = 0.0;
  int           commits_done = 0;

  // functional scoreboard
  typedef struct packed {
    logic          skip;
    logic [7:0]    length;
    logic [2:0]    error;
    logic [2:0]    tc;
    logic [1:0]    payload_type;
    logic [1023:0] window;
  } expected_t;

  expected_t    expected [$];
  logic [31:0]  mirror_control [1024];
  logic [255:0] mirror_data [1024];
  logic [63:0]  mirror_nexthop [1024];
  bit           mirror_entry_known [1024];
  bit           mirror_nexthop_known [1024];
  bit           commit_open = 1'b0;
  logic [31:0]  pending_word;
  logic [31:0]  pending_staging [11];
  bit           pending_known [11];
  int           beat_in_header = 0;
  longint       checked_headers = 0;

  // reset timing
  longint       release_cycle;
  bit           release_watch = 1'b0;
  longint       first_ready_edge = 0;
  longint       port_release_cycle;
  bit           port_release_watch = 1'b0;
  longint       first_ack_edge = 0;

  function automatic int gcd(int a, int b);
    int t;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  // clocks
  initial begin
    int step;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    step = gcd(2000, half_ps);
    // keep every reg_clk edge away from every clk edge so that no crossing depends on event order
    reg_offset_ps = 1000 - (1000 % step) + step / 2;
    fork
      forever begin
        #(half_ps * 1ps);
        clk = !clk;
      end
      begin
        #(reg_offset_ps * 1ps);
        forever begin
          reg_clk = !reg_clk;
          #(2000ps);
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      $display("watchdog: no end after %0d cycles", cycle);
      bench_fail("watchdog");
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void mismatch(string name, logic [511:0] wanted, logic [511:0] seen);
    $display("cycle %0d (reg_clk cycle %0d, %0t): %s expected %0h seen %0h", cycle, reg_cycle, $realtime, name, wanted, seen);
    bench_fail({"mismatch on ", name});
  endfunction

  // comparison and stimulus on clk
  always @(negedge clk) begin
    if (check_core) begin
      if (desc_ready !== model_desc_ready) begin
        mismatch("desc_ready", 512'(model_desc_ready), 512'(desc_ready));
      end
      if (hdr_valid !== model_hdr_valid) begin
        mismatch("hdr_valid", 512'(model_hdr_valid), 512'(hdr_valid));
      end
      if (model_hdr_valid) begin
        if (hdr_data !== model_hdr_data) begin
          mismatch("hdr_data", model_hdr_data, hdr_data);
        end
        if (hdr_sop !== model_hdr_sop) begin
          mismatch("hdr_sop", 512'(model_hdr_sop), 512'(hdr_sop));
        end
        if (hdr_eop !== model_hdr_eop) begin
          mismatch("hdr_eop", 512'(model_hdr_eop), 512'(hdr_eop));
        end
        if (hdr_len !== model_hdr_len) begin
          mismatch("hdr_len", 512'(model_hdr_len), 512'(hdr_len));
        end
        if (hdr_error !== model_hdr_error) begin
          mismatch("hdr_error", 512'(model_hdr_error), 512'(hdr_error));
        end
        if (hdr_tc !== model_hdr_tc) begin
          mismatch("hdr_tc", 512'(model_hdr_tc), 512'(hdr_tc));
        end
        if (hdr_payload_type !== model_hdr_payload_type) begin
          mismatch("hdr_payload_type", 512'(model_hdr_payload_type), 512'(hdr_payload_type));
        end
      end
      if (scan_out !== 17'd0) begin
        mismatch("scan_out", 512'd0, 512'(scan_out));
      end
    end

    if (release_watch && model_desc_ready) begin
      first_ready_edge = cycle - release_cycle;
      release_watch = 1'b0;
    end

    drive_descriptor();
    drive_header();

    // a core reset drops every packet in flight
    if (model.core_reset) begin
      accepted = 0;
      delivered = 0;
      expected.delete();
      beat_in_header = 0;
    end
  end

  task automatic drive_descriptor();
    offer_t next;
    if (auto_offer && offers.size() < 4) begin
      offers.push_back(make_offer(auto_choices[$urandom_range(auto_choices.size() - 1)]));
    end
    desc_valid = 1'b0;
    desc_nh_index = 10'($urandom());
    desc_payload_type = 2'($urandom());
    desc_ttl = 8'($urandom());
    desc_tc = 3'($urandom());
    desc_entropy = 20'($urandom());
    if (offers.size() != 0) begin
      next = offers[0];
      if (next.gap) begin
        void'(offers.pop_front());
      end else if (desc_percent >= 100 || $urandom_range(99) < desc_percent) begin
        desc_valid = 1'b1;
        desc_nh_index = next.fields.nh_index;
        desc_payload_type = next.fields.payload_type;
        desc_ttl = next.fields.ttl;
        desc_tc = next.fields.tc;
        desc_entropy = next.fields.entropy;
      end
    end
    if (desc_valid && model_desc_ready) begin
      next = offers.pop_front();
      accepted = accepted + 1;
      offered_total = offered_total + 1;
      if (!model.core_reset) begin
        expected.push_back(expect_header(next.fields));
      end
    end
  endtask

  task automatic drive_header();
    if (cut_pending) begin
      cut_pending = 1'b0;
      cut_fired = 1'b1;
      hdr_mode = HDR_LOW;
      rst_n = 1'b0;
    end
    case (hdr_mode)
      HDR_HIGH: hdr_ready = 1'b1;
      HDR_LOW: hdr_ready = 1'b0;
      default: hdr_ready = $urandom_range(99) < hdr_percent;
    endcase
    // the model starts from whatever state the simulator gives it, so beats count once reset has acted
    if (check_core && model_hdr_valid && hdr_ready) begin
      beats = beats + 1;
      score_beat();
      if (marker_on) begin
        count_markers(model_hdr_data);
      end
      if (model_hdr_eop) begin
        delivered = delivered + 1;
        header_cycle.push_back(cycle);
        error_count[model_hdr_error] = error_count[model_hdr_error] + 1;
      end
      if (cut_armed && model_hdr_sop && !model_hdr_eop) begin
        cut_armed = 1'b0;
        cut_pending = 1'b1;
      end
    end
  endtask

  function automatic expected_t expect_header(descriptor_t fields);
    expected_t result;
    logic [63:0] entry;
    logic [31:0] control;
    logic [255:0] bytes;
    int start;
    int count;
    int length;
    int index;
    result = '0;
    result.tc = fields.tc;
    result.payload_type = fields.payload_type;
    if (commit_open) begin
      result.skip = 1'b1;
      return result;
    end
    if (!mirror_nexthop_known[fields.nh_index]) begin
      $display("descriptor uses next-hop entry %0d, never loaded", fields.nh_index);
      bench_fail("bench error");
    end
    entry = mirror_nexthop[fields.nh_index];
    if (!entry[10]) begin
      result.error = 3'd1;
      return result;
    end
    start = WINDOW;
    count = 1;
    index = int'(entry[9:0]);
    forever begin
      if (!mirror_entry_known[index]) begin
        $display("descriptor %0h walks to entry %0d, never loaded", fields, index);
        bench_fail("bench error");
      end
      control = mirror_control[index];
      length = int'(control[5:0]);
      if (length > 32) begin
        result.error = 3'd3;
        return result;
      end
      if (length > start) begin
        result.error = 3'd2;
        return result;
      end
      bytes = insert_fields(mirror_data[index], 6'(length), control[19:17], fields.ttl, fields.tc, fields.entropy);
      for (int j = 0; j < length; j++) begin
        result.window[8 * (start - length + j) +: 8] = bytes[8 * j +: 8];
      end
      if (control[16]) begin
        result.length = 8'(WINDOW - start + length);
        return result;
      end
      if (count == 32) begin
        result.error = 3'd4;
        result.window = '0;
        return result;
      end
      start = start - length;
      count = count + 1;
      index = int'(control[15:6]);
    end
  endfunction

  task automatic score_beat();
    expected_t head;
    bit two;
    logic [511:0] data;
    if (expected.size() == 0) begin
      bench_fail("header beat with no descriptor waiting");
    end
    head = expected[0];
    two = head.error == 3'd0 && head.length > 8'd64;
    if (!head.skip) begin
      if (head.error != 3'd0) begin
        data = '0;
      end else if (two && beat_in_header == 0) begin
        data = head.window[511:0];
      end else begin
        data = head.window[1023:512];
      end
      if (model_hdr_data !== data || model_hdr_len !== head.length || model_hdr_error !== head.error
          || model_hdr_tc !== head.tc || model_hdr_payload_type !== head.payload_type
          || model_hdr_sop !== (beat_in_header == 0) || model_hdr_eop !== (!two || beat_in_header == 1)) begin
        $display("cycle %0d: header beat differs from the table walk", cycle);
        $display("  walk:  len %0d error %0d tc %0d type %0d data %0h", head.length, head.error, head.tc, head.payload_type, data);
        $display("  model: len %0d error %0d tc %0d type %0d sop %0d eop %0d data %0h", model_hdr_len, model_hdr_error, model_hdr_tc,
                 model_hdr_payload_type, model_hdr_sop, model_hdr_eop, model_hdr_data);
        bench_fail("reference model and table walk disagree");
      end
    end
    if (model_hdr_eop) begin
      void'(expected.pop_front());
      beat_in_header = 0;
      if (!head.skip) begin
        checked_headers = checked_headers + 1;
      end
    end else begin
      beat_in_header = beat_in_header + 1;
    end
  endtask

  function automatic void count_markers(logic [511:0] data);
    for (int m = 0; m < 4; m++) begin
      for (int b = 0; b <= 60; b++) begin
        if (data[8 * b +: 32] == marker_word[m]) begin
          marker_count[m] = marker_count[m] + 1;
        end
      end
    end
  endfunction

  // comparison on reg_clk
  always @(negedge reg_clk) begin
    if (check_port) begin
      if (reg_ack !== model_reg_ack) begin
        mismatch("reg_ack", 512'(model_reg_ack), 512'(reg_ack));
      end
      // the read-data register has no reset, so it is judged from the first read on
      if (model_reg_ack && (host_read || rdata_defined) && reg_rdata !== model_reg_rdata) begin
        mismatch("reg_rdata", 512'(model_reg_rdata), 512'(reg_rdata));
      end
      if (model_reg_ack && host_read) begin
        rdata_defined = 1'b1;
      end
    end
    if (port_release_watch && model_reg_ack) begin
      first_ack_edge = reg_cycle - port_release_cycle;
      port_release_watch = 1'b0;
    end
  end

  // descriptors
  function automatic offer_t make_offer(int nh);
    offer_t offer;
    offer.gap = 1'b0;
    offer.fields.nh_index = 10'(nh);
    offer.fields.payload_type = 2'($urandom());
    offer.fields.ttl = 8'($urandom());
    offer.fields.tc = 3'($urandom());
    offer.fields.entropy = 20'($urandom());
    return offer;
  endfunction

  function automatic offer_t make_gap();
    offer_t offer;
    offer = '0;
    offer.gap = 1'b1;
    return offer;
  endfunction

  task automatic offer(int nh, int count);
    for (int i = 0; i < count; i++) begin
      offers.push_back(make_offer(nh));
    end
  endtask

  task automatic start_traffic(int choices [$]);
    auto_choices = choices;
    auto_offer = 1'b1;
  endtask

  task automatic stop_traffic();
    auto_offer = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_offers_taken(int limit);
    int waited;
    waited = 0;
    while (offers.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail("descriptors not taken");
      end
    end
  endtask

  // register port host, four-phase at the fastest legal pace
  function automatic void enqueue(int kind, logic [7:0] address, logic [31:0] data, bit check, logic [31:0] wanted);
    host_op_t op;
    op = '0;
    op.kind = 3'(kind);
    op.address = address;
    op.data = data;
    op.check = check;
    op.wanted = wanted;
    host_ops.push_back(op);
  endfunction

  function automatic void reg_write(logic [7:0] address, logic [31:0] data);
    enqueue(OP_WRITE, address, data, 1'b0, '0);
  endfunction

  function automatic void reg_read(logic [7:0] address);
    enqueue(OP_READ, address, '0, 1'b0, '0);
  endfunction

  function automatic void expect_read(logic [7:0] address, logic [31:0] wanted);
    enqueue(OP_READ, address, '0, 1'b1, wanted);
  endfunction

  function automatic void commit(logic [31:0] word);
    enqueue(OP_COMMIT, 8'h10, word, 1'b0, '0);
  endfunction

  task automatic host_wait();
    while (host_ops.size() != 0) begin
      @(negedge clk);
    end
  endtask

  function automatic void open_commit(logic [31:0] word);
    // packets in flight may read either version, so they are left to the cycle comparison
    for (int i = 0; i < expected.size(); i++) begin
      expected[i].skip = 1'b1;
    end
    commit_open = 1'b1;
    pending_word = word;
    for (int w = 0; w < 11; w++) begin
      pending_staging[w] = shadow[w];
      pending_known[w] = shadow_known[w];
    end
  endfunction

  function automatic void close_commit();
    int index;
    bit known;
    index = int'(pending_word[9:0]);
    if (pending_word[16]) begin
      mirror_nexthop[index] = {pending_staging[10], pending_staging[9]};
      mirror_nexthop_known[index] = pending_known[9] && pending_known[10];
    end else begin
      known = pending_known[8];
      for (int w = 0; w < 8; w++) begin
        mirror_data[index][32 * w +: 32] = pending_staging[w];
        known = known && pending_known[w];
      end
      mirror_control[index] = pending_staging[8];
      mirror_entry_known[index] = known;
    end
    commit_open = 1'b0;
  endfunction

  function automatic void plan_word(ref access_t steps [$], input int word, input logic [31:0] data);
    access_t step;
    if (!shadow_known[word] || shadow[word] !== data) begin
      step = '0;
      step.kind = 3'(OP_WRITE);
      step.address = 8'(word);
      step.data = data;
      steps.push_back(step);
      shadow[word] = data;
      shadow_known[word] = 1'b1;
    end
  endfunction

  // a table operation becomes the staging writes that change a word, then the commit
  function automatic void plan(host_op_t op, ref access_t steps [$]);
    access_t step;
    steps.delete();
    step = '0;
    step.kind = op.kind;
    step.address = op.address;
    step.data = op.data;
    step.check = op.check;
    step.wanted = op.wanted;
    if (op.kind == 3'(OP_ENTRY)) begin
      for (int w = 0; w < 8; w++) begin
        plan_word(steps, w, op.bytes[32 * w +: 32]);
      end
      plan_word(steps, 8, op.control);
      step.kind = 3'(OP_COMMIT);
      step.address = 8'h10;
    end else if (op.kind == 3'(OP_NEXTHOP)) begin
      plan_word(steps, 9, op.nexthop[31:0]);
      plan_word(steps, 10, op.nexthop[63:32]);
      step.kind = 3'(OP_COMMIT);
      step.address = 8'h10;
    end else if (op.kind == 3'(OP_WRITE) && op.address <= 8'h0a) begin
      shadow[op.address] = op.data;
      shadow_known[op.address] = 1'b1;
    end
    steps.push_back(step);
  endfunction

  initial begin : host
    host_op_t op;
    access_t steps [$];
    access_t step;
    longint raised;
    bit aborted;
    realtime waited;
    realtime bound;
    forever begin
      @(negedge reg_clk);
      if (host_ops.size() != 0 && !host_abort) begin
        op = host_ops[0];
        plan(op, steps);
        aborted = 1'b0;
        for (int k = 0; k < steps.size() && !aborted; k++) begin
          step = steps[k];
          if (k != 0) begin
            @(negedge reg_clk);
          end
          if (step.kind == 3'(OP_COMMIT)) begin
            open_commit(step.data);
          end
          reg_req = 1'b1;
          reg_we = step.kind != 3'(OP_READ);
          reg_addr = step.address;
          reg_wdata = step.data;
          host_read = step.kind == 3'(OP_READ);
          raised = reg_cycle;
          request_time = $realtime;
          do begin
            @(negedge reg_clk);
            aborted = host_abort;
          end while (!aborted && !model_reg_ack);
          if (!aborted) begin
            ack_time = $realtime;
            if (check_handshake && step.kind != 3'(OP_COMMIT) && reg_cycle - raised != 2) begin
              $display("reg_ack rose %0d cycles after reg_req, expected 2", reg_cycle - raised);
              bench_fail("register handshake timing");
            end
            if (step.check && model_reg_rdata !== step.wanted) begin
              $display("register %0h read %0h expected %0h", step.address, model_reg_rdata, step.wanted);
              bench_fail("register read back");
            end
            @(negedge reg_clk);
            reg_req = 1'b0;
            reg_we = 1'($urandom());
            reg_addr = 8'($urandom());
            reg_wdata = $urandom();
            raised = reg_cycle;
            do begin
              @(negedge reg_clk);
              aborted = host_abort;
            end while (!aborted && model_reg_ack);
            if (!aborted && check_handshake && step.kind != 3'(OP_COMMIT) && reg_cycle - raised != 2) begin
              $display("reg_ack fell %0d cycles after reg_req, expected 2", reg_cycle - raised);
              bench_fail("register handshake timing");
            end
          end
          if (aborted) begin
            // the host is reset with the port, so its queue goes too
            for (int w = 0; w < 11; w++) begin
              shadow_known[w] = 1'b0;
            end
            host_ops.delete();
          end else if (step.kind == 3'(OP_COMMIT)) begin
            close_commit();
            commits_done = commits_done + 1;
            waited = ack_time - request_time;
            if (waited > commit_worst) begin
              commit_worst = waited;
            end
            // the crossings add about six reg_clk cycles and three clk cycles
            bound = 163.0 * period_ns + 6.0 * 4.0;
            if (check_commit_bound && waited > bound) begin
              $display("commit %0h acknowledged after %0.1f ns, bound %0.1f ns", step.data, waited, bound);
              bench_fail("commit bound");
            end
          end else if (commit_open) begin
            // a commit cut by a register-domain reset still completes in the core
            close_commit();
          end
        end
        if (!aborted) begin
          void'(host_ops.pop_front());
        end
      end
    end
  end

  function automatic logic [31:0] control_word(int length, int next, bit last, int insert);
    return {12'd0, 3'(insert), last, 10'(next), 6'(length)};
  endfunction

  function automatic void put_entry(int index, int length, int next, bit last, int insert, logic [31:0] tag);
    logic [255:0] bytes;
    for (int w = 0; w < 8; w++) begin
      bytes[32 * w +: 32] = base_words[w];
    end
    bytes[31:0] = tag;
    commit_raw(index, bytes, control_word(length, next, last, insert));
  endfunction

  function automatic void commit_raw(int index, logic [255:0] bytes, logic [31:0] control);
    host_op_t op;
    op = '0;
    op.kind = 3'(OP_ENTRY);
    op.data = 32'(index);
    op.bytes = bytes;
    op.control = control;
    host_ops.push_back(op);
  endfunction

  function automatic void put_nexthop(int index, int head, bit valid);
    host_op_t op;
    op = '0;
    op.kind = 3'(OP_NEXTHOP);
    op.data = 32'(index) | 32'h0001_0000;
    op.nexthop = {nh_upper, valid, 10'(head)};
    host_ops.push_back(op);
  endfunction

  function automatic logic [31:0] tag_of(int index, int version);
    return {8'hc0 + 8'(version), 8'h5a, 6'd0, 10'(index)};
  endfunction

  // resets
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    release_watch = 1'b1;
  endtask

  task automatic core_pulse();
    @(negedge clk);
    #(100ps);
    rst_n = 1'b0;
    #(150ps);
    rst_n = 1'b1;
    release_cycle = cycle;
    release_watch = 1'b1;
  endtask

  task automatic port_reset(int length, bit abort);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    if (abort) begin
      host_abort = 1'b1;
      reg_req = 1'b0;
    end
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_release_cycle = reg_cycle;
    port_release_watch = 1'b1;
    host_abort = 1'b0;
  endtask

  task automatic expect_ready_edge(longint expected);
    int waited;
    waited = 0;
    while (release_watch) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        bench_fail("desc_ready never rose after the core reset");
      end
    end
    $display("desc_ready rose at edge %0d after the core reset", first_ready_edge);
    if (expected > 0 && first_ready_edge != expected) begin
      bench_fail("desc_ready rose at the wrong edge after the core reset");
    end
  endtask

  task automatic start_up();
    void'($urandom(seed));
    for (int w = 0; w < 8; w++) begin
      base_words[w] = $urandom();
    end
    for (int w = 0; w < 11; w++) begin
      shadow_known[w] = 1'b0;
    end
    for (int i = 0; i < 1024; i++) begin
      mirror_entry_known[i] = 1'b0;
      mirror_nexthop_known[i] = 1'b0;
    end
    for (int m = 0; m < 4; m++) begin
      marker_word[m] = '0;
      marker_count[m] = 0;
    end
    for (int e = 0; e < 8; e++) begin
      error_count[e] = 0;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    hdr_mode = HDR_HIGH;
    repeat (10) @(negedge clk);
    check_core = 1'b1;
    repeat (3) @(negedge reg_clk);
    check_port = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    release_watch = 1'b1;
    expect_ready_edge(37);
  endtask

  task automatic drain(int limit);
    int waited;
    stop_traffic();
    hdr_mode = HDR_HIGH;
    waited = 0;
    while (offers.size() != 0 || host_ops.size() != 0 || delivered != accepted || model_hdr_valid || model.rob_used != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        $display("drain: %0d offers left, %0d taken, %0d delivered", offers.size(), accepted, delivered);
        bench_fail("headers missing at the end of the run");
      end
    end
    wait_cycles(20);
  endtask

  task automatic bench_pass();
    $display("%0d descriptors taken, %0d header beats, %0d headers checked against the table walk, %0d commits, %0d cycles",
             offered_total, beats, checked_headers, commits_done, cycle);
    $display("headers by error code: %0d good, %0d next hop, %0d overflow, %0d length, %0d hop limit",
             error_count[0], error_count[1], error_count[2], error_count[3], error_count[4]);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int slice_full_stalls();
    return model.g_slice[0].u_slice.full_stalls + model.g_slice[1].u_slice.full_stalls
         + model.g_slice[2].u_slice.full_stalls + model.g_slice[3].u_slice.full_stalls;
  endfunction

  function automatic bit write_held(int age);
    return model.g_slice[0].u_slice.write_valid && model.g_slice[0].u_slice.write_age >= 8'(age);
  endfunction

  function automatic bit data_ahead();
    return model.g_slice[0].u_slice.write_valid && model.g_slice[0].u_slice.write_data_done && !model.g_slice[0].u_slice.write_control_done
        || model.g_slice[1].u_slice.write_valid && model.g_slice[1].u_slice.write_data_done && !model.g_slice[1].u_slice.write_control_done
        || model.g_slice[2].u_slice.write_valid && model.g_slice[2].u_slice.write_data_done && !model.g_slice[2].u_slice.write_control_done
        || model.g_slice[3].u_slice.write_valid && model.g_slice[3].u_slice.write_data_done && !model.g_slice[3].u_slice.write_control_done;
  endfunction

  task automatic wait_write_held(int age);
    int waited;
    waited = 0;
    while (!write_held(age)) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        bench_fail("commit never reached the slices");
      end
    end
  endtask

  // reads in other banks from the acceptance cycle on, which must not hold back the write
  // a run counts the consecutive cycles from that cycle in which one slice decodes such a read
  int head_runs [$];
  int step_runs [$];

  for (genvar s = 0; s < 4; s++) begin : g_meet
    bit accepting = 1'b0;
    bit head_on = 1'b0;
    bit step_on = 1'b0;
    int head_run;
    int step_run;
    bit other_bank;

    // the model's decode variables hold the cycle that has just ended
    always @(negedge clk) begin
      other_bank = model.g_slice[s].u_slice.decode.issue
                && model.g_slice[s].u_slice.decode.index[1:0] != model.g_slice[s].u_slice.write_index[1:0];
      if (accepting) begin
        head_on = 1'b1;
        step_on = 1'b1;
        head_run = 0;
        step_run = 0;
      end
      if (head_on) begin
        if (other_bank && model.g_slice[s].u_slice.pop_pending) begin
          head_run++;
        end else begin
          head_runs.push_back(head_run);
          head_on = 1'b0;
        end
      end
      if (step_on) begin
        if (other_bank && !model.g_slice[s].u_slice.pop_pending) begin
          step_run++;
        end else begin
          step_runs.push_back(step_run);
          step_on = 1'b0;
        end
      end
      accepting = check_core && model.g_slice[s].u_slice.write_valid && model.g_slice[s].u_slice.write_age == 8'd0;
    end
  end

  function automatic int runs_from(ref int runs [$], input int shortest);
    int count;
    count = 0;
    foreach (runs[i]) begin
      if (runs[i] >= shortest) begin
        count++;
      end
    end
    return count;
  endfunction

  // tests
  task automatic test_workload();
    longint first_cycle;
    longint last_cycle;
    real rate;
    int total;
    int first;
    int last;
    start_up();
    put_entry(0, 16, 1, 1'b0, 0, tag_of(0, 0));
    put_entry(1, 16, 2, 1'b0, 1, tag_of(1, 0));
    put_entry(2, 16, 3, 1'b0, 2, tag_of(2, 0));
    put_entry(3, 16, 0, 1'b1, 7, tag_of(3, 0));
    put_entry(4, 16, 5, 1'b0, 3, tag_of(4, 0));
    put_entry(5, 16, 6, 1'b0, 4, tag_of(5, 0));
    put_entry(6, 16, 7, 1'b0, 5, tag_of(6, 0));
    put_entry(7, 16, 4, 1'b1, 6, tag_of(7, 0));
    put_nexthop(0, 0, 1'b1);
    put_nexthop(1, 4, 1'b1);
    put_nexthop(2, 0, 1'b1);
    put_nexthop(3, 4, 1'b1);
    host_wait();
    header_cycle.delete();
    total = 2000;
    for (int i = 0; i < total; i++) begin
      offers.push_back(make_offer($urandom_range(3)));
    end
    drain(total * 4);
    first = 200;
    last = total - 200;
    first_cycle = header_cycle[first];
    last_cycle = header_cycle[last];
    rate = 4.0 * real'(last - first) / real'(last_cycle - first_cycle);
    $display("FIGURE entries_per_cycle %0.2f", rate);
    if (rate < 3.96) begin
      bench_fail("entries per cycle below 3.96");
    end
  endtask

  task automatic test_commit_bound();
    start_up();
    put_entry(0, 16, 4, 1'b0, 1, tag_of(0, 0));
    put_entry(4, 16, 8, 1'b0, 2, tag_of(4, 0));
    put_entry(8, 16, 12, 1'b0, 4, tag_of(8, 0));
    put_entry(12, 16, 0, 1'b1, 7, tag_of(12, 0));
    put_entry(16, 16, 20, 1'b0, 0, tag_of(16, 0));
    put_entry(20, 16, 24, 1'b0, 3, tag_of(20, 0));
    put_entry(24, 16, 28, 1'b0, 5, tag_of(24, 0));
    put_entry(28, 16, 16, 1'b1, 6, tag_of(28, 0));
    put_nexthop(0, 0, 1'b1);
    put_nexthop(4, 16, 1'b1);
    put_nexthop(8, 0, 1'b1);
    put_nexthop(12, 16, 1'b1);
    host_wait();
    marker_word[0] = tag_of(4, 0);
    marker_word[1] = tag_of(4, 1);
    marker_word[2] = tag_of(12, 0);
    marker_word[3] = tag_of(12, 1);
    marker_on = 1'b1;
    start_traffic('{0, 4, 8, 12});
    wait_cycles(300);
    check_commit_bound = 1'b1;
    put_entry(4, 16, 8, 1'b0, 2, tag_of(4, 1));
    host_wait();
    wait_cycles(150);
    put_entry(24, 16, 28, 1'b0, 7, tag_of(24, 0));
    host_wait();
    wait_cycles(100);
    put_nexthop(8, 16, 1'b1);
    host_wait();
    wait_cycles(120);
    put_entry(12, 16, 0, 1'b1, 7, tag_of(12, 1));
    host_wait();
    wait_cycles(80);
    put_nexthop(12, 0, 1'b1);
    host_wait();
    wait_cycles(60);
    put_entry(0, 16, 4, 1'b0, 1, tag_of(0, 1));
    host_wait();
    wait_cycles(200);
    check_commit_bound = 1'b0;
    drain(4000);
    $display("worst commit acknowledge %0.1f ns (%0d clk cycles)", commit_worst, int'(commit_worst / period_ns));
    $display("markers old %0d new %0d, old %0d new %0d", marker_count[0], marker_count[1], marker_count[2], marker_count[3]);
    $display("next-hop lookups skipped %0d, slice decode slots starved %0d", model.nh_skips, model.g_slice[0].u_slice.starve_cycles);
    if (marker_count[0] == 0 || marker_count[1] == 0 || marker_count[2] == 0 || marker_count[3] == 0) begin
      bench_fail("headers did not show both the old and the new entry");
    end
    if (model.nh_skips == 0 || model.g_slice[0].u_slice.starve_cycles == 0) begin
      bench_fail("no commit was held by the traffic");
    end
  endtask

  // the burst's offers lead the commit's first word by the cycles from that word to the acceptance cycle, less
  // those from an offer to its pop, both as this run measures them on the model, so that the first of four pops
  // falls on the acceptance cycle (11 and 5 cycles in the present design)
  longint       first_word_cycle = 0;
  int           accept_delay = -1;
  int           pop_delay = -1;
  int           lead_low = 1000;
  int           lead_high = -1;

  always @(negedge clk) begin
    if (model.tbl_wstrobe && model.tbl_word == 4'd0) begin
      first_word_cycle = cycle;
    end
    if (check_core && model.g_slice[0].u_slice.write_valid && model.g_slice[0].u_slice.write_age == 8'd0) begin
      accept_delay = int'(cycle - first_word_cycle);
    end
  end

  function automatic bit pops(int slice);
    case (slice)
      0: return model.g_slice[0].u_slice.pop_pending;
      1: return model.g_slice[1].u_slice.pop_pending;
      2: return model.g_slice[2].u_slice.pop_pending;
      default: return model.g_slice[3].u_slice.pop_pending;
    endcase
  endfunction

  task automatic burst_commit(int burst, int bank, int version, int delay);
    int first;
    int long_walk;
    int short_walk;
    longint dealt;
    int lead;
    drain(4000);

    // every walk reads bank 0, or bank 2 for a commit into bank 0
    long_walk = (bank == 0) ? 11 : 9;
    short_walk = long_walk + 1;

    // with every slice idle the dispatcher deals these in turn, four short walks to the burst slice and four
    // walks of 32 steps to each other slice
    first = int'(model.round_robin);
    for (int j = 0; j < 16; j++) begin
      offer(((first + j) % 4 == burst) ? short_walk : long_walk, 1);
    end
    dealt = cycle;
    while (!pops(first)) begin
      @(negedge clk);
      if (cycle - dealt > 200) begin
        bench_fail("the first dealt walk was never popped");
      end
    end
    pop_delay = int'(cycle - dealt);
    wait_offers_taken(200);
    while (model.active[burst] != 4'd0) begin
      @(negedge clk);
    end

    // only the burst slice has a free thread
    // four pops delay a held write by 3.8 ns, just under a reg_clk period, so the request is moved by whole
    // reg_clk cycles from one commit to the next to spread the acknowledge over the phases of the two clocks
    repeat (delay) @(negedge reg_clk);
    put_entry(808 + bank, 8, 0, 1'b1, 0, tag_of(808 + bank, version));
    while (!(model.tbl_wstrobe && model.tbl_word == 4'd0)) begin
      @(negedge clk);
    end
    lead = accept_delay + 1 - pop_delay;
    lead_low = (lead < lead_low) ? lead : lead_low;
    lead_high = (lead > lead_high) ? lead : lead_high;
    if (accept_delay < 0 || lead < 0) begin
      bench_fail("no lead for the burst from the measured latencies");
    end
    wait_cycles(lead);
    offer(short_walk, 4);
    host_wait();
  endtask

  // next-hop commits under lookups of the same next hop in every cycle
  // the lookups start before the request and stop once the model has written the entry, so each commit meets
  // them before, in and after its acceptance cycle whatever the latencies of the port and the commit engine
  task automatic nexthop_under_lookups(int nh, int rounds);
    int choices [$];
    int run;
    int waited;
    int met;
    int earlier;
    int coincident;
    int later;
    choices = auto_choices;
    met = 0;
    for (int i = 0; i < rounds; i++) begin
      auto_choices = '{nh};
      run = 0;
      waited = 0;
      while (run < 8) begin
        @(negedge clk);
        run = (model.dispatch_valid && int'(model.dispatch_desc.nh_index) == nh) ? run + 1 : 0;
        waited++;
        if (waited > 2000) begin
          bench_fail("lookups of one next hop never ran back to back");
        end
      end
      earlier = model.nh_cover_before;
      coincident = model.nh_cover_in;
      later = model.nh_cover_after;
      put_nexthop(nh, (i % 2 == 0) ? 9 : 2, 1'b1);
      waited = 0;
      while (!model.nh_write_valid) begin
        @(negedge clk);
        waited++;
        if (waited > 3000) begin
          bench_fail("next-hop commit never reached the table");
        end
      end
      while (model.nh_write_valid) begin
        @(negedge clk);
      end
      auto_choices = choices;
      host_wait();
      if (model.nh_cover_before > earlier && model.nh_cover_in > coincident && model.nh_cover_after > later) begin
        met++;
      end
    end
    $display("next-hop commits under lookups of their own entry: %0d of %0d met before, in and after the acceptance cycle", met, rounds);
    if (met < rounds) begin
      bench_fail("a next-hop commit under lookups of its own entry missed the acceptance cycle");
    end
  endtask

  task automatic test_commit_accept();
    int earlier;
    int coincident;
    int later;
    int lead;
    int longest_lead;
    start_up();
    put_entry(5, 16, 0, 1'b1, 5, tag_of(5, 0));
    put_entry(9, 8, 5, 1'b0, 3, tag_of(9, 0));
    put_entry(2, 12, 0, 1'b1, 1, tag_of(2, 0));
    put_nexthop(0, 5, 1'b1);
    put_nexthop(1, 9, 1'b1);
    put_nexthop(2, 2, 1'b1);
    put_nexthop(3, 5, 1'b1);
    host_wait();
    start_traffic('{0, 1, 3, 3, 0, 2});
    wait_cycles(200);
    for (int i = 1; i <= 12; i++) begin
      wait_cycles($urandom_range(37));
      put_entry(5, 16, 0, 1'b1, 5, tag_of(5, i));
      host_wait();
    end
    for (int i = 0; i < 12; i++) begin
      wait_cycles($urandom_range(37));
      put_nexthop(3, (i % 3 == 0) ? 2 : 9, i % 4 != 3);
      host_wait();
    end
    nexthop_under_lookups(3, 4);

    // commits into a bank as one slice starts to read it in every cycle
    // a commit that arrives with the fourth walk, which fills the last gap in the reads, writes its data macro about 12 cycles before its control macro
    stop_traffic();
    for (int k = 0; k < 6; k++) begin
      put_entry(601 + 4 * k, 4, (k == 5) ? 0 : 605 + 4 * k, k == 5, 0, tag_of(601 + 4 * k, 0));
    end
    put_nexthop(6, 601, 1'b1);
    put_nexthop(7, 0, 1'b0);
    drain(4000);
    longest_lead = 0;
    for (int i = 0; i < 12; i++) begin
      put_entry(601, 4, 605, 1'b0, 0, tag_of(601, i + 1));
      while (!commit_open) begin
        @(negedge clk);
      end
      wait_cycles(i % 6);
      for (int k = 0; k < 4; k++) begin
        offer(6, 1);
        offer(7, 3);
      end
      lead = 0;
      while (host_ops.size() != 0) begin
        @(negedge clk);
        lead = data_ahead() ? lead + 1 : 0;
        if (lead > longest_lead) begin
          longest_lead = lead;
        end
      end
      wait_cycles(60);
    end
    $display("data macro written up to %0d cycles ahead of the control macro", longest_lead);
    if (longest_lead < 8) begin
      bench_fail("no commit wrote its data well ahead of its control word");
    end

    // commits into banks 1 to 3, which no walk reads, under walk steps in bank 0 in nearly every cycle
    for (int k = 0; k < 16; k++) begin
      put_entry(704 + 4 * k, 4, 708 + 4 * k, k == 15, k % 8, tag_of(704 + 4 * k, 0));
    end
    put_nexthop(8, 704, 1'b1);
    step_runs.delete();
    for (int b = 1; b < 4; b++) begin
      put_entry(700 + b, 16, 0, 1'b1, 0, tag_of(700 + b, 0));
    end
    host_wait();
    start_traffic('{8});
    wait_cycles(150);
    for (int i = 1; i <= 6; i++) begin
      wait_cycles($urandom_range(20));
      put_entry(701 + i % 3, 16, 0, 1'b1, 0, tag_of(701 + i % 3, i));
      host_wait();
    end
    drain(4000);
    $display("walk steps in another bank through the acceptance cycle: %0d runs of 8 cycles or more", runs_from(step_runs, 8));
    if (runs_from(step_runs, 8) < 4) begin
      bench_fail("too few commits met walk steps in other banks");
    end

    // commits into every bank as one slice starts four short walks in a row, while the others walk 32 steps
    for (int w = 0; w < 4; w += 2) begin
      put_entry(800 + w, 0, 800 + w, 1'b0, 0, tag_of(800 + w, 0));
      put_entry(804 + w, 16, 0, 1'b1, 2, tag_of(804 + w, 0));
      put_nexthop(9 + w, 800 + w, 1'b1);
      put_nexthop(10 + w, 804 + w, 1'b1);
    end
    for (int b = 0; b < 4; b++) begin
      put_entry(808 + b, 8, 0, 1'b1, 0, tag_of(808 + b, 0));
    end
    host_wait();
    head_runs.delete();
    for (int i = 0; i < 12; i++) begin
      burst_commit(i % 4, (i + i / 4) % 4, i + 1, i);
    end
    drain(4000);
    $display("head reads in another bank through the acceptance cycle: %0d runs of 4 cycles", runs_from(head_runs, 4));
    $display("offers led the commits' first words by %0d to %0d cycles", lead_low, lead_high);
    if (runs_from(head_runs, 4) < 12) begin
      bench_fail("too few commits met a run of head reads");
    end
    earlier = model.g_slice[0].u_slice.cover_before + model.g_slice[1].u_slice.cover_before
            + model.g_slice[2].u_slice.cover_before + model.g_slice[3].u_slice.cover_before;
    coincident = model.g_slice[0].u_slice.cover_in + model.g_slice[1].u_slice.cover_in
               + model.g_slice[2].u_slice.cover_in + model.g_slice[3].u_slice.cover_in;
    later = model.g_slice[0].u_slice.cover_after + model.g_slice[1].u_slice.cover_after
          + model.g_slice[2].u_slice.cover_after + model.g_slice[3].u_slice.cover_after;
    $display("entry reads decoded before %0d, in %0d, after %0d the acceptance cycle", earlier, coincident, later);
    $display("next-hop lookups before %0d, in %0d, after %0d the acceptance cycle", model.nh_cover_before, model.nh_cover_in, model.nh_cover_after);
    if (earlier == 0 || coincident == 0 || later == 0) begin
      bench_fail("entry reads did not meet the acceptance cycle");
    end
    if (model.nh_cover_before == 0 || model.nh_cover_in == 0 || model.nh_cover_after == 0) begin
      bench_fail("next-hop lookups did not meet the acceptance cycle");
    end
  endtask

  function automatic void lists_for_resets();
    put_entry(16, 16, 17, 1'b0, 1, tag_of(16, 0));
    put_entry(17, 16, 18, 1'b0, 2, tag_of(17, 0));
    put_entry(18, 16, 19, 1'b0, 4, tag_of(18, 0));
    put_entry(19, 16, 16, 1'b1, 7, tag_of(19, 0));
    put_entry(20, 20, 21, 1'b0, 0, tag_of(20, 0));
    put_entry(21, 20, 22, 1'b0, 3, tag_of(21, 0));
    put_entry(22, 20, 23, 1'b0, 6, tag_of(22, 0));
    put_entry(23, 20, 20, 1'b1, 7, tag_of(23, 0));
    put_entry(32, 16, 36, 1'b0, 0, tag_of(32, 0));
    put_entry(36, 16, 40, 1'b0, 5, tag_of(36, 0));
    put_entry(40, 16, 44, 1'b0, 2, tag_of(40, 0));
    put_entry(44, 16, 32, 1'b1, 7, tag_of(44, 0));
    put_nexthop(0, 16, 1'b1);
    put_nexthop(1, 20, 1'b1);
    put_nexthop(2, 32, 1'b1);
  endfunction

  task automatic test_core_reset();
    int pulse_delay [4];
    start_up();
    lists_for_resets();
    host_wait();
    marker_on = 1'b1;

    // alone in mid traffic
    start_traffic('{0});
    wait_cycles(300);
    core_reset(20);
    expect_read(8'h08, shadow[8]);
    expect_ready_edge(37);
    host_wait();
    wait_cycles(200);

    // during a commit held by single-bank traffic
    start_traffic('{2});
    wait_cycles(200);
    put_entry(36, 16, 40, 1'b0, 5, tag_of(36, 1));
    wait_write_held(5);
    core_reset(8);
    expect_read(8'h00, shadow[0]);
    expect_ready_edge(0);
    $display("after the reset during a commit desc_ready rose at edge %0d", first_ready_edge);
    host_wait();
    wait_cycles(200);

    // between the two beats of a header
    start_traffic('{1});
    wait_cycles(200);
    cut_fired = 1'b0;
    cut_armed = 1'b1;
    while (!cut_fired) begin
      @(negedge clk);
    end
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    release_watch = 1'b1;
    hdr_mode = HDR_HIGH;
    expect_read(8'h09, shadow[9]);
    expect_ready_edge(37);
    host_wait();
    wait_cycles(200);

    // around the cycle the commit reaches the slices, where some copies may have written it
    start_traffic('{0, 2});
    for (int i = 0; i < 4; i++) begin
      marker_word[i] = tag_of(17, 10 + i);
      marker_count[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100);
      put_entry(17, 16, 18, 1'b0, 2, tag_of(17, 10 + i));
      while (!model.tbl_commit) begin
        @(negedge clk);
      end
      repeat (i) @(negedge clk);
      core_reset(3);
      host_wait();
      expect_ready_edge(0);
      wait_cycles(150);
      if (marker_count[i] == 0) begin
        $display("cut %0d: the commit cut by the core reset is not seen in the headers", i);
        bench_fail("commit lost after a core reset");
      end
    end

    // short pulses during the acknowledge phase
    start_traffic('{0, 1});
    pulse_delay = '{0, 2, 5, 9};
    for (int i = 0; i < 4; i++) begin
      marker_word[i] = tag_of(18, i + 1);
      marker_count[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100);
      put_entry(17, 16, 18, 1'b0, 2, tag_of(17, i + 1));
      while (!model.ack_level) begin
        @(negedge clk);
      end
      repeat (pulse_delay[i]) @(negedge clk);
      core_pulse();
      put_entry(18, 16, 19, 1'b0, 4, tag_of(18, i + 1));
      host_wait();
      expect_ready_edge(0);
      wait_cycles(150);
      if (marker_count[i] == 0) begin
        $display("pulse %0d: the commit after the pulse is not seen in the headers", i);
        bench_fail("commit lost after a short core reset");
      end
    end
    drain(4000);
  endtask

  task automatic test_reg_reset();
    longint earlier;
    start_up();
    lists_for_resets();
    host_wait();

    // alone during traffic
    start_traffic('{0, 1});
    wait_cycles(300);
    earlier = delivered;
    port_reset(3, 1'b0);
    expect_read(8'h08, shadow[8]);
    host_wait();
    if (delivered - earlier < 10) begin
      bench_fail("traffic stopped during the register-domain reset");
    end
    $display("register request after the reset acknowledged at edge %0d", first_ack_edge);
    if (first_ack_edge != 6) begin
      bench_fail("reg_ack after the register-domain reset at the wrong edge");
    end
    wait_cycles(200);

    // during a commit held by single-bank traffic
    start_traffic('{2});
    marker_word[0] = tag_of(40, 1);
    marker_count[0] = 0;
    marker_on = 1'b1;
    wait_cycles(200);
    put_entry(40, 16, 44, 1'b0, 2, tag_of(40, 1));
    wait_write_held(4);
    earlier = delivered;
    port_reset(3, 1'b1);
    reg_write(8'h01, 32'h1234_5678);
    expect_read(8'h01, 32'h1234_5678);
    host_wait();
    $display("register request after the reset during a commit acknowledged at edge %0d", first_ack_edge);
    if (delivered - earlier < 10) begin
      bench_fail("traffic stopped during the register-domain reset");
    end
    wait_cycles(300);
    if (marker_count[0] == 0) begin
      bench_fail("commit cut by the register-domain reset did not complete");
    end

    // during the acknowledge phase, where a stale acknowledge could be taken for the next request
    start_traffic('{0, 1});
    for (int i = 0; i < 3; i++) begin
      wait_cycles(80);
      put_entry(19, 16, 16, 1'b1, 7, tag_of(19, i + 1));
      while (!model.ack_level) begin
        @(negedge clk);
      end
      wait_cycles(3 * i);
      port_reset(2, 1'b1);
      expect_read(8'h10, 32'd19);
      put_entry(18, 16, 19, 1'b0, 4, tag_of(18, i + 5));
      expect_read(8'h08, control_word(16, 19, 1'b0, 4));
      host_wait();
    end

    // a short reset while the core still works on the commit, so the port must wait for it
    start_traffic('{2});
    wait_cycles(200);
    put_entry(36, 16, 40, 1'b0, 5, tag_of(36, 3));
    while (!model.request_level) begin
      @(negedge clk);
    end
    wait_cycles(2);
    port_reset(1, 1'b1);
    expect_read(8'h10, 32'd36);
    host_wait();
    $display("register request after a short reset acknowledged at edge %0d", first_ack_edge);
    if (first_ack_edge <= 6) begin
      bench_fail("the port did not wait for the core after its reset");
    end
    put_entry(40, 16, 44, 1'b0, 2, tag_of(40, 3));
    host_wait();
    wait_cycles(200);
    drain(4000);
  endtask

  task automatic test_backpressure();
    start_up();
    put_entry(40, 8, 41, 1'b0, 1, tag_of(40, 0));
    put_entry(41, 8, 42, 1'b0, 2, tag_of(41, 0));
    put_entry(42, 8, 43, 1'b0, 4, tag_of(42, 0));
    put_entry(43, 22, 44, 1'b0, 3, tag_of(43, 0));
    put_entry(44, 22, 45, 1'b0, 5, tag_of(44, 0));
    put_entry(45, 22, 40, 1'b1, 7, tag_of(45, 0));
    put_entry(16, 16, 17, 1'b0, 1, tag_of(16, 0));
    put_entry(17, 16, 18, 1'b0, 2, tag_of(17, 0));
    put_entry(18, 16, 19, 1'b0, 4, tag_of(18, 0));
    put_entry(19, 16, 16, 1'b1, 7, tag_of(19, 0));
    put_nexthop(0, 40, 1'b1);
    put_nexthop(1, 41, 1'b1);
    put_nexthop(2, 42, 1'b1);
    put_nexthop(3, 43, 1'b1);
    put_nexthop(4, 0, 1'b0);
    put_nexthop(5, 16, 1'b1);
    host_wait();

    // four two-beat walks ending in consecutive cycles in one slice
    if (model.round_robin != 2'd0) begin
      bench_fail("dispatcher not at slice 0 before the first descriptor");
    end
    hdr_mode = HDR_LOW;
    for (int i = 0; i < 4; i++) begin
      offer(i, 1);
      offer(4, 3);
      offers.push_back(make_gap());
    end
    wait_cycles(300);
    $display("completion queue full in %0d decode cycles", slice_full_stalls());
    if (slice_full_stalls() == 0) begin
      bench_fail("the completion queue never filled");
    end

    // long stretches of backpressure
    start_traffic('{0, 1, 2, 3, 4, 5, 5, 5});
    wait_cycles(400);
    hdr_mode = HDR_RANDOM;
    hdr_percent = 50;
    wait_cycles(600);
    hdr_mode = HDR_LOW;
    wait_cycles(200);
    hdr_mode = HDR_RANDOM;
    hdr_percent = 10;
    wait_cycles(500);
    hdr_percent = 90;
    wait_cycles(500);
    hdr_mode = HDR_LOW;
    wait_cycles(150);
    hdr_mode = HDR_RANDOM;
    hdr_percent = 30;
    wait_cycles(600);
    $display("reorder buffer full in %0d cycles", model.rob_full_cycles);
    if (model.rob_full_cycles == 0) begin
      bench_fail("the reorder buffer never filled");
    end
    drain(4000);
  endtask

  task automatic test_errors();
    start_up();

    // 32 entries of 4 bytes, changing bank at every step
    for (int i = 0; i < 32; i++) begin
      put_entry(100 + i, 4, (i == 31) ? 100 : 101 + i, 1'b0, i % 8, tag_of(100 + i, 0));
    end
    put_entry(140, 32, 140, 1'b0, 7, tag_of(140, 0));
    put_entry(146, 33, 0, 1'b1, 0, tag_of(146, 0));
    put_entry(147, 63, 0, 1'b1, 0, tag_of(147, 0));
    put_entry(148, 8, 146, 1'b0, 1, tag_of(148, 0));
    put_entry(149, 0, 149, 1'b0, 0, tag_of(149, 0));
    put_entry(150, 0, 0, 1'b1, 7, tag_of(150, 0));
    put_entry(151, 30, 152, 1'b0, 2, tag_of(151, 0));
    put_entry(152, 30, 153, 1'b0, 4, tag_of(152, 0));
    put_entry(153, 30, 154, 1'b0, 6, tag_of(153, 0));
    put_entry(154, 30, 155, 1'b0, 1, tag_of(154, 0));
    put_entry(155, 10, 0, 1'b1, 3, tag_of(155, 0));
    put_entry(156, 63, 157, 1'b0, 0, tag_of(156, 0));
    put_entry(157, 4, 0, 1'b1, 7, tag_of(157, 0));
    for (int t = 0; t < 8; t++) begin
      put_entry(160 + 3 * t, 3, 161 + 3 * t, 1'b0, t, tag_of(160 + 3 * t, 0));
      put_entry(161 + 3 * t, 4, 162 + 3 * t, 1'b0, t, tag_of(161 + 3 * t, 0));
      put_entry(162 + 3 * t, 32, 0, 1'b1, t, tag_of(162 + 3 * t, 0));
    end
    put_nexthop(10, 100, 1'b1);
    put_nexthop(11, 101, 1'b1);
    put_nexthop(12, 140, 1'b1);
    put_nexthop(13, 146, 1'b1);
    put_nexthop(14, 147, 1'b1);
    put_nexthop(15, 148, 1'b1);
    put_nexthop(16, 149, 1'b1);
    put_nexthop(17, 150, 1'b1);
    put_nexthop(18, 151, 1'b1);
    put_nexthop(19, 156, 1'b1);
    put_nexthop(20, 0, 1'b0);
    for (int t = 0; t < 8; t++) begin
      put_nexthop(21 + t, 160 + 3 * t, 1'b1);
    end
    host_wait();

    hdr_mode = HDR_RANDOM;
    hdr_percent = 70;
    for (int round = 0; round < 6; round++) begin
      for (int nh = 10; nh < 29; nh++) begin
        offer(nh, 1);
      end
    end
    wait_offers_taken(6000);

    // the chain now ends in the 32nd entry
    put_entry(131, 4, 100, 1'b1, 3, tag_of(131, 0));
    host_wait();
    for (int round = 0; round < 3; round++) begin
      for (int nh = 10; nh < 21; nh++) begin
        offer(nh, 2);
      end
    end
    drain(6000);
  endtask

  function automatic void long_chain(int first, int count, int length);
    for (int i = 0; i < count; i++) begin
      put_entry(first + i, length, first + i + 1, i == count - 1, i % 8, tag_of(first + i, 0));
    end
  endfunction

  task automatic test_long_list();
    longint low_cycles;
    longint other_cycles;
    bit was_full;
    start_up();
    long_chain(200, 32, 4);
    put_entry(16, 16, 17, 1'b0, 1, tag_of(16, 0));
    put_entry(17, 16, 18, 1'b0, 2, tag_of(17, 0));
    put_entry(18, 16, 19, 1'b0, 4, tag_of(18, 0));
    put_entry(19, 16, 16, 1'b1, 7, tag_of(19, 0));
    put_nexthop(0, 16, 1'b1);
    put_nexthop(1, 200, 1'b1);
    host_wait();
    for (int i = 0; i < 3; i++) begin
      offer(0, 20);
      offer(1, 1);
      offer(0, 200);
    end
    low_cycles = 0;
    other_cycles = 0;
    was_full = 1'b0;
    while (offers.size() != 0) begin
      @(negedge clk);
      if (!model_desc_ready) begin
        if (model.rob_used == 7'd64 || was_full) begin
          low_cycles++;
        end else begin
          other_cycles++;
        end
      end
      was_full = model.rob_used == 7'd64;
      if (cycle > cycle_limit - 100) begin
        bench_fail("long list traffic did not finish");
      end
    end
    $display("FIGURE long_list_drop_cycles %0d", low_cycles);
    $display("desc_ready low for other causes in %0d cycles", other_cycles);
    if (low_cycles == 0) begin
      bench_fail("the reorder buffer never filled behind the long list");
    end
    drain(4000);
  endtask

  task automatic test_long_walks();
    logic [255:0] bytes;
    start_up();
    long_chain(300, 16, 6);
    put_entry(16, 16, 17, 1'b0, 1, tag_of(16, 0));
    put_entry(17, 16, 18, 1'b0, 2, tag_of(17, 0));
    put_entry(18, 16, 19, 1'b0, 4, tag_of(18, 0));
    put_entry(19, 16, 16, 1'b1, 7, tag_of(19, 0));
    put_entry(24, 8, 29, 1'b0, 5, tag_of(24, 0));
    put_entry(29, 8, 24, 1'b1, 3, tag_of(29, 0));
    put_nexthop(0, 300, 1'b1);
    put_nexthop(1, 16, 1'b1);
    put_nexthop(2, 24, 1'b1);
    put_nexthop(3, 308, 1'b1);

    // every length from 4 to 32, with all fields filled and with none
    for (int kind = 0; kind < 2; kind++) begin
      sweep_list(400 + 32 * kind, 4, 13, 7 * (1 - kind), 4 + 5 * kind);
      sweep_list(410 + 32 * kind, 14, 19, 7 * (1 - kind), 5 + 5 * kind);
      sweep_list(416 + 32 * kind, 20, 24, 7 * (1 - kind), 6 + 5 * kind);
      sweep_list(421 + 32 * kind, 25, 28, 7 * (1 - kind), 7 + 5 * kind);
      sweep_list(425 + 32 * kind, 29, 32, 7 * (1 - kind), 8 + 5 * kind);
    end

    // two entries of bank 3 whose rows differ only in bit 5, with their own bytes 16 to 31
    for (int e = 0; e < 2; e++) begin
      for (int w = 0; w < 8; w++) begin
        bytes[32 * w +: 32] = $urandom();
      end
      bytes[31:0] = tag_of(523 + 128 * e, 0);
      commit_raw(523 + 128 * e, bytes, control_word(32, 0, 1'b1, 0));
      put_nexthop(14 + e, 523 + 128 * e, 1'b1);
    end
    host_wait();
    for (int i = 0; i < 60; i++) begin
      offer(0, 1);
      offer(1 + (i % 2), 3);
    end
    for (int i = 0; i < 10; i++) begin
      offer(0, 4);
      offer(2, 12);
    end
    for (int i = 0; i < 4; i++) begin
      offer(14, 1);
      offer(15, 1);
    end
    for (int i = 0; i < 30; i++) begin
      offer(3, 1);
      offer(1, 1);
      offer(2, 1);
      offer(1, 1);
      offers.push_back(make_gap());
    end
    wait_offers_taken(5000);
    start_traffic('{0, 1, 2, 3, 1, 2});
    wait_cycles(600);
    start_traffic('{4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 1, 2});
    wait_cycles(1200);
    drain(4000);
  endtask

  // the lists without field insert carry the inverted bytes, so every stored bit is seen at both values
  function automatic void sweep_list(int first, int shortest, int longest, int insert, int nexthop);
    logic [255:0] bytes;
    int index;
    for (int w = 0; w < 8; w++) begin
      bytes[32 * w +: 32] = (insert == 0) ? ~base_words[w] : base_words[w];
    end
    bytes[31:0] = tag_of(first, 0);
    for (int length = shortest; length <= longest; length++) begin
      index = first + length - shortest;
      commit_raw(index, bytes, control_word(length, index + 1, length == longest, insert));
    end
    put_nexthop(nexthop, first, 1'b1);
  endfunction

  task automatic test_regport();
    logic [31:0] patterns [11];
    logic [7:0] unused [8];
    start_up();
    check_handshake = 1'b1;
    for (int a = 0; a < 11; a++) begin
      patterns[a] = $urandom();
    end
    patterns[8][5:0] = 6'd20;
    patterns[8][16] = 1'b1;
    patterns[9][10] = 1'b1;
    patterns[9][9:0] = 10'd40;
    for (int a = 0; a < 11; a++) begin
      reg_write(8'(a), patterns[a]);
    end
    for (int a = 0; a < 11; a++) begin
      expect_read(8'(a), patterns[a]);
    end
    expect_read(8'h11, 32'd0);
    expect_read(8'h12, 32'h0000_0480);
    reg_write(8'h11, 32'hffff_ffff);
    reg_write(8'h12, 32'h0000_0000);
    expect_read(8'h11, 32'd0);
    expect_read(8'h12, 32'h0000_0480);

    // commits through the port alone
    commit(32'habc0_0028);
    expect_read(8'h10, 32'habc0_0028);
    commit(32'h5a01_0003);
    expect_read(8'h10, 32'h5a01_0003);

    // unused addresses
    unused = '{8'h0b, 8'h0c, 8'h0f, 8'h13, 8'h20, 8'h7f, 8'h80, 8'hff};
    for (int i = 0; i < 8; i++) begin
      reg_write(unused[i], $urandom());
    end
    for (int a = 0; a < 256; a++) begin
      if (a > 8'h12 || (a > 8'h0a && a < 8'h10)) begin
        expect_read(8'(a), 32'd0);
      end
    end
    for (int a = 0; a < 11; a++) begin
      expect_read(8'(a), patterns[a]);
    end
    expect_read(8'h10, 32'h5a01_0003);
    host_wait();
    check_handshake = 1'b0;

    // the committed entries carry traffic
    start_traffic('{3});
    wait_cycles(300);
    drain(4000);
  endtask

  task automatic test_random();
    int pool [20];
    int nexthops [16];
    int choice;
    bit fresh;
    start_up();
    nh_upper = {$urandom(), $urandom()};
    for (int i = 0; i < 20; i++) begin
      do begin
        pool[i] = $urandom_range(1023);
        fresh = 1'b1;
        for (int j = 0; j < i; j++) begin
          if (pool[j] == pool[i]) begin
            fresh = 1'b0;
          end
        end
      end while (!fresh);
    end
    for (int i = 0; i < 16; i++) begin
      nexthops[i] = $urandom_range(1023);
    end
    for (int i = 0; i < 20; i++) begin
      random_entry(pool, pool[i]);
    end

    // one list of each error kind to start with
    put_entry(pool[0], 40 + $urandom_range(23), pool[1], 1'b1, 0, tag_of(pool[0], 0));
    put_entry(pool[1], 0, pool[1], 1'b0, 0, tag_of(pool[1], 0));
    put_entry(pool[2], 32, pool[2], 1'b0, 7, tag_of(pool[2], 0));
    put_entry(pool[4], 24, pool[5], 1'b0, 3, tag_of(pool[4], 0));
    put_entry(pool[5], 24, pool[6], 1'b0, 5, tag_of(pool[5], 0));
    put_entry(pool[6], 20, pool[4], 1'b1, 6, tag_of(pool[6], 0));
    for (int i = 0; i < 16; i++) begin
      put_nexthop(nexthops[i], pool[(i < 5) ? i : $urandom_range(19)], i != 3 && (i < 5 || $urandom_range(9) != 0));
    end
    host_wait();

    for (int phase = 0; phase < 8; phase++) begin
      for (int i = 0; i < 300; i++) begin
        offers.push_back(make_offer(nexthops[$urandom_range(15)]));
        if ($urandom_range(19) == 0) begin
          offers.push_back(make_gap());
        end
      end
      desc_percent = ($urandom_range(2) == 0) ? 40 + $urandom_range(50) : 100;
      choice = $urandom_range(3);
      hdr_mode = choice == 0 ? HDR_HIGH : HDR_RANDOM;
      hdr_percent = 20 + $urandom_range(80);
      for (int c = 0; c < 2; c++) begin
        wait_cycles($urandom_range(150));
        if ($urandom_range(3) == 0) begin
          put_nexthop(nexthops[$urandom_range(15)], pool[$urandom_range(19)], $urandom_range(9) != 0);
        end else begin
          random_entry(pool, pool[$urandom_range(19)]);
        end
        if (choice == 3 && c == 0) begin
          hdr_mode = HDR_LOW;
          wait_cycles(120);
          hdr_mode = HDR_RANDOM;
        end
        host_wait();
      end
      wait_offers_taken(8000);
    end
    desc_percent = 100;
    drain(6000);
  endtask

  function automatic void random_entry(int pool [20], int index);
    logic [255:0] bytes;
    logic [31:0] control;
    int length;
    int roll;
    for (int w = 0; w < 8; w++) begin
      bytes[32 * w +: 32] = shadow_known[w] ? shadow[w] : $urandom();
    end
    bytes[32 * $urandom_range(7) +: 32] = $urandom();
    bytes[31:0] = tag_of(index, $urandom_range(15));
    roll = $urandom_range(99);
    if (roll < 4) begin
      length = 33 + $urandom_range(30);
    end else if (roll < 20) begin
      length = $urandom_range(3);
    end else if (roll < 60) begin
      length = 17 + $urandom_range(15);
    end else begin
      length = 4 + $urandom_range(12);
    end
    control = $urandom();
    control[5:0] = 6'(length);
    control[15:6] = 10'(pool[$urandom_range(19)]);
    control[16] = $urandom_range(99) < 30;
    commit_raw(index, bytes, control);
  endfunction

  initial begin
    #1ps;
    void'($urandom(seed));
    case (test_name)
      "workload": begin
        cycle_limit = 20000;
        test_workload();
      end
      "commit_bound": begin
        cycle_limit = 20000;
        test_commit_bound();
      end
      "commit_accept": begin
        cycle_limit = 20000;
        test_commit_accept();
      end
      "core_reset": begin
        cycle_limit = 30000;
        test_core_reset();
      end
      "reg_reset": begin
        cycle_limit = 30000;
        test_reg_reset();
      end
      "backpressure": begin
        cycle_limit = 30000;
        test_backpressure();
      end
      "errors": begin
        cycle_limit = 40000;
        test_errors();
      end
      "long_list": begin
        cycle_limit = 30000;
        test_long_list();
      end
      "long_walks": begin
        cycle_limit = 30000;
        test_long_walks();
      end
      "regport": begin
        cycle_limit = 30000;
        test_regport();
      end
      "random": begin
        cycle_limit = 60000;
        test_random();
      end
      default: begin
        bench_fail({"unknown test ", test_name});
      end
    endcase
    bench_pass();
  end

endmodule
