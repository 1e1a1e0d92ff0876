// ===========================================================================
// xpic_matinv.sv : estimate gain and 2x2 complex channel inversion
// ===========================================================================

module xpic_matinv
  import xpic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic [8*ACC_W-1:0] acc,
  input  logic [15:0]        gain_mant,
  input  logic [4:0]         gain_shift,
  input  logic [15:0]        floor_mant,
  input  logic [7:0]         floor_exp,

  output logic               done,
  output logic [8*W_W-1:0]   w_eff,
  output logic [8*H_W-1:0]   h_est,
  output logic               below_floor
);

  // Cycles after start at which the shared multipliers and loads are scheduled
  localparam int GAIN_LOW_CYCLE  = 1;
  localparam int GAIN_HIGH_CYCLE = 2;
  localparam int ESTIMATE_CYCLE  = 4;
  localparam int DET_CYCLE       = 6;
  localparam int FIRST_CYCLE     = 9;
  localparam int SECOND_CYCLE    = 10;
  localparam int THIRD_CYCLE     = 11;
  localparam int RECIP_CYCLE     = 12;
  localparam int RECIP_LATENCY   = 3;
  localparam int SCALE_CYCLE     = RECIP_CYCLE + RECIP_LATENCY;
  localparam int LATENCY         = 18;

  localparam int LOW_W  = 14;
  localparam int MUL_W  = 17;

  localparam logic [W_W-1:0] UNITY = W_W'(2048);

  // Element order of the packed matrices
  localparam int E11_RE = 0;
  localparam int E11_IM = 1;
  localparam int E12_RE = 2;
  localparam int E12_IM = 3;
  localparam int E21_RE = 4;
  localparam int E21_IM = 5;
  localparam int E22_RE = 6;
  localparam int E22_IM = 7;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // A value fits when every bit above the kept ones equals the sign
  function automatic logic [H_W-1:0] saturate_h(input logic signed [44:0] value);
    if (value[44:H_W-1] != {(46-H_W){value[44]}}) begin
      return {value[44], {(H_W-1){!value[44]}}};
    end
    return value[H_W-1:0];
  endfunction

  function automatic logic [16:0] saturate_doubled(input logic signed [46:0] value);
    if (value[46:16] != {31{value[46]}}) begin
      return {value[46], {16{!value[46]}}};
    end
    return value[16:0];
  endfunction

  function automatic logic [W_W-1:0] saturate_w(input logic signed [16:0] value);
    if (value[16:W_W-1] != {(18-W_W){value[16]}}) begin
      return {value[16], {(W_W-1){!value[16]}}};
    end
    return value[W_W-1:0];
  endfunction

  function automatic logic [15:0] saturate_tn(input logic signed [32:0] value);
    if (value[32:31] == 2'b01) begin
      return 16'h7FFF;
    end
    if (value[32:31] == 2'b10) begin
      return 16'h8000;
    end
    return value[31:16];
  endfunction

  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    if (value == 16'sh8000) begin
      return 16'sh7FFF;
    end
    return -value;
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // A start that comes while a field is in flight waits in the capture
  // registers. A grid restart can end a field one beat after the old grid's
  // last, and later fields are far enough apart that one waiting field is enough.
  logic [LATENCY:1] stage;
  logic             busy;
  logic             below;
  logic             waiting;
  logic             free;
  logic             launch;

  // A waiting field begins in the last busy cycle of the one ahead, because
  // that one reads its floor for the last time at the end of that cycle.
  assign free   = !busy || stage[LATENCY-1];
  assign launch = (start || waiting) && free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage   <= '0;
      busy    <= 1'b0;
      waiting <= 1'b0;
    end else begin
      stage   <= {stage[LATENCY-1:1], launch};
      busy    <= launch || (busy && !stage[LATENCY-1]);
      waiting <= (start || waiting) && !free;
    end
  end

  assign done = stage[LATENCY];

  // One waiting field at most
  // Unknown state before the first reset is not judged, so only a known 1 fails
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((start && waiting) !== 1'b1)
        else $error("start while a field is waiting");
    end
  end

  // Register group clock gates
  logic capture_clk;
  logic low_clk;
  logic high_clk;
  logic estimate_clk;
  logic pipe_clk;
  logic det_clk;
  logic first_clk;
  logic second_clk;
  logic third_clk;
  logic scale_clk;
  logic effective_clk;

  // The capture gate opens on start itself, which the correlators drive from a register.
  xpic_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  xpic_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (stage[GAIN_LOW_CYCLE]),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  xpic_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (stage[GAIN_HIGH_CYCLE]),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  xpic_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (stage[ESTIMATE_CYCLE]),
    .test_enable (scan_en),
    .gclk        (estimate_clk)
  );

  // Registers between the scheduled loads follow held inputs while busy, so they settle in order
  xpic_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  xpic_clock_gate u_det_gate (
    .clk         (clk),
    .enable      (stage[DET_CYCLE]),
    .test_enable (scan_en),
    .gclk        (det_clk)
  );

  xpic_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (stage[FIRST_CYCLE]),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  xpic_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (stage[SECOND_CYCLE]),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  xpic_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (stage[THIRD_CYCLE]),
    .test_enable (scan_en),
    .gclk        (third_clk)
  );

  xpic_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (stage[SCALE_CYCLE]),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  xpic_clock_gate u_effective_gate (
    .clk         (clk),
    .enable      (stage[LATENCY-1] && !below),
    .test_enable (scan_en),
    .gclk        (effective_clk)
  );

  // ==========================================================================
  // Shared multipliers
  // ==========================================================================

  // One field is in the schedule at a time, so eight multipliers take every product of it in
  // turn. Operands are 16-bit values, signed or unsigned, so the 17th bit is only their extension.
  logic signed [MUL_W-1:0]   operand_a [8];
  logic signed [MUL_W-1:0]   operand_b [8];
  logic signed [2*MUL_W-1:0] product [8];

  logic [ACC_W-1:0]         capture_acc [8];
  logic [15:0]              capture_mant;
  logic [ACC_W-LOW_W-1:0]   running_high [8];
  logic [15:0]              running_mant;
  logic signed [15:0]       m [8];
  logic signed [15:0]       det_left [8];
  logic signed [15:0]       det_right [8];
  logic signed [15:0]       adj [8];
  logic signed [15:0]       dn_re;
  logic signed [15:0]       dn_im;
  logic signed [15:0]       tn [8];
  logic [15:0]              r1;

  // Operand selects
  // Each multiplier has its own copy of the seven stage bits that select its
  // operands, taken on the same edge as the stage register from the same
  // inputs, so that a stage bit drives eight registers and not the select
  // gates of all sixteen operands. The copies equal the stage bits in every
  // cycle, which the assertion below checks in simulation.
  localparam int SELECTS = 7;
  localparam int SELECT_CYCLE [SELECTS] = '{GAIN_LOW_CYCLE, GAIN_HIGH_CYCLE, DET_CYCLE,
                                            FIRST_CYCLE, SECOND_CYCLE, THIRD_CYCLE, SCALE_CYCLE};

  logic [LATENCY-1:0] stage_input;

  assign stage_input = {stage[LATENCY-1:1], launch};

  logic [SELECTS-1:0] stage_select;

  always_comb begin
    for (int j = 0; j < SELECTS; j++) begin
      stage_select[j] = stage[SELECT_CYCLE[j]];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_operand
    (* keep *) logic [SELECTS-1:0] select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        for (int j = 0; j < SELECTS; j++) begin
          select[j] <= stage_input[SELECT_CYCLE[j] - 1];
        end
      end
    end

    // Unknown state before the first reset is not judged, so only a known
    // difference fails
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((select ^ stage_select) == '0 || $isunknown({select, stage_select}))
          else $error("operand select copy %0d differs from the stage", k);
      end
    end

    // The selects are one-hot, so the operands are an AND-OR of the sources
    always_comb begin
      operand_a[k] = '0;
      operand_b[k] = '0;

      operand_a[k] |= {MUL_W{select[0]}} & MUL_W'(capture_acc[k][LOW_W-1:0]);
      operand_b[k] |= {MUL_W{select[0]}} & MUL_W'(capture_mant);

      operand_a[k] |= {MUL_W{select[1]}} & MUL_W'($signed(running_high[k]));
      operand_b[k] |= {MUL_W{select[1]}} & MUL_W'(running_mant);

      operand_a[k] |= {MUL_W{select[2]}} & MUL_W'(det_left[k]);
      operand_b[k] |= {MUL_W{select[2]}} & MUL_W'(det_right[k]);

      // Squares on the first two, adj Dn.re on the rest
      operand_a[k] |= {MUL_W{select[3]}} & (k == 0 ? MUL_W'(dn_re) : k == 1 ? MUL_W'(dn_im) : MUL_W'(adj[k]));
      operand_b[k] |= {MUL_W{select[3]}} & (k == 1 ? MUL_W'(dn_im) : MUL_W'(dn_re));

      operand_a[k] |= {MUL_W{select[4]}} & MUL_W'(adj[k]);
      operand_b[k] |= {MUL_W{select[4]}} & MUL_W'(dn_im);

      operand_a[k] |= {MUL_W{select[5] && k < 2}} & MUL_W'(adj[k]);
      operand_b[k] |= {MUL_W{select[5] && k < 2}} & MUL_W'(dn_re);

      operand_a[k] |= {MUL_W{select[6]}} & MUL_W'(tn[k]);
      operand_b[k] |= {MUL_W{select[6]}} & MUL_W'(r1);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product[k] = operand_a[k] * operand_b[k];
    end
  end

  // ==========================================================================
  // Estimate gain
  // ==========================================================================

  // Every input is taken at start, because the next field may change them soon after.
  logic [4:0]        capture_shift;
  logic [15:0]       capture_floor_mant;
  logic signed [7:0] capture_floor_exp;

  always_ff @(posedge capture_clk) begin
    for (int k = 0; k < 8; k++) begin
      capture_acc[k] <= acc[ACC_W*k +: ACC_W];
    end
    capture_mant       <= gain_mant;
    capture_shift      <= gain_shift;
    capture_floor_mant <= floor_mant;
    capture_floor_exp  <= floor_exp;
  end

  // What the later steps read moves on with the first product, which frees the
  // capture registers for a start while this field is in flight.
  logic [4:0]        running_shift;
  logic [15:0]       running_floor_mant;
  logic signed [7:0] running_floor_exp;

  always_ff @(posedge low_clk) begin
    for (int k = 0; k < 8; k++) begin
      running_high[k] <= capture_acc[k][ACC_W-1:LOW_W];
    end
    running_mant       <= capture_mant;
    running_shift      <= capture_shift;
    running_floor_mant <= capture_floor_mant;
    running_floor_exp  <= capture_floor_exp;
  end

  // The accumulator is split into two 14-bit halves for the 16 x 16 multipliers
  logic [29:0]        gain_low [8];
  logic signed [29:0] gain_high [8];

  always_ff @(posedge low_clk) begin
    for (int k = 0; k < 8; k++) begin
      gain_low[k] <= product[k][29:0];
    end
  end

  always_ff @(posedge high_clk) begin
    for (int k = 0; k < 8; k++) begin
      gain_high[k] <= product[k][29:0];
    end
  end

  // Round half up, then shift and saturate a cycle later
  logic [31:0]           gain_unit;
  logic signed [44:0]    gain_sum [8];
  logic signed [44:0]    gain_scaled [8];
  logic signed [H_W-1:0] h [8];

  assign gain_unit = 32'd1 << running_shift;

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < 8; k++) begin
      gain_sum[k] <= $signed({gain_high[k], 14'd0}) + $signed({15'd0, gain_low[k]}) + $signed({14'd0, gain_unit[31:1]});
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      gain_scaled[k] = gain_sum[k] >>> running_shift;
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        h[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        h[k] <= saturate_h(gain_scaled[k]);
      end
    end
  end

  // ==========================================================================
  // Normalize H
  // ==========================================================================

  // A set bit marks a sign change. The vector is shifted with the values, in steps of
  // 16 down to 1, until its first bit is set. Trailing ones limit u to 19.
  logic [31:0]    h_change;
  logic [H_W-1:0] h_work [8];
  logic [4:0]     u_next;
  logic [4:0]     u;

  always_comb begin
    h_change = {19'd0, 13'h1FFF};
    for (int k = 0; k < 8; k++) begin
      h_change[31:13] = h_change[31:13] | (h[k][H_W-1:1] ^ h[k][H_W-2:0]);
      h_work[k]       = h[k];
    end

    u_next = '0;
    for (int step = 4; step >= 0; step--) begin
      if (h_change[31 -: 16] >> (16 - (1 << step)) == 16'd0) begin
        u_next[step] = 1'b1;
        h_change     = h_change << (1 << step);
        for (int k = 0; k < 8; k++) begin
          h_work[k] = h_work[k] << (1 << step);
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    u <= u_next;
    for (int k = 0; k < 8; k++) begin
      m[k] <= h_work[k][H_W-1:4];
    end
  end

  // ==========================================================================
  // Determinant
  // ==========================================================================

  logic signed [31:0] det_product [8];
  logic signed [15:0] adj12_re;
  logic signed [15:0] adj12_im;
  logic signed [15:0] adj21_re;
  logic signed [15:0] adj21_im;

  always_ff @(posedge det_clk) begin
    for (int k = 0; k < 8; k++) begin
      det_product[k] <= product[k][31:0];
    end
  end

  // Determinant operands, M11 M22 on [0], [1], [4], [5] and M12 M21 on the rest
  assign det_left[0]  = m[E11_RE];
  assign det_right[0] = m[E22_RE];
  assign det_left[1]  = m[E11_IM];
  assign det_right[1] = m[E22_IM];
  assign det_left[2]  = m[E12_RE];
  assign det_right[2] = m[E21_RE];
  assign det_left[3]  = m[E12_IM];
  assign det_right[3] = m[E21_IM];
  assign det_left[4]  = m[E11_RE];
  assign det_right[4] = m[E22_IM];
  assign det_left[5]  = m[E11_IM];
  assign det_right[5] = m[E22_RE];
  assign det_left[6]  = m[E12_RE];
  assign det_right[6] = m[E21_IM];
  assign det_left[7]  = m[E12_IM];
  assign det_right[7] = m[E21_RE];

  logic signed [32:0] det_re;
  logic signed [32:0] det_im;

  always_ff @(posedge pipe_clk) begin
    adj12_re <= negate(m[E12_RE]);
    adj12_im <= negate(m[E12_IM]);
    adj21_re <= negate(m[E21_RE]);
    adj21_im <= negate(m[E21_IM]);
    det_re   <= det_product[0] - det_product[1] - det_product[2] + det_product[3];
    det_im   <= det_product[4] + det_product[5] - det_product[6] - det_product[7];
  end

  // Adjugate in element order
  assign adj[E11_RE] = m[E22_RE];
  assign adj[E11_IM] = m[E22_IM];
  assign adj[E12_RE] = adj12_re;
  assign adj[E12_IM] = adj12_im;
  assign adj[E21_RE] = adj21_re;
  assign adj[E21_IM] = adj21_im;
  assign adj[E22_RE] = m[E11_RE];
  assign adj[E22_IM] = m[E11_IM];

  // ==========================================================================
  // Normalize the determinant
  // ==========================================================================

  // A zero change vector is still zero after the five steps and takes one more, so v reaches 32.
  logic [31:0] det_change;
  logic [32:0] det_re_work;
  logic [32:0] det_im_work;
  logic [5:0]  v_next;
  logic [5:0]  v;

  always_comb begin
    det_change  = (det_re[32:1] ^ det_re[31:0]) | (det_im[32:1] ^ det_im[31:0]);
    det_re_work = det_re;
    det_im_work = det_im;

    v_next = '0;
    for (int step = 4; step >= 0; step--) begin
      if (det_change[31 -: 16] >> (16 - (1 << step)) == 16'd0) begin
        v_next[step] = 1'b1;
        det_change   = det_change << (1 << step);
        det_re_work  = det_re_work << (1 << step);
        det_im_work  = det_im_work << (1 << step);
      end
    end

    if (!det_change[31]) begin
      v_next      = 6'd32;
      det_re_work = det_re_work << 1;
      det_im_work = det_im_work << 1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    v     <= v_next;
    dn_re <= det_re_work[32:17];
    dn_im <= det_im_work[32:17];
  end

  // ==========================================================================
  // Magnitude and scaled adjugate
  // ==========================================================================

  logic [31:0]        square_re;
  logic [31:0]        square_im;
  logic signed [31:0] adj_dn_re [8];
  logic signed [31:0] adj_dn_im [8];

  always_ff @(posedge first_clk) begin
    square_re <= product[0][31:0];
    square_im <= product[1][31:0];
  end

  always_ff @(posedge second_clk) begin
    for (int k = 0; k < 8; k++) begin
      adj_dn_im[k] <= product[k][31:0];
    end
  end

  // The first two multipliers take the squares, so their adj Dn.re comes two cycles later
  for (genvar k = 0; k < 8; k++) begin : g_adj_dn_re
    logic signed [31:0] value;

    if (k < 2) begin : g_third
      always_ff @(posedge third_clk) begin
        value <= product[k][31:0];
      end
    end else begin : g_first
      always_ff @(posedge first_clk) begin
        value <= product[k][31:0];
      end
    end

    assign adj_dn_re[k] = value;
  end

  // T = adj conj(Dn) per complex entry j
  logic [31:0]        magnitude;
  logic signed [32:0] t_re [4];
  logic signed [32:0] t_im [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      t_re[j] = adj_dn_re[2*j] + adj_dn_im[2*j+1];
      t_im[j] = adj_dn_re[2*j+1] - adj_dn_im[2*j];
    end
  end

  // A real part of T reaches +2^31 when an adjugate entry and Dn are both -32768 - 32768j
  always_ff @(posedge pipe_clk) begin
    magnitude <= square_re + square_im;
    for (int j = 0; j < 4; j++) begin
      tn[2*j]   <= saturate_tn(t_re[j]);
      tn[2*j+1] <= saturate_tn(t_im[j]);
    end
  end

  // ==========================================================================
  // Normalize the magnitude
  // ==========================================================================

  // w is 32 only for a zero determinant
  logic [31:0] magnitude_work;
  logic [5:0]  w_next;
  logic [5:0]  w;
  logic [15:0] q;

  always_comb begin
    magnitude_work = magnitude;
    w_next         = '0;
    for (int step = 4; step >= 0; step--) begin
      if (magnitude_work[31 -: 16] >> (16 - (1 << step)) == 16'd0) begin
        w_next[step]   = 1'b1;
        magnitude_work = magnitude_work << (1 << step);
      end
    end

    if (!magnitude_work[31]) begin
      w_next = 6'd32;
    end
  end

  always_ff @(posedge pipe_clk) begin
    w <= w_next;
    q <= magnitude_work[31:16];
  end

  // ==========================================================================
  // Exponent and floor
  // ==========================================================================

  logic signed [9:0] exponent_next;
  logic signed [9:0] z_next;
  logic signed [9:0] z_negated;
  logic signed [8:0] exponent;
  logic              round_up;
  logic [4:0]        right_shift;
  logic [3:0]        left_shift;

  assign exponent_next = 10'sd13 - $signed({4'd0, w}) - $signed({3'd0, v, 1'b0}) - $signed({3'd0, u, 2'b00});
  assign z_next        = 10'sd24 - $signed({5'd0, u}) - $signed({4'd0, v}) - $signed({4'd0, w});
  assign z_negated     = -z_next;

  // P is scaled to twice the result and halved with its rounding at the end. Left shifts
  // of 15 or more saturate every non-zero product, so 15 stands for all of them.
  always_ff @(posedge pipe_clk) begin
    exponent    <= exponent_next[8:0];
    round_up    <= z_next > 0;
    right_shift <= z_next > 0 ? 5'(z_next - 10'sd1) : 5'd0;
    left_shift  <= z_next < -10'sd13 ? 4'd15 : z_next <= 0 ? 4'(z_negated + 10'sd1) : 4'd0;
  end

  logic signed [8:0] floor_exponent;
  logic              floor_on;
  logic              exponent_low;
  logic              mantissa_low;

  assign floor_exponent = 9'(running_floor_exp);
  assign floor_on       = running_floor_mant != 16'd0;
  assign exponent_low   = exponent < floor_exponent;
  assign mantissa_low   = exponent == floor_exponent && q < running_floor_mant;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      below <= 1'b0;
    end else begin
      below <= w[5] || (floor_on && (exponent_low || mantissa_low));
    end
  end

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  xpic_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .q_valid (stage[RECIP_CYCLE]),
    .q       (q),
    .r1      (r1)
  );

  // ==========================================================================
  // Scale
  // ==========================================================================

  logic signed [31:0] scaled [8];

  always_ff @(posedge scale_clk) begin
    for (int k = 0; k < 8; k++) begin
      scaled[k] <= product[k][31:0];
    end
  end

  logic signed [16:0] doubled [8];

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < 8; k++) begin
      doubled[k] <= round_up ? saturate_doubled(47'(scaled[k] >>> right_shift)) : saturate_doubled(47'(scaled[k]) <<< left_shift);
    end
  end

  logic signed [17:0] doubled_rounded [8];
  logic [W_W-1:0]     w_new [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      doubled_rounded[k] = doubled[k] + $signed({17'd0, round_up});
      w_new[k]           = saturate_w(doubled_rounded[k][17:1]);
    end
  end

  // Effective inverse
  logic [W_W-1:0] effective [8];

  always_ff @(posedge effective_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        effective[k] <= (k == E11_RE || k == E22_RE) ? UNITY : '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        effective[k] <= w_new[k];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      w_eff[W_W*k +: W_W] = effective[k];
      h_est[H_W*k +: H_W] = h[k];
    end
  end

  assign below_floor = below;

endmodule
