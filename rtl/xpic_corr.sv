// ===========================================================================
// xpic_corr.sv : pilot correlation engine with saturating accumulator
// ===========================================================================

module xpic_corr
  import xpic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   valid,
  input  logic                   first,
  input  logic                   last,
  input  logic [LANES*SYM_W-1:0] sym_re,
  input  logic [LANES*SYM_W-1:0] sym_im,
  input  logic [LANES-1:0]       chip_neg,

  output logic                   done,
  output logic [ACC_W-1:0]       acc_re,
  output logic [ACC_W-1:0]       acc_im
);

  // Negation is one's complement plus a count of the negated lanes, so the
  // chips only pass an XOR before one multi-operand sum
  function automatic logic [SUM_W-1:0] lane_sum(logic [LANES*SYM_W-1:0] sym,
                                                logic [LANES-1:0] neg);
    logic [SUM_W-1:0] total;
    logic [SUM_W-1:0] term;
    total = '0;
    for (int n = 0; n < LANES; n++) begin
      term  = SUM_W'($signed(sym[n*SYM_W +: SYM_W])) ^ {SUM_W{neg[n]}};
      total = total + term + SUM_W'(neg[n]);
    end
    return total;
  endfunction

  // Above bit SUM_W the accumulator only increments, decrements or holds, so
  // those candidates and both overflow tests form beside the low carry, which
  // then selects. This keeps the accumulator loop short.
  localparam int HIGH_W = ACC_W - SUM_W;

  function automatic logic [ACC_W-1:0] add_sat(logic [ACC_W-1:0] acc, logic [SUM_W-1:0] sum);
    logic [SUM_W:0]    low;
    logic [HIGH_W-1:0] high;
    logic [HIGH_W-1:0] high_up;
    logic [HIGH_W-1:0] high_down;
    logic              negative;
    logic              carry;
    logic [ACC_W-1:0]  result;

    low      = {1'b0, acc[SUM_W-1:0]} + {1'b0, sum};
    carry    = low[SUM_W];
    negative = sum[SUM_W-1];

    high      = acc[ACC_W-1:SUM_W];
    high_up   = high + 1'b1;
    high_down = high - 1'b1;

    if (!negative && carry) begin
      result = {high_up, low[SUM_W-1:0]};
    end else if (negative && !carry) begin
      result = {high_down, low[SUM_W-1:0]};
    end else begin
      result = {high, low[SUM_W-1:0]};
    end

    if (!negative && carry && high == {1'b0, {(HIGH_W-1){1'b1}}}) begin
      result = {1'b0, {(ACC_W-1){1'b1}}};
    end
    if (negative && !carry && high == {1'b1, {(HIGH_W-1){1'b0}}}) begin
      result = {1'b1, {(ACC_W-1){1'b0}}};
    end

    return result;
  endfunction

  // =========================================================================
  // Lane sum
  // =========================================================================

  logic                    sum_valid;
  logic                    sum_first;
  logic                    sum_last;
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic                    clk_sum;

  xpic_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (clk_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid;
    end
  end

  always_ff @(posedge clk_sum) begin
    sum_first <= first;
    sum_last  <= last;
    sum_re    <= lane_sum(sym_re, chip_neg);
    sum_im    <= lane_sum(sym_im, chip_neg);
  end

  // =========================================================================
  // Accumulator
  // =========================================================================

  logic clk_acc;

  xpic_clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (clk_acc)
  );

  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (sum_first) begin
      acc_re <= ACC_W'(sum_re);
      acc_im <= ACC_W'(sum_im);
    end else begin
      acc_re <= add_sat(acc_re, sum_re);
      acc_im <= add_sat(acc_im, sum_im);
    end
  end

  // Field end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= sum_valid & sum_last;
    end
  end

endmodule
