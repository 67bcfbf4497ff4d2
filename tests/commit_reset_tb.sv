// core resets placed from three cycles before to two cycles after the cycle in which the commit engine
// sends a push entry's commit, so that the slices' first reset edge meets the commit's acceptance and
// its macro writes; the outputs are compared with the reference model in every cycle
module commit_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [9:0] NEXTHOP = 10'd5;
  localparam logic [9:0] ENTRY = 10'd40;
  localparam logic [7:0] COMMIT = 8'h10;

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
  longint      cycle = 0;
  bit          compare = 1'b0;
  logic [31:0] tag;
  int          seen;
  int          to_send;

  // clocks, with every reg_clk edge away from every clk edge
  initial begin
    int half_ps;
    int offset_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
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

  // comparison, descriptors and the tag of every header
  always @(negedge clk) begin
    cycle++;
    if (cycle > 20000) fail("watchdog");
    if (compare) begin
      if (desc_ready !== model_desc_ready) begin
        fail($sformatf("cycle %0d: desc_ready %b, model %b", cycle, desc_ready, model_desc_ready));
      end
      if (hdr_valid !== model_hdr_valid) begin
        fail($sformatf("cycle %0d: hdr_valid %b, model %b", cycle, hdr_valid, model_hdr_valid));
      end
      if (model_hdr_valid && {hdr_data, hdr_sop, hdr_eop, hdr_len, hdr_error, hdr_tc, hdr_payload_type} !==
          {model_hdr_data, model_hdr_sop, model_hdr_eop, model_hdr_len, model_hdr_error, model_hdr_tc,
           model_hdr_payload_type}) begin
        fail($sformatf("cycle %0d: header beat differs from the model", cycle));
      end
      if (scan_out !== '0) fail($sformatf("cycle %0d: scan_out %h", cycle, scan_out));
    end
    if (model_hdr_valid) begin
      for (int p = 0; p < 64; p++) begin
        if (model_hdr_data[8 * p +: 32] === tag) begin
          seen++;
          break;
        end
      end
    end
    if (desc_valid && model_desc_ready) to_send--;
    desc_valid = to_send > 0;
    desc_payload_type = 2'($urandom());
    desc_entropy = 20'($urandom());
  end

  always @(negedge reg_clk) begin
    if (compare && reg_ack !== model_reg_ack) fail($sformatf("reg_ack %b, model %b", reg_ack, model_reg_ack));
  end

  // four-phase register write
  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      if (++waited > 2000) fail("no reg_ack");
    end while (!model_reg_ack);
    reg_req = 1'b0;
    do @(negedge reg_clk); while (model_reg_ack);
  endtask

  task automatic headers(int count);
    int waited = 0;
    to_send = count;
    while (to_send > 0 || model.rob_used != 0 || model_hdr_valid) begin
      @(negedge clk);
      if (++waited > 2000) fail("headers not delivered");
    end
  endtask

  initial begin
    tag = $urandom();
    repeat (10) @(negedge clk);
    compare = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // next hop to a one-entry list of 16 bytes
    reg_write(8'h09, {21'd0, 1'b1, ENTRY});
    reg_write(8'h0a, 32'd0);
    reg_write(COMMIT, 32'h0001_0000 | 32'(NEXTHOP));
    for (int w = 1; w < 8; w++) reg_write(8'(w), $urandom());
    reg_write(8'h08, {15'd0, 1'b1, 10'd0, 6'd16});
    reg_write(8'h00, tag);
    reg_write(COMMIT, 32'(ENTRY));
    seen = 0;
    headers(4);
    if (seen == 0) fail("the entry's first version is not in the headers");

    // the commit engine sends words 0 to 8 and then the commit; with rst_n low from word w the core
    // reset rises in the cycle of word w + 3, so word 6 puts it on the commit
    for (int w = 3; w <= 8; w++) begin
      tag = $urandom();
      reg_write(8'h00, tag);
      fork
        reg_write(COMMIT, 32'(ENTRY));
        begin
          do @(negedge clk); while (!(model.tbl_wstrobe && model.tbl_word == 4'(w)));
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      seen = 0;
      headers(4);
      $display("core reset from word %0d of the commit: %0d of 4 headers with the new entry", w, seen);
      if (seen != 4) fail("a commit cut by a core reset is not in the headers");
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
