// the slice with the stage-0 issue flag's reset dropped differs from the slice as designed only in
// that flag, the bank control registers and the data macros' read data; these properties show that
// every read of those is either equal in both or follows a reload that both make alike
module eps_slice_issue_reset_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_mode,
  input logic       scan_en,
  input logic       reset_n,
  input logic       issue,
  input logic       r0_issue,
  input logic [1:0] r0_bank,
  input logic       r1_issue,
  input logic [1:0] r1_bank,
  input logic [3:0] stage1_bank,
  input logic [3:0] stage2_bank,
  input logic [3:0] data_ce,
  input logic [3:0] data_we,
  input logic       data_pending
);

  logic [1:0] age = 2'd0;
  logic       started;
  logic       rst_n_last;
  logic       rst_n_before;
  logic       mutant_issue;
  logic [3:0] mutant_stage1_bank;
  logic [3:0] stage1_bank_last;
  logic [3:0] mutant_stage1_bank_last;
  logic [3:0] data_read_last;
  logic       reset_seen = 1'b0;
  logic       walked = 1'b0;

  // functional mode, from the first cycle of a reset, and no reset shorter than two cycles
  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
    rst_n_last <= rst_n;
    rst_n_before <= rst_n_last;
  end

  assign started = age != 2'd0;

  always_comb begin
    assume (!scan_mode);
    assume (!scan_en);
    if (age != 2'd2) begin
      assume (!rst_n);
    end else if (rst_n_before && !rst_n_last) begin
      assume (!rst_n);
    end
  end

  // the mutant's flag, and its bank reads
  always_ff @(posedge clk) begin
    mutant_issue <= issue;
  end

  assign mutant_stage1_bank = {4{mutant_issue}} & (4'b0001 << r0_bank);

  always_comb begin
    if (!started) begin
      assume (mutant_issue == r0_issue);
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank_last <= stage1_bank;
    mutant_stage1_bank_last <= mutant_stage1_bank;
    data_read_last <= data_ce & ~data_we;
  end

  always_comb begin
    // stage 1 takes the flag only out of reset, and there both flags agree
    if (reset_n) begin
      assert (mutant_issue == r0_issue);
    end

    // where the bank reads differ, no data write is pending, so both write alike
    if (mutant_stage1_bank != stage1_bank) begin
      assert (!data_pending);
    end

    // a control register is read only in the cycle after both loaded it
    if (started && r1_issue) begin
      assert (stage1_bank_last[r1_bank] && mutant_stage1_bank_last[r1_bank]);
    end

    // a data register loads only what a read of both made in the cycle before
    if (started) begin
      for (int b = 0; b < 4; b++) begin
        if (stage2_bank[b]) begin
          assert (stage1_bank_last[b] && mutant_stage1_bank_last[b] && data_read_last[b]);
        end
      end
    end
  end

  // the properties are not vacuous: after a whole reset each case that they guard occurs, and a
  // reset in mid-walk makes the two flags differ
  always_ff @(posedge clk) begin
    if (started && !reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && reset_n && r1_issue) begin
      walked <= 1'b1;
    end
  end

  always_comb begin
    cover (reset_seen && reset_n && r1_issue);
    cover (reset_seen && reset_n && stage2_bank != 4'd0);
    cover (walked && mutant_stage1_bank != stage1_bank);
  end

endmodule

bind eps_slice eps_slice_issue_reset_check u_issue_reset_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_mode    (scan_mode),
  .scan_en      (scan_en),
  .reset_n      (reset_n),
  .issue        (issue),
  .r0_issue     (u_context.r0_issue),
  .r0_bank      (u_context.r0_bank),
  .r1_issue     (u_context.r1_issue),
  .r1_bank      (u_context.r1_bank),
  .stage1_bank  (stage1_bank),
  .stage2_bank  (stage2_bank),
  .data_ce      (data_ce),
  .data_we      (data_we),
  .data_pending (u_table.data_pending)
);
