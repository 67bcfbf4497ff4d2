module eps_regport (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  input  logic             core_ack,
  input  logic             core_busy,
  output logic             request,
  output logic [8:0][31:0] entry_word,
  output logic [63:0]      nexthop_entry,
  output logic [9:0]       commit_index,
  output logic             commit_table
);

  localparam logic [7:0] ADDRESS_COMMIT = 8'h10;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h12;
  localparam int STAGED_WORDS = 11;
  localparam logic [7:0] WINDOW_BYTES = 8'd128;
  localparam logic [7:0] SLICES = 8'd4;

  typedef enum logic [2:0] {
    WAIT_CORE,
    IDLE,
    LOCAL_ACK,
    COMMIT_REQUEST,
    COMMIT_ACK
  } port_state;

  port_state                       state;
  logic                            sync_rst_n;
  logic                            released;
  logic                            reset;
  logic                            ack_q;
  logic [1:0]                      request_q;
  logic                            req_q;
  logic                            we_q;
  logic [7:0]                      addr_q;
  logic [31:0]                     wdata_q;
  logic                            ack_sync;
  logic                            busy_sync;
  logic                            serve;
  logic                            write;
  logic [STAGED_WORDS-1:0][31:0]   staged;
  logic [31:0]                     commit_word;
  logic [31:0]                     read_data;

  // register-domain reset, no stretch
  eps_reset_sync u_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_n_sync (sync_rst_n),
    .released   (released)
  );

  eps_test_mux u_reset_bypass (
    .test_mode  (scan_mode),
    .test_value (!reg_rst_n),
    .func_value (!sync_rst_n),
    .value      (reset)
  );

  // input registers
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // core levels
  eps_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  eps_sync u_busy_sync (
    .clk (reg_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  assign serve = state == IDLE && req_q && !reset;
  assign write = serve && we_q;

  // staging and commit registers keep their values through both resets
  for (genvar i = 0; i < STAGED_WORDS; i++) begin : g_staged
    eps_gated_register #(
      .WIDTH (32)
    ) u_word (
      .clk     (reg_clk),
      .enable  (write && addr_q == 8'(i)),
      .scan_en (scan_en),
      .d       (wdata_q),
      .q       (staged[i])
    );
  end

  eps_gated_register #(
    .WIDTH (32)
  ) u_commit (
    .clk     (reg_clk),
    .enable  (write && addr_q == ADDRESS_COMMIT),
    .scan_en (scan_en),
    .d       (wdata_q),
    .q       (commit_word)
  );

  assign entry_word = staged[8:0];
  assign nexthop_entry = {staged[10], staged[9]};
  assign commit_index = commit_word[9:0];
  assign commit_table = commit_word[16];

  // read data
  always_comb begin
    read_data = '0;
    for (int i = 0; i < STAGED_WORDS; i++) begin
      if (addr_q == 8'(i)) begin
        read_data = staged[i];
      end
    end
    case (addr_q)
      ADDRESS_COMMIT: read_data = commit_word;
      ADDRESS_CONFIG: read_data = {16'd0, SLICES, WINDOW_BYTES};
      default: ;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (serve && !we_q) begin
      reg_rdata <= read_data;
    end
  end

  // reg_ack is low from the fall of reg_rst_n until the reset register falls, while
  // the state machine runs on through the reset's assertion latency
  assign reg_ack = ack_q && released;

  // the request level of the last two cycles: a request that a reset lowers within its
  // assertion latency may still reach the core, so wait for core stays until the core's
  // busy level, with the crossings at their bounds, has had time to come back
  always_ff @(posedge reg_clk) begin
    request_q <= {request_q[0], request};
  end

  // handshake
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      state <= WAIT_CORE;
      ack_q <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        WAIT_CORE: begin
          if (!busy_sync && !ack_sync && request_q == 2'b00) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_q && we_q && addr_q == ADDRESS_COMMIT) begin
            request <= 1'b1;
            state <= COMMIT_REQUEST;
          end else if (req_q) begin
            ack_q <= 1'b1;
            state <= LOCAL_ACK;
          end
        end
        LOCAL_ACK: begin
          if (!req_q) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
        COMMIT_REQUEST: begin
          if (ack_sync) begin
            request <= 1'b0;
            ack_q <= 1'b1;
            state <= COMMIT_ACK;
          end
        end
        COMMIT_ACK: begin
          if (!req_q && !ack_sync) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_CORE;
        end
      endcase
    end
  end

endmodule
