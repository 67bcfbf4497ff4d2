module daroca_eps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [9:0]   desc_nh_index,
  input  logic [1:0]   desc_payload_type,
  input  logic [7:0]   desc_ttl,
  input  logic [2:0]   desc_tc,
  input  logic [19:0]  desc_entropy,
  output logic [511:0] hdr_data,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic         hdr_sop,
  output logic         hdr_eop,
  output logic [7:0]   hdr_len,
  output logic [2:0]   hdr_error,
  output logic [2:0]   hdr_tc,
  output logic [1:0]   hdr_payload_type,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic              core_reset;
  logic              slice_rst_n;
  logic              hold_next;
  logic              issue;
  logic              head_valid;
  logic [9:0]        head_nh_index;
  logic [1:0]        head_payload_type;
  logic [7:0]        head_ttl;
  logic [2:0]        head_tc;
  logic [19:0]       head_entropy;
  logic              skip;
  logic [10:0]       nexthop_entry;
  logic [5:0]        head_pointer;
  logic              head_complete;
  logic [15:0]       head_sideband;
  logic              read_first;
  logic              read_last;
  logic              first_read_enable;
  logic              last_read_enable;
  logic [511:0]      first_data;
  logic [511:0]      last_data;
  logic              request;
  logic [8:0][31:0]  entry_word;
  logic [63:0]       nexthop_staged;
  logic [9:0]        commit_index;
  logic              commit_table;
  logic              core_ack;
  logic              core_busy;
  logic              nexthop_load;
  logic              nexthop_pending;
  logic              tbl_wstrobe;
  logic [3:0]        tbl_word;
  logic [31:0]       tbl_wdata;
  logic              tbl_commit;
  logic [9:0]        tbl_addr;
  logic [3:0]        tbl_done;
  logic [3:0]        pkt_valid;
  logic [3:0][9:0]   pkt_head;
  logic [3:0][5:0]   pkt_slot;
  logic [3:0][1:0]   pkt_payload_type;
  logic [3:0][7:0]   pkt_ttl;
  logic [3:0][2:0]   pkt_tc;
  logic [3:0][19:0]  pkt_entropy;
  logic [3:0][2:0]   pkt_error;
  logic [3:0]        pkt_ready;
  logic [3:0]        res_valid;
  logic [3:0][5:0]   res_slot;
  logic [3:0]        res_last;
  logic [3:0][7:0]   res_len;
  logic [3:0][2:0]   res_error;
  logic [3:0][2:0]   res_tc;
  logic [3:0][1:0]   res_payload_type;
  logic [3:0][511:0] res_data;
  logic [3:0]        res_credit;
  logic [3:0]        res_ready;
  logic [3:0][7:0]   slice_scan_in;
  logic [3:0][7:0]   slice_scan_out;

  eps_core_reset u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .core_reset  (core_reset),
    .slice_rst_n (slice_rst_n)
  );

  eps_desc_buffer u_desc_buffer (
    .clk               (clk),
    .reset             (core_reset),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_nh_index     (desc_nh_index),
    .desc_payload_type (desc_payload_type),
    .desc_ttl          (desc_ttl),
    .desc_tc           (desc_tc),
    .desc_entropy      (desc_entropy),
    .hold_next         (hold_next),
    .pop               (issue),
    .head_valid        (head_valid),
    .head_nh_index     (head_nh_index),
    .head_payload_type (head_payload_type),
    .head_ttl          (head_ttl),
    .head_tc           (head_tc),
    .head_entropy      (head_entropy)
  );

  eps_nexthop u_nexthop (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .lookup_valid (head_valid),
    .lookup       (issue),
    .lookup_index (head_nh_index),
    .skip         (skip),
    .entry        (nexthop_entry),
    .load         (nexthop_load),
    .load_index   (commit_index),
    .load_data    (nexthop_staged),
    .pending      (nexthop_pending)
  );

  eps_dispatch u_dispatch (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_payload_type (head_payload_type),
    .head_ttl          (head_ttl),
    .head_tc           (head_tc),
    .head_entropy      (head_entropy),
    .skip              (skip),
    .release_slot      (read_last),
    .issue             (issue),
    .entry             (nexthop_entry),
    .pkt_ready         (pkt_ready),
    .res_credit        (res_credit),
    .pkt_valid         (pkt_valid),
    .pkt_head          (pkt_head),
    .pkt_slot          (pkt_slot),
    .pkt_payload_type  (pkt_payload_type),
    .pkt_ttl           (pkt_ttl),
    .pkt_tc            (pkt_tc),
    .pkt_entropy       (pkt_entropy),
    .pkt_error         (pkt_error)
  );

  eps_reorder u_reorder (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_last         (res_last),
    .res_slot         (res_slot),
    .res_len          (res_len),
    .res_error        (res_error),
    .res_tc           (res_tc),
    .res_payload_type (res_payload_type),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .head_slot        (head_pointer),
    .head_complete    (head_complete),
    .head_sideband    (head_sideband),
    .read_first       (read_first),
    .read_last        (read_last),
    .first_read_enable (first_read_enable),
    .last_read_enable (last_read_enable),
    .first_data       (first_data),
    .last_data        (last_data)
  );

  eps_output u_output (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .head_pointer     (head_pointer),
    .head_complete    (head_complete),
    .head_sideband    (head_sideband),
    .read_first       (read_first),
    .read_last        (read_last),
    .first_read_enable (first_read_enable),
    .last_read_enable (last_read_enable),
    .first_data       (first_data),
    .last_data        (last_data),
    .hdr_data         (hdr_data),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_sop          (hdr_sop),
    .hdr_eop          (hdr_eop),
    .hdr_len          (hdr_len),
    .hdr_error        (hdr_error),
    .hdr_tc           (hdr_tc),
    .hdr_payload_type (hdr_payload_type)
  );

  eps_regport u_regport (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_ack      (core_ack),
    .core_busy     (core_busy),
    .request       (request),
    .entry_word    (entry_word),
    .nexthop_entry (nexthop_staged),
    .commit_index  (commit_index),
    .commit_table  (commit_table)
  );

  eps_commit u_commit (
    .clk             (clk),
    .reset           (core_reset),
    .request         (request),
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
    .nexthop_pending (nexthop_pending),
    .ack             (core_ack),
    .busy            (core_busy),
    .hold_next       (hold_next)
  );

  // each top chain runs through two chains of one slice
  for (genvar k = 0; k < 4; k++) begin : g_scan
    for (genvar i = 0; i < 4; i++) begin : g_chain
      assign slice_scan_in[k][2*i] = scan_in[4*k+i];
      assign slice_scan_in[k][2*i+1] = slice_scan_out[k][2*i];
      assign scan_out[4*k+i] = slice_scan_out[k][2*i+1];
    end
  end

  assign scan_out[16] = 1'b0;


  eps_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (slice_scan_in[0]),
    .scan_out         (slice_scan_out[0]),
    .pkt_valid        (pkt_valid[0]),
    .pkt_head         (pkt_head[0]),
    .pkt_slot         (pkt_slot[0]),
    .pkt_payload_type (pkt_payload_type[0]),
    .pkt_ttl          (pkt_ttl[0]),
    .pkt_tc           (pkt_tc[0]),
    .pkt_entropy      (pkt_entropy[0]),
    .pkt_error        (pkt_error[0]),
    .pkt_ready        (pkt_ready[0]),
    .res_valid        (res_valid[0]),
    .res_slot         (res_slot[0]),
    .res_last         (res_last[0]),
    .res_len          (res_len[0]),
    .res_error        (res_error[0]),
    .res_tc           (res_tc[0]),
    .res_payload_type (res_payload_type[0]),
    .res_data         (res_data[0]),
    .res_credit       (res_credit[0]),
    .res_ready        (res_ready[0]),
    .tbl_wstrobe      (tbl_wstrobe),
    .tbl_word         (tbl_word),
    .tbl_wdata        (tbl_wdata),
    .tbl_commit       (tbl_commit),
    .tbl_addr         (tbl_addr),
    .tbl_done         (tbl_done[0])
  );

  eps_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (slice_scan_in[1]),
    .scan_out         (slice_scan_out[1]),
    .pkt_valid        (pkt_valid[1]),
    .pkt_head         (pkt_head[1]),
    .pkt_slot         (pkt_slot[1]),
    .pkt_payload_type (pkt_payload_type[1]),
    .pkt_ttl          (pkt_ttl[1]),
    .pkt_tc           (pkt_tc[1]),
    .pkt_entropy      (pkt_entropy[1]),
    .pkt_error        (pkt_error[1]),
    .pkt_ready        (pkt_ready[1]),
    .res_valid        (res_valid[1]),
    .res_slot         (res_slot[1]),
    .res_last         (res_last[1]),
    .res_len          (res_len[1]),
    .res_error        (res_error[1]),
    .res_tc           (res_tc[1]),
    .res_payload_type (res_payload_type[1]),
    .res_data         (res_data[1]),
    .res_credit       (res_credit[1]),
    .res_ready        (res_ready[1]),
    .tbl_wstrobe      (tbl_wstrobe),
    .tbl_word         (tbl_word),
    .tbl_wdata        (tbl_wdata),
    .tbl_commit       (tbl_commit),
    .tbl_addr         (tbl_addr),
    .tbl_done         (tbl_done[1])
  );

  eps_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (slice_scan_in[2]),
    .scan_out         (slice_scan_out[2]),
    .pkt_valid        (pkt_valid[2]),
    .pkt_head         (pkt_head[2]),
    .pkt_slot         (pkt_slot[2]),
    .pkt_payload_type (pkt_payload_type[2]),
    .pkt_ttl          (pkt_ttl[2]),
    .pkt_tc           (pkt_tc[2]),
    .pkt_entropy      (pkt_entropy[2]),
    .pkt_error        (pkt_error[2]),
    .pkt_ready        (pkt_ready[2]),
    .res_valid        (res_valid[2]),
    .res_slot         (res_slot[2]),
    .res_last         (res_last[2]),
    .res_len          (res_len[2]),
    .res_error        (res_error[2]),
    .res_tc           (res_tc[2]),
    .res_payload_type (res_payload_type[2]),
    .res_data         (res_data[2]),
    .res_credit       (res_credit[2]),
    .res_ready        (res_ready[2]),
    .tbl_wstrobe      (tbl_wstrobe),
    .tbl_word         (tbl_word),
    .tbl_wdata        (tbl_wdata),
    .tbl_commit       (tbl_commit),
    .tbl_addr         (tbl_addr),
    .tbl_done         (tbl_done[2])
  );

  eps_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (slice_scan_in[3]),
    .scan_out         (slice_scan_out[3]),
    .pkt_valid        (pkt_valid[3]),
    .pkt_head         (pkt_head[3]),
    .pkt_slot         (pkt_slot[3]),
    .pkt_payload_type (pkt_payload_type[3]),
    .pkt_ttl          (pkt_ttl[3]),
    .pkt_tc           (pkt_tc[3]),
    .pkt_entropy      (pkt_entropy[3]),
    .pkt_error        (pkt_error[3]),
    .pkt_ready        (pkt_ready[3]),
    .res_valid        (res_valid[3]),
    .res_slot         (res_slot[3]),
    .res_last         (res_last[3]),
    .res_len          (res_len[3]),
    .res_error        (res_error[3]),
    .res_tc           (res_tc[3]),
    .res_payload_type (res_payload_type[3]),
    .res_data         (res_data[3]),
    .res_credit       (res_credit[3]),
    .res_ready        (res_ready[3]),
    .tbl_wstrobe      (tbl_wstrobe),
    .tbl_word         (tbl_word),
    .tbl_wdata        (tbl_wdata),
    .tbl_commit       (tbl_commit),
    .tbl_addr         (tbl_addr),
    .tbl_done         (tbl_done[3])
  );

endmodule
