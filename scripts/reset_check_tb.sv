`timescale 1ns/1ps
module reset_check_tb;

  // edges counted after each reset is released
  localparam int CORE_LEAVES_RESET = 36;
  localparam int PORT_LEAVES_RESET = 4;
  localparam int CORE_EDGES = 100;
  localparam int PORT_EDGES = 28;
  localparam int ASSERTION_EDGES = 4;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [9:0]   desc_nh_index = '0;
  logic [1:0]   desc_payload_type = '0;
  logic [7:0]   desc_ttl = '0;
  logic [2:0]   desc_tc = '0;
  logic [19:0]  desc_entropy = '0;
  logic [511:0] hdr_data;
  logic         hdr_valid;
  logic         hdr_ready = 1'b1;
  logic         hdr_sop;
  logic         hdr_eop;
  logic [7:0]   hdr_len;
  logic [2:0]   hdr_error;
  logic [2:0]   hdr_tc;
  logic [1:0]   hdr_payload_type;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  daroca_eps dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_nh_index     (desc_nh_index),
    .desc_payload_type (desc_payload_type),
    .desc_ttl          (desc_ttl),
    .desc_tc           (desc_tc),
    .desc_entropy      (desc_entropy),
    .hdr_data          (hdr_data),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_sop           (hdr_sop),
    .hdr_eop           (hdr_eop),
    .hdr_len           (hdr_len),
    .hdr_error         (hdr_error),
    .hdr_tc            (hdr_tc),
    .hdr_payload_type  (hdr_payload_type),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #0.476 clk = !clk;
  always #2.0 reg_clk = !reg_clk;

  // edges in reset and after it
  int core_reset_edges = 0;
  int core_edges = 0;
  int port_reset_edges = 0;
  int port_edges = 0;
  int desc_ready_rose = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) core_edges++;
    else core_reset_edges++;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1) port_edges++;
    else port_reset_edges++;
  end

  // each output is sampled in the middle of the cycle that follows an edge
  int core_samples = 0;
  int port_samples = 0;
  int unknown = 0;

  bit reported [string];

  task automatic report_unknown(string name, string value, string domain, int edge_count, logic in_reset);
    if (!reported.exists(name)) begin
      $display("  %s %s after %s edge %0d %s", name, value, domain, edge_count, in_reset ? "of the reset" : "after the release");
      reported[name] = 1'b1;
    end
    unknown++;
  endtask

  always @(negedge clk) begin
    if (rst_n ? core_edges >= 1 : core_reset_edges >= ASSERTION_EDGES) begin
      core_samples++;
      if ($isunknown(desc_ready)) report_unknown("desc_ready", "unknown", "clk", rst_n ? core_edges : core_reset_edges, !rst_n);
      if ($isunknown(hdr_valid)) report_unknown("hdr_valid", "unknown", "clk", rst_n ? core_edges : core_reset_edges, !rst_n);
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out), "clk", rst_n ? core_edges : core_reset_edges, !rst_n);
    end
    if (rst_n && desc_ready === 1'b1 && !desc_ready_rose) begin
      desc_ready_rose = core_edges;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n ? port_edges >= 1 : port_reset_edges >= ASSERTION_EDGES) begin
      port_samples++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", "unknown", "reg_clk", reg_rst_n ? port_edges : port_reset_edges, !reg_rst_n);
    end
  end

  // both resets fall from unknown at power-up, so that the synchronizers see an edge, and are
  // released away from the clock edges
  initial begin
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40.2 rst_n = 1'b1;
    #0.9 reg_rst_n = 1'b1;
    wait (core_edges >= CORE_EDGES && port_edges >= PORT_EDGES);
    #1;
    if (unknown) begin
      $display("FAIL reset check: %0d samples of desc_ready, hdr_valid, scan_out or reg_ack unknown", unknown);
    end else begin
      $display("PASS reset check: desc_ready, hdr_valid and scan_out known at %0d clk samples, reg_ack at %0d reg_clk samples, from edge %0d of each reset to clk edge %0d and reg_clk edge %0d after it (the core leaves reset at edge %0d, the register port at edge %0d); desc_ready rose at edge %0d; hdr_sop, hdr_eop, hdr_len and the data have no reset and are not checked",
               core_samples, port_samples, ASSERTION_EDGES, CORE_EDGES, PORT_EDGES, CORE_LEAVES_RESET, PORT_LEAVES_RESET, desc_ready_rose);
    end
    $finish;
  end

endmodule
