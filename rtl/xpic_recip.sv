// ===========================================================================
// xpic_recip.sv : reciprocal by table lookup and one Newton-Raphson step
// ===========================================================================

module xpic_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        q_valid,
  input  logic [15:0] q,
  output logic [15:0] r1
);

  // Stage valids
  logic lookup_valid;
  logic refine_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      refine_valid <= 1'b0;
    end else begin
      lookup_valid <= q_valid;
      refine_valid <= lookup_valid;
    end
  end

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  logic        lookup_clk;
  logic [15:0] table_value;
  logic [15:0] lookup_q;
  logic [15:0] lookup_r0;

  xpic_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (q_valid),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  xpic_recip_table u_table (
    .index (q[14:8]),
    .value (table_value)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_q  <= q;
    lookup_r0 <= table_value;
  end

  // ==========================================================================
  // Residual of the estimate
  // ==========================================================================

  logic        refine_clk;
  logic [31:0] p;
  logic [32:0] residual;
  logic [15:0] refine_d;
  logic [15:0] refine_r0;

  xpic_clock_gate u_refine_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gclk        (refine_clk)
  );

  assign p        = lookup_q * lookup_r0;
  assign residual = 33'h1_0000_0000 - {1'b0, p};

  always_ff @(posedge refine_clk) begin
    refine_d  <= residual[32:17];
    refine_r0 <= lookup_r0;
  end

  // ==========================================================================
  // Corrected reciprocal
  // ==========================================================================

  logic        result_clk;
  logic [31:0] correction;

  xpic_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (refine_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  assign correction = refine_r0 * refine_d;

  always_ff @(posedge result_clk) begin
    r1 <= correction[31:30] != 2'b00 ? 16'hFFFF : correction[29:14];
  end

endmodule
