// ===========================================================================
// xpic_interp.sv : estimate store, segment set-up, ramps and release
// ===========================================================================

module xpic_interp
  import xpic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   est_push,
  input  logic [8*W_W-1:0]       est_w,

  input  logic                   seg_push,
  input  seg_t                   seg,
  input  logic                   head_open,
  input  logic [SEQ_W-1:0]       head_seq_in,

  input  logic                   sosf_push,
  input  logic [BEAT_IDX_W-1:0]  sosf_beat,

  input  logic                   head_valid,
  input  logic [BEAT_W-1:0]      head_data,
  output logic                   pop,

  output logic                   lane_valid,
  output logic                   lane_sosf,
  output logic [BEAT_W-1:0]      lane_data,
  output logic [LANES*8*W_W-1:0] lane_coef,

  output logic                   overrun_event
);

  localparam int STORE_DEPTH = 8;
  localparam int SEG_DEPTH   = 8;
  localparam int SOSF_DEPTH  = 4;
  localparam int DIFF_W      = W_W + 1;
  localparam int HALF_W      = R_W / 2;
  localparam int PART_W      = DIFF_W + HALF_W;
  localparam int TERM_W      = RAMP_W + 1 - R_W;

  localparam logic [8*W_W-1:0] IDENTITY = {
    W_W'(0), W_W'(2048), W_W'(0), W_W'(0), W_W'(0), W_W'(0), W_W'(0), W_W'(2048)
  };

  // Rounding half of the term LSB, folded into every lane offset
  localparam logic signed [RAMP_W-1:0] HALF_TERM = RAMP_W'(1) <<< (R_W - 1);

  // ==========================================================================
  // Estimate store
  // ==========================================================================

  logic [SEQ_W-1:0] written_count;
  logic [2:0]       write_index;
  logic [8*W_W-1:0] store [STORE_DEPTH];

  assign write_index = 3'(written_count + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
    end else if (est_push) begin
      written_count <= written_count + 1'b1;
    end
  end

  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_store
    logic             store_clk;
    logic [8*W_W-1:0] entry;

    xpic_clock_gate u_gate (
      .clk         (clk),
      .enable      (est_push && write_index == 3'(k)),
      .test_enable (scan_en),
      .gclk        (store_clk)
    );

    // Entry 0 resets to the identity
    if (k == 0) begin : g_identity
      always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= IDENTITY;
        end else begin
          entry <= est_w;
        end
      end
    end else begin : g_plain
      always_ff @(posedge store_clk) begin
        entry <= est_w;
      end
    end

    assign store[k] = entry;
  end

  // ==========================================================================
  // Segment queue
  // ==========================================================================

  seg_t       seg_entry [SEG_DEPTH];
  logic [2:0] seg_head;
  logic [2:0] seg_tail;
  logic [3:0] seg_count;
  logic [3:0] seg_count_next;
  logic       seg_take;
  logic       seg_accept;
  seg_t       head_seg;
  logic       head_ready;

  assign seg_accept = seg_push && (seg_count != 4'(SEG_DEPTH) || seg_take);
  assign head_seg   = seg_entry[seg_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_head  <= '0;
      seg_tail  <= '0;
      seg_count <= '0;
    end else begin
      if (seg_accept) begin
        seg_tail <= seg_tail + 1'b1;
      end
      if (seg_take) begin
        seg_head <= seg_head + 1'b1;
      end
      seg_count <= seg_count_next;
    end
  end

  for (genvar k = 0; k < SEG_DEPTH; k++) begin : g_seg
    logic seg_clk;
    seg_t entry;

    xpic_clock_gate u_gate (
      .clk         (clk),
      .enable      (seg_accept && seg_tail == 3'(k)),
      .test_enable (scan_en),
      .gclk        (seg_clk)
    );

    always_ff @(posedge seg_clk) begin
      entry <= seg;
    end

    assign seg_entry[k] = entry;
  end

  // The head's seq and type are also kept in flops, so that the store read
  // starts from a register rather than from the queue multiplexer.
  // With the queue empty they follow the open held segment of the tracker.
  logic [2:0]       head_next;
  seg_t             head_next_seg;
  logic [SEQ_W-1:0] head_seq;
  logic             head_ramped;

  assign head_next      = seg_head + 3'(seg_take);
  assign head_next_seg  = (seg_accept && seg_tail == head_next) ? seg : seg_entry[head_next];
  assign seg_count_next = seg_count + 4'(seg_accept) - 4'(seg_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_seq    <= '0;
      head_ramped <= 1'b0;
    end else if (seg_count_next == 4'd0) begin
      head_seq    <= head_seq_in;
      head_ramped <= 1'b0;
    end else begin
      head_seq    <= head_next_seg.est_seq;
      head_ramped <= head_next_seg.ramped;
    end
  end

  // Readiness
  // An estimate is missing while its seq is ahead of the written count. The
  // estimate being pushed counts as written, which saves a cycle of latency.
  logic [SEQ_W-1:0] seq_lead;
  logic             seq_written;

  assign seq_lead    = head_seq - written_count;
  assign seq_written = seq_lead == 0 || seq_lead[SEQ_W-1] || (seq_lead == 1 && est_push);

  // Open held segment
  // Its set-up starts once every earlier segment has left. The next descriptor
  // that the tracker pushes is then the one that closes it, which only gives
  // its end.
  logic                  open_pending;
  logic                  open_start;
  logic                  open_close;
  logic [BEAT_IDX_W-1:0] open_end;
  logic                  current_idle;

  assign head_ready = seg_count != 0 && seq_written && !open_pending;
  assign open_start = head_open && seg_count == 0 && !open_pending && seq_written && current_idle;
  assign open_close = open_pending && seg_count != 0;

  // ==========================================================================
  // Set-up pipeline
  // ==========================================================================

  // Stage valids
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s1_load;
  logic s2_load;
  logic s3_load;
  logic current_load;

  logic s1_take;
  logic s1_open;
  logic s2_open;
  logic s3_open;

  assign s3_load  = s2_valid && (!s3_valid || current_load);
  assign s2_load  = s1_valid && (!s2_valid || s3_load);
  assign s1_take  = head_ready && (!s1_valid || s2_load);
  assign s1_load  = s1_take || open_start;
  assign seg_take = s1_take || open_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      s3_valid     <= 1'b0;
      s1_open      <= 1'b0;
      s2_open      <= 1'b0;
      s3_open      <= 1'b0;
      open_pending <= 1'b0;
    end else begin
      s1_valid     <= s1_load || (s1_valid && !s2_load);
      s2_valid     <= s2_load || (s2_valid && !s3_load);
      s3_valid     <= s3_load || (s3_valid && !current_load);
      open_pending <= open_start || (open_pending && !open_close);
      if (s1_load) begin
        s1_open <= open_start;
      end
      if (s2_load) begin
        s2_open <= s1_open;
      end
      if (s3_load) begin
        s3_open <= s2_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_close) begin
      open_end <= head_seg.end_beat;
    end
  end

  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  xpic_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  xpic_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  xpic_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s3_load),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  // A held segment reads one entry twice, so its difference and step are zero.
  // A read of the entry being written takes the new estimate.
  logic [2:0]            far_index;
  logic [2:0]            near_index;
  logic [8*W_W-1:0]      far_w;
  logic [8*W_W-1:0]      near_w;
  logic [R_W-1:0]        s1_recip;
  logic [BEAT_IDX_W-1:0] s1_end;
  logic [BEAT_IDX_W-1:0] s2_end;
  logic [BEAT_IDX_W-1:0] s3_end;

  assign far_index  = head_seq[2:0];
  assign near_index = far_index - 3'(head_ramped);
  assign far_w      = (est_push && far_index == write_index) ? est_w : store[far_index];
  assign near_w     = (est_push && near_index == write_index) ? est_w : store[near_index];

  // The open segment is held, so its step reciprocal is zero
  always_ff @(posedge s1_clk) begin
    s1_recip <= open_start ? '0 : head_seg.step_recip;
    s1_end   <= head_seg.end_beat;
  end

  always_ff @(posedge s2_clk) begin
    s2_end <= s1_end;
  end

  always_ff @(posedge s3_clk) begin
    s3_end <= s2_end;
  end

  // ==========================================================================
  // Current segment and release
  // ==========================================================================

  logic                  current_valid;
  logic                  current_open;
  logic                  current_hold;
  logic [BEAT_IDX_W-1:0] current_end;
  logic [BEAT_IDX_W-1:0] pop_count;
  logic                  segment_last;
  logic                  current_free;
  logic                  current_clk;
  logic                  ramp_clk;
  logic                  lane_clk;
  logic                  open_done;
  logic                  end_load;
  logic [BEAT_IDX_W-1:0] end_next;

  // While the open segment is current every buffered beat is its own, except
  // from the cycle in which its closing descriptor is queued, when pops wait
  // for its end. A registered copy keeps that test off the pop path.
  assign pop          = current_valid && head_valid && !current_hold;
  assign segment_last = pop && !current_open && pop_count == current_end;
  assign current_free = !current_valid || segment_last;
  assign current_load = current_free && s3_valid;
  assign current_idle = !s1_valid && !s2_valid && !s3_valid && !current_valid;
  assign open_done    = open_close && current_open && pop_count == head_seg.end_beat + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_open  <= 1'b0;
      current_hold  <= 1'b0;
      pop_count     <= '0;
    end else begin
      current_valid <= current_load || (current_valid && !segment_last && !open_done);
      if (current_load) begin
        current_open <= s3_open && open_pending && !open_close;
      end else if (open_close) begin
        current_open <= 1'b0;
      end
      current_hold <= (current_load ? (s3_open && open_pending && !open_close)
                                    : (current_open && !open_close))
                    && seg_count_next != 4'd0;
      if (pop) begin
        pop_count <= pop_count + 1'b1;
      end
    end
  end

  // End of the current segment: a queued one's own, or the open one's once closed
  always_comb begin
    end_load = current_load || (open_close && current_open);
    if (current_load && !s3_open) begin
      end_next = s3_end;
    end else if (open_close) begin
      end_next = head_seg.end_beat;
    end else begin
      end_next = open_end;
    end
  end

  xpic_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  logic end_clk;

  xpic_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_load),
    .test_enable (scan_en),
    .gclk        (end_clk)
  );

  xpic_clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (pop || current_load),
    .test_enable (scan_en),
    .gclk        (ramp_clk)
  );

  xpic_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge end_clk) begin
    current_end <= end_next;
  end

  // ==========================================================================
  // Per-part arithmetic
  // ==========================================================================

  for (genvar e = 0; e < 8; e++) begin : g_part
    logic signed [W_W-1:0]    far_value;
    logic signed [W_W-1:0]    near_value;
    logic signed [DIFF_W-1:0] s1_diff;
    logic signed [W_W-1:0]    s1_near;
    logic signed [PART_W-1:0] s2_low;
    logic signed [PART_W-1:0] s2_high;
    logic signed [W_W-1:0]    s2_near;
    logic signed [STEP_W-1:0] s3_step;
    logic signed [W_W-1:0]    s3_near;
    logic signed [RAMP_W-1:0] current_advance;
    logic signed [RAMP_W-1:0] ramp;
    logic signed [RAMP_W:0]   ramp_sum;
    logic signed [RAMP_W-1:0] ramp_next;

    assign far_value  = far_w[W_W*e +: W_W];
    assign near_value = near_w[W_W*e +: W_W];

    // Difference
    always_ff @(posedge s1_clk) begin
      s1_diff <= DIFF_W'(far_value) - DIFF_W'(near_value);
      s1_near <= near_value;
    end

    // Step multiply, split on the reciprocal halves
    always_ff @(posedge s2_clk) begin
      s2_low  <= s1_diff * $signed({1'b0, s1_recip[HALF_W-1:0]});
      s2_high <= s1_diff * $signed({1'b0, s1_recip[R_W-1:HALF_W]});
      s2_near <= s1_near;
    end

    always_ff @(posedge s3_clk) begin
      s3_step <= (STEP_W'(s2_high) <<< HALF_W) + STEP_W'(s2_low);
      s3_near <= s2_near;
    end

    // Advance per beat, LANES steps
    always_ff @(posedge current_clk) begin
      current_advance <= RAMP_W'(s3_step) * RAMP_W'(LANES);
    end

    // Ramp register
    // Only the add, the clamp and the load select sit in this loop, because it sets the clock.
    assign ramp_sum = (RAMP_W+1)'(ramp) + (RAMP_W+1)'(current_advance);

    always_comb begin
      if (ramp_sum[RAMP_W] != ramp_sum[RAMP_W-1]) begin
        ramp_next = {ramp_sum[RAMP_W], {(RAMP_W-1){!ramp_sum[RAMP_W]}}};
      end else begin
        ramp_next = ramp_sum[RAMP_W-1:0];
      end
    end

    always_ff @(posedge ramp_clk) begin
      if (current_load) begin
        ramp <= {{(RAMP_W-W_W-R_W){s3_near[W_W-1]}}, s3_near, R_W'(0)};
      end else begin
        ramp <= ramp_next;
      end
    end

    // Lane offsets and terms
    // The exact sum is rounded without the 42-bit clamp, because that clamp
    // never moves a value across the 14-bit saturation bounds.
    for (genvar n = 0; n < LANES; n++) begin : g_lane
      logic signed [RAMP_W-1:0] lane_offset;
      logic signed [RAMP_W:0]   lane_sum;
      logic signed [TERM_W-1:0] rounded;
      logic signed [W_W-1:0]    term;

      if (n == 0) begin : g_base
        assign lane_offset = HALF_TERM;
      end else begin : g_offset
        logic signed [RAMP_W-1:0] offset_next;

        assign offset_next = RAMP_W'(s3_step) * RAMP_W'(n) + HALF_TERM;

        always_ff @(posedge current_clk) begin
          lane_offset <= offset_next;
        end
      end

      assign lane_sum = (RAMP_W+1)'(ramp) + (RAMP_W+1)'(lane_offset);
      assign rounded  = lane_sum[RAMP_W:R_W];

      always_comb begin
        if (rounded[TERM_W-1:W_W-1] == '0 || rounded[TERM_W-1:W_W-1] == '1) begin
          term = rounded[W_W-1:0];
        end else begin
          term = {rounded[TERM_W-1], {(W_W-1){!rounded[TERM_W-1]}}};
        end
      end

      always_ff @(posedge lane_clk) begin
        lane_coef[8*W_W*n + W_W*e +: W_W] <= term;
      end
    end
  end

  // ==========================================================================
  // Super-frame marks
  // ==========================================================================

  logic [BEAT_IDX_W-1:0] sosf_entry [SOSF_DEPTH];
  logic [1:0]            sosf_head;
  logic [1:0]            sosf_tail;
  logic [2:0]            sosf_count;
  logic                  sosf_match;
  logic                  sosf_take;
  logic                  sosf_accept;

  assign sosf_match  = sosf_count != 0 && sosf_entry[sosf_head] == pop_count;
  assign sosf_take   = pop && sosf_match;
  assign sosf_accept = sosf_push && (sosf_count != 3'(SOSF_DEPTH) || sosf_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sosf_head  <= '0;
      sosf_tail  <= '0;
      sosf_count <= '0;
    end else begin
      if (sosf_accept) begin
        sosf_tail <= sosf_tail + 1'b1;
      end
      if (sosf_take) begin
        sosf_head <= sosf_head + 1'b1;
      end
      sosf_count <= sosf_count + 3'(sosf_accept) - 3'(sosf_take);
    end
  end

  for (genvar k = 0; k < SOSF_DEPTH; k++) begin : g_sosf
    logic                  sosf_clk;
    logic [BEAT_IDX_W-1:0] entry;

    xpic_clock_gate u_gate (
      .clk         (clk),
      .enable      (sosf_accept && sosf_tail == 2'(k)),
      .test_enable (scan_en),
      .gclk        (sosf_clk)
    );

    always_ff @(posedge sosf_clk) begin
      entry <= sosf_beat;
    end

    assign sosf_entry[k] = entry;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid    <= 1'b0;
      lane_sosf     <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      lane_valid    <= pop;
      lane_sosf     <= sosf_take;
      overrun_event <= (seg_push && !seg_accept) || (sosf_push && !sosf_accept);
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_data <= head_data;
  end

endmodule
