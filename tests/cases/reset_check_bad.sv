// desc_ready comes from a register that no reset reaches, so it stays unknown after reset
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

  logic held;

  always_ff @(posedge clk) begin
    held <= held && !desc_valid;
  end

  assign desc_ready = held;
  assign hdr_data = '0;
  assign hdr_valid = 1'b0;
  assign hdr_sop = 1'b0;
  assign hdr_eop = 1'b0;
  assign hdr_len = '0;
  assign hdr_error = '0;
  assign hdr_tc = '0;
  assign hdr_payload_type = '0;
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
