// ===========================================================================
// xpic_apply.sv : 2x2 complex inverse applied to one lane
// ===========================================================================

module xpic_apply
  import xpic_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              valid,
  input  logic              sosf_in,
  input  logic [8*W_W-1:0]  coef,
  input  logic [LANE_W-1:0] sym,

  output logic              valid_out,
  output logic              sosf_out,
  output logic [LANE_W-1:0] sym_out
);

  localparam int PRODUCT_W = W_W + SYM_W;
  localparam int TOTAL_W   = ACC_W;
  localparam int ROUND_W   = TOTAL_W - (SYM_W - 1);

  // Symbol order in the lane word: x_i, x_q, y_i, y_q
  logic signed [SYM_W-1:0] symbol [4];

  for (genvar i = 0; i < 4; i++) begin : g_symbol
    assign symbol[i] = sym[SYM_W*i +: SYM_W];
  end

  // ==========================================================================
  // Valid and sosf pipeline
  // ==========================================================================

  logic valid_1;
  logic valid_2;
  logic sosf_1;
  logic sosf_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_out <= 1'b0;
      sosf_1    <= 1'b0;
      sosf_2    <= 1'b0;
      sosf_out  <= 1'b0;
    end else begin
      valid_1   <= valid;
      valid_2   <= valid_1;
      valid_out <= valid_2;
      sosf_1    <= valid && sosf_in;
      sosf_2    <= sosf_1;
      sosf_out  <= sosf_2;
    end
  end

  logic multiply_clk;
  logic sum_clk;
  logic round_clk;

  xpic_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (multiply_clk)
  );

  xpic_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  xpic_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  // ==========================================================================
  // Output rows
  // ==========================================================================

  // Row r forms out = W_r1 x + W_r2 y, with x in symbols 0, 1 and y in 2, 3
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic signed [W_W-1:0]       w1_re;
    logic signed [W_W-1:0]       w1_im;
    logic signed [W_W-1:0]       w2_re;
    logic signed [W_W-1:0]       w2_im;
    logic signed [PRODUCT_W-1:0] product [8];
    logic signed [TOTAL_W-1:0]   sum_re;
    logic signed [TOTAL_W-1:0]   sum_im;

    assign w1_re = coef[W_W*(4*r + 0) +: W_W];
    assign w1_im = coef[W_W*(4*r + 1) +: W_W];
    assign w2_re = coef[W_W*(4*r + 2) +: W_W];
    assign w2_im = coef[W_W*(4*r + 3) +: W_W];

    // Multiply
    always_ff @(posedge multiply_clk) begin
      product[0] <= w1_re * symbol[0];
      product[1] <= w1_im * symbol[1];
      product[2] <= w2_re * symbol[2];
      product[3] <= w2_im * symbol[3];
      product[4] <= w1_re * symbol[1];
      product[5] <= w1_im * symbol[0];
      product[6] <= w2_re * symbol[3];
      product[7] <= w2_im * symbol[2];
    end

    // Sum at full precision
    always_ff @(posedge sum_clk) begin
      sum_re <= TOTAL_W'(product[0]) - TOTAL_W'(product[1]) + TOTAL_W'(product[2]) - TOTAL_W'(product[3]);
      sum_im <= TOTAL_W'(product[4]) + TOTAL_W'(product[5]) + TOTAL_W'(product[6]) + TOTAL_W'(product[7]);
    end

    // Round half to even and saturate
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic signed [TOTAL_W-1:0] value;
      logic signed [ROUND_W-1:0] truncated;
      logic                      round_up;
      logic signed [ROUND_W-1:0] rounded;
      logic signed [SYM_W-1:0]   result;

      assign value     = (p == 0) ? sum_re : sum_im;
      assign truncated = value[TOTAL_W-1:SYM_W-1];
      assign round_up  = value[SYM_W-2] && (value[SYM_W-3:0] != '0 || truncated[0]);
      assign rounded   = truncated + ROUND_W'(round_up);

      always_comb begin
        if (rounded[ROUND_W-1:SYM_W-1] == '0 || rounded[ROUND_W-1:SYM_W-1] == '1) begin
          result = rounded[SYM_W-1:0];
        end else begin
          result = {rounded[ROUND_W-1], {(SYM_W-1){!rounded[ROUND_W-1]}}};
        end
      end

      always_ff @(posedge round_clk) begin
        sym_out[SYM_W*(2*r + p) +: SYM_W] <= result;
      end
    end
  end

endmodule
