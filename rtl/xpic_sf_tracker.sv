// ===========================================================================
// xpic_sf_tracker.sv : super-frame grid, configuration switch, descriptors
// ===========================================================================

module xpic_sf_tracker
  import xpic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic                  in_sosf,

  input  logic                  cfg_take,
  input  cfg_t                  cfg_copy,
  input  logic                  cfg_flag,
  input  logic                  fabric_reset,
  input  logic                  buffer_empty,

  output logic                  accept,
  output logic                  pilot,
  output logic                  field_first,
  output logic                  field_last,
  output logic [LANES-1:0]      chip_x_neg,
  output logic [LANES-1:0]      chip_y_neg,
  output logic [15:0]           field_gain_mant,
  output logic [4:0]            field_gain_shift,
  output logic [15:0]           field_floor_mant,
  output logic [7:0]            field_floor_exp,

  output logic                  seg_push,
  output seg_t                  seg,
  output logic                  sosf_push,
  output logic [BEAT_IDX_W-1:0] sosf_beat,
  output logic [BEAT_IDX_W-1:0] beat_index,

  output logic                  head_open,
  output logic [SEQ_W-1:0]      head_seq,

  output logic                  active,
  output logic                  pending,
  output logic                  gap_event,
  output logic                  discard_event
);

  typedef enum logic [1:0] {
    MODE_OFF,
    MODE_RUN,
    MODE_DRAIN,
    MODE_WAIT
  } mode_t;

  // Open segment: none, before the first field, from a field start, or
  // from a field start while the next field is being received
  typedef enum logic [1:0] {
    SEG_NONE,
    SEG_HEAD,
    SEG_NEAR,
    SEG_FAR
  } seg_state_t;

  // Registered configuration decodes
  typedef struct packed {
    logic             first_zero;
    logic             first_one;
    logic             field_one;
    logic             field_two;
    logic [LANES-1:0] lane_x;
    logic [LANES-1:0] lane_y;
  } cfg_flags_t;

  // Counter loads and chip masks
  typedef struct packed {
    logic [9:0] period_last;
    logic [9:0] first_last;
    logic [7:0] field_rest;
    logic [5:0] code_x_high;
    logic [5:0] code_y_high;
  } cfg_counts_t;

  // Position of the next beat
  typedef struct packed {
    logic [9:0]       period_count;
    logic [9:0]       start_count;
    logic [7:0]       field_count;
    logic [5:0]       field_beat;
    logic             agree;
    logic             first;
    logic             pilot;
    logic             last;
    logic [LANES-1:0] chip_x;
    logic [LANES-1:0] chip_y;
  } position_t;

  // Latest field parameters
  typedef struct packed {
    logic [15:0]    gain_mant;
    logic [4:0]     gain_shift;
    logic [15:0]    floor_mant;
    logic [7:0]     floor_exp;
    logic [R_W-1:0] step_recip;
  } field_params_t;

  // Code bits below N
  function automatic logic [7:0] masked_code(logic [7:0] code, logic [3:0] code_log2);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = (i < code_log2);
    end
    return code & mask;
  endfunction

  function automatic logic [LANES-1:0] lane_parity(logic [1:0] code);
    logic [LANES-1:0] parity;
    for (int n = 0; n < LANES; n++) begin
      parity[n] = ^(code & 2'(n));
    end
    return parity;
  endfunction

  function automatic cfg_flags_t derive_flags(cfg_t cfg);
    cfg_flags_t flags;
    logic [7:0] code_x;
    logic [7:0] code_y;
    code_x           = masked_code(cfg.code_x, cfg.code_log2);
    code_y           = masked_code(cfg.code_y, cfg.code_log2);
    flags.first_zero = (cfg.first[10:2] == 9'd0);
    flags.first_one  = (cfg.first[10:2] == 9'd1);
    flags.field_one  = (cfg.field[9:2] == 8'd1);
    flags.field_two  = (cfg.field[9:2] == 8'd2);
    flags.lane_x     = lane_parity(code_x[1:0]);
    flags.lane_y     = lane_parity(code_y[1:0]);
    return flags;
  endfunction

  function automatic cfg_counts_t derive_counts(cfg_t cfg);
    cfg_counts_t counts;
    logic [7:0]  code_x;
    logic [7:0]  code_y;
    code_x             = masked_code(cfg.code_x, cfg.code_log2);
    code_y             = masked_code(cfg.code_y, cfg.code_log2);
    counts.period_last = cfg.period[11:2] - 10'd1;
    counts.first_last  = 10'(cfg.first[10:2]) - 10'd1;
    counts.field_rest  = cfg.field[9:2] - 8'd2;
    counts.code_x_high = code_x[7:2];
    counts.code_y_high = code_y[7:2];
    return counts;
  endfunction

  // =========================================================================
  // Registered state
  // =========================================================================

  mode_t                 mode;
  seg_state_t            seg_state;
  cfg_t                  next_cfg;
  cfg_t                  active_cfg;
  cfg_flags_t            next_flags;
  cfg_flags_t            active_flags;
  logic                  waiting;
  logic [1:0]            ready_count;
  logic                  count_done;
  logic                  grid_equal;
  logic                  not_shorter;
  position_t             position;
  field_params_t         field_params;
  logic [BEAT_IDX_W-1:0] beat_count;
  logic [BEAT_IDX_W-1:0] last_index;
  logic [BEAT_IDX_W-1:0] split_index;
  logic [SEQ_W-1:0]      fields_done;
  logic [SEQ_W-1:0]      fields_done_next;
  logic [R_W-1:0]        seg_step;

  // =========================================================================
  // Configuration switch
  // =========================================================================

  logic take;
  logic ready;
  logic switch_now;
  logic new_enable;
  logic params_only;
  logic run;
  logic drained;

  assign take       = cfg_take & cfg_flag;
  assign ready      = waiting & count_done & ~fabric_reset;
  assign switch_now = in_valid & in_sosf & ready;
  assign new_enable = next_cfg.enable;
  assign run        = (mode == MODE_RUN);
  assign drained    = (mode == MODE_WAIT) | ((mode == MODE_DRAIN) & buffer_empty);

  // Parameter-only switch
  assign params_only = run & grid_equal & position.agree;

  // Outcome of an in_sosf beat, from registers only, so that in_valid and
  // in_sosf enter the beat outputs within the last two gate levels
  logic sosf_drop;
  logic sosf_anchor;
  logic sosf_cut;

  always_comb begin
    case (mode)
      MODE_RUN: begin
        sosf_drop   = ready & (~new_enable | (~params_only & ~not_shorter));
        sosf_anchor = ready ? (new_enable & ~params_only & not_shorter) : ~position.agree;
      end
      // A grid starts only on an empty buffer, so that it never queues
      // behind the beats of an ended one
      MODE_OFF: begin
        sosf_anchor = ready & new_enable & buffer_empty;
        sosf_drop   = ~sosf_anchor;
      end
      default: begin
        sosf_anchor = drained & (~ready | new_enable);
        sosf_drop   = ~sosf_anchor;
      end
    endcase
  end

  assign sosf_cut = run & (sosf_drop | sosf_anchor);

  // Beat decisions
  logic anchor;
  logic carried;
  logic cut;

  assign accept  = in_valid & (in_sosf ? ~sosf_drop : run);
  assign anchor  = in_valid & in_sosf & sosf_anchor;
  assign carried = in_valid & (in_sosf ? (~sosf_drop & ~sosf_anchor) : run);
  assign cut     = in_valid & in_sosf & sosf_cut;

  // Next configuration and ready count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      ready_count <= 2'd0;
      count_done  <= 1'b1;
    end else begin
      waiting <= ~fabric_reset & (take | (waiting & ~switch_now));
      if (take) begin
        ready_count <= 2'd3;
        count_done  <= 1'b0;
      end else if (!count_done) begin
        ready_count <= ready_count - 2'd1;
        count_done  <= (ready_count == 2'd1);
      end
    end
  end

  logic clk_next_cfg;

  xpic_clock_gate u_gate_next_cfg (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (clk_next_cfg)
  );

  // Capture register of the commit crossing, so no logic sits before it
  always_ff @(posedge clk_next_cfg or negedge rst_n) begin
    if (!rst_n) begin
      next_cfg <= '0;
    end else begin
      next_cfg <= cfg_copy;
    end
  end

  // Waiting configuration decodes, settled before it is ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_flags  <= '0;
      grid_equal  <= 1'b0;
      not_shorter <= 1'b0;
    end else begin
      next_flags  <= derive_flags(next_cfg);
      grid_equal  <= (next_cfg.first == active_cfg.first)
                   & (next_cfg.period == active_cfg.period)
                   & (next_cfg.field == active_cfg.field)
                   & (next_cfg.code_log2 == active_cfg.code_log2)
                   & (next_cfg.code_x == active_cfg.code_x)
                   & (next_cfg.code_y == active_cfg.code_y);
      not_shorter <= ({1'b0, next_cfg.period} + 13'(next_cfg.field))
                  >= ({1'b0, active_cfg.period} + 13'(active_cfg.field));
    end
  end

  logic clk_active_cfg;

  xpic_clock_gate u_gate_active_cfg (
    .clk         (clk),
    .enable      (switch_now),
    .test_enable (scan_en),
    .gclk        (clk_active_cfg)
  );

  always_ff @(posedge clk_active_cfg or negedge rst_n) begin
    if (!rst_n) begin
      active_cfg   <= '0;
      active_flags <= '0;
    end else begin
      active_cfg   <= next_cfg;
      active_flags <= next_flags;
    end
  end

  // Mode
  mode_t mode_next;

  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_OFF: begin
        if (anchor) begin
          mode_next = MODE_RUN;
        end else if (switch_now && new_enable) begin
          mode_next = MODE_DRAIN;
        end
      end
      MODE_RUN: begin
        if (in_valid && in_sosf && sosf_drop) begin
          mode_next = new_enable ? MODE_DRAIN : MODE_OFF;
        end
      end
      default: begin
        if (switch_now && !new_enable) begin
          mode_next = MODE_OFF;
        end else if (anchor) begin
          mode_next = MODE_RUN;
        end else if (buffer_empty) begin
          mode_next = MODE_WAIT;
        end
      end
    endcase
  end

  // PENDING covers the drain and the wait for the in_sosf after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode    <= MODE_OFF;
      pending <= 1'b0;
    end else begin
      mode    <= mode_next;
      pending <= (~fabric_reset & (take | (waiting & ~switch_now)))
               | (mode_next == MODE_DRAIN) | (mode_next == MODE_WAIT);
    end
  end

  // =========================================================================
  // Beat flags and chips
  // =========================================================================

  // An anchor takes the waiting configuration exactly when one is ready
  cfg_flags_t  anchor_flags;
  cfg_counts_t active_counts;
  cfg_counts_t anchor_counts;

  assign anchor_flags  = ready ? next_flags : active_flags;
  assign active_counts = derive_counts(active_cfg);
  assign anchor_counts = ready ? derive_counts(next_cfg) : active_counts;

  // An anchor is beat 0 of the new grid, so it is a field start only for F = 0
  assign pilot       = (anchor & anchor_flags.first_zero) | (carried & position.pilot);
  assign field_first = (anchor & anchor_flags.first_zero) | (carried & position.first);
  assign field_last  = (anchor & anchor_flags.first_zero & anchor_flags.field_one)
                     | (carried & position.last);

  // Chips feed the lane sums, so they skip the anchor decision. An in_sosf
  // beat that keeps the grid is carried, and any other that is accepted is an
  // anchor, whose chips at field index 0 are the lane parities.
  logic keeps_grid;

  assign keeps_grid = run & position.agree & (~ready | grid_equal);
  assign chip_x_neg = (in_sosf & ~keeps_grid) ? anchor_flags.lane_x : position.chip_x;
  assign chip_y_neg = (in_sosf & ~keeps_grid) ? anchor_flags.lane_y : position.chip_y;

  assign beat_index = beat_count;
  assign sosf_push  = in_valid & in_sosf & ~sosf_drop;
  assign sosf_beat  = beat_count;

  // =========================================================================
  // Grid counters
  // =========================================================================

  // Both successors are formed from registers and the anchor picks one. A
  // carried beat keeps its grid, since a switch on it changes parameters only.
  position_t anchor_position;
  position_t carry_position;

  always_comb begin
    anchor_position              = '0;
    anchor_position.period_count = anchor_counts.period_last;
    anchor_position.field_count  = anchor_counts.field_rest;
    if (anchor_flags.first_zero) begin
      anchor_position.start_count = anchor_counts.period_last;
      if (!anchor_flags.field_one) begin
        anchor_position.field_beat = 6'd1;
        anchor_position.pilot      = 1'b1;
        anchor_position.last       = anchor_flags.field_two;
        anchor_position.chip_x     = {LANES{anchor_counts.code_x_high[0]}};
        anchor_position.chip_y     = {LANES{anchor_counts.code_y_high[0]}};
      end
    end else begin
      anchor_position.start_count = anchor_counts.first_last;
      anchor_position.first       = anchor_flags.first_one;
      anchor_position.pilot       = anchor_flags.first_one;
      anchor_position.last        = anchor_flags.first_one & anchor_flags.field_one;
    end
    anchor_position.chip_x = anchor_position.chip_x ^ anchor_flags.lane_x;
    anchor_position.chip_y = anchor_position.chip_y ^ anchor_flags.lane_y;
  end

  logic [5:0] field_beat_step;

  assign field_beat_step = position.field_beat + 6'd1;

  always_comb begin
    carry_position = position;

    // Period boundary
    if (position.agree) begin
      carry_position.period_count = active_counts.period_last;
      carry_position.agree        = 1'b0;
    end else begin
      carry_position.period_count = position.period_count - 10'd1;
      carry_position.agree        = (position.period_count == 10'd1);
    end

    // Next field start
    if (position.first) begin
      carry_position.start_count = active_counts.period_last;
      carry_position.first       = 1'b0;
    end else begin
      carry_position.start_count = position.start_count - 10'd1;
      carry_position.first       = (position.start_count == 10'd1);
    end

    // Field interior
    carry_position.field_beat = 6'd0;
    carry_position.pilot      = carry_position.first;
    carry_position.last       = carry_position.first & active_flags.field_one;
    carry_position.chip_x     = '0;
    carry_position.chip_y     = '0;
    if (position.first && !active_flags.field_one) begin
      carry_position.field_count = active_counts.field_rest;
      carry_position.field_beat  = 6'd1;
      carry_position.pilot       = 1'b1;
      carry_position.last        = active_flags.field_two;
      carry_position.chip_x      = {LANES{active_counts.code_x_high[0]}};
      carry_position.chip_y      = {LANES{active_counts.code_y_high[0]}};
    end else if (position.pilot && !position.first && !position.last) begin
      carry_position.field_count = position.field_count - 8'd1;
      carry_position.field_beat  = field_beat_step;
      carry_position.pilot       = 1'b1;
      carry_position.last        = (position.field_count == 8'd1);
      carry_position.chip_x      = {LANES{^(active_counts.code_x_high & field_beat_step)}};
      carry_position.chip_y      = {LANES{^(active_counts.code_y_high & field_beat_step)}};
    end
    carry_position.chip_x = carry_position.chip_x ^ active_flags.lane_x;
    carry_position.chip_y = carry_position.chip_y ^ active_flags.lane_y;
  end

  // =========================================================================
  // Segment descriptors
  // =========================================================================

  logic head_due;
  logic ramp_due;
  logic ramp_select;
  logic push_cut;
  logic push_head;
  logic push_ramp;
  logic new_field;

  assign head_due = position.first & (seg_state == SEG_HEAD);
  assign ramp_due = position.last
                  & ((seg_state == SEG_FAR) | ((seg_state == SEG_NEAR) & position.first));

  // A cut only happens in RUN, where the open segment always holds a beat
  assign push_cut  = cut;
  assign push_head = carried & head_due;
  assign push_ramp = carried & ramp_due;
  assign seg_push  = push_cut | push_head | push_ramp;

  assign ramp_select = ramp_due & ~(in_sosf & sosf_cut);

  always_comb begin
    seg.end_beat   = (ramp_select & ~position.first) ? split_index : last_index;
    seg.ramped     = ramp_select;
    seg.est_seq    = ramp_select ? fields_done_next : fields_done;
    seg.step_recip = ramp_select ? seg_step : '0;
  end

  // Field start opening a segment
  assign new_field = field_first
                   & (anchor | (seg_state == SEG_HEAD) | ((seg_state == SEG_NEAR) & field_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_state <= SEG_NONE;
    end else if (!accept) begin
      if (cut) begin
        seg_state <= SEG_NONE;
      end
    end else if (anchor) begin
      seg_state <= anchor_flags.first_zero ? SEG_NEAR : SEG_HEAD;
    end else if (position.first && seg_state == SEG_HEAD) begin
      seg_state <= SEG_NEAR;
    end else if (position.first && !position.last && seg_state == SEG_NEAR) begin
      seg_state <= SEG_FAR;
    end else if (position.last && seg_state == SEG_FAR) begin
      seg_state <= SEG_NEAR;
    end
  end

  // Open held segment before a grid's first field, whose inverse is already
  // known, so that its beats can leave before the segment ends
  assign head_open = (seg_state == SEG_HEAD);
  assign head_seq  = fields_done;

  // =========================================================================
  // Accepted-beat registers
  // =========================================================================

  logic clk_beat;

  xpic_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (clk_beat)
  );

  always_ff @(posedge clk_beat or negedge rst_n) begin
    if (!rst_n) begin
      position         <= '0;
      beat_count       <= '0;
      last_index       <= '1;
      split_index      <= '0;
      fields_done      <= '0;
      fields_done_next <= 8'd1;
    end else begin
      position   <= anchor ? anchor_position : carry_position;
      beat_count <= beat_count + 1'b1;
      last_index <= beat_count;

      if (field_first) begin
        split_index <= last_index;
      end

      if (field_last) begin
        fields_done      <= fields_done + 1'b1;
        fields_done_next <= fields_done_next + 1'b1;
      end
    end
  end

  // =========================================================================
  // Field parameters and ramp step
  // =========================================================================

  // Both are captured one cycle after the beat that needs them, when the
  // active configuration already holds a switch made at that beat. This keeps
  // the wide selects off the beat path. They are read two or more cycles on.
  logic field_started;
  logic segment_opened;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_started  <= 1'b0;
      segment_opened <= 1'b0;
    end else begin
      field_started  <= field_first;
      segment_opened <= new_field | push_ramp;
    end
  end

  logic clk_field;

  xpic_clock_gate u_gate_field (
    .clk         (clk),
    .enable      (field_started),
    .test_enable (scan_en),
    .gclk        (clk_field)
  );

  always_ff @(posedge clk_field or negedge rst_n) begin
    if (!rst_n) begin
      field_params <= '0;
    end else begin
      field_params.gain_mant  <= active_cfg.gain_mant;
      field_params.gain_shift <= active_cfg.gain_shift;
      field_params.floor_mant <= active_cfg.floor_mant;
      field_params.floor_exp  <= active_cfg.floor_exp;
      field_params.step_recip <= active_cfg.step_recip;
    end
  end

  assign field_gain_mant  = field_params.gain_mant;
  assign field_gain_shift = field_params.gain_shift;
  assign field_floor_mant = field_params.floor_mant;
  assign field_floor_exp  = field_params.floor_exp;

  // Step of the open segment
  logic clk_step;

  xpic_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (segment_opened),
    .test_enable (scan_en),
    .gclk        (clk_step)
  );

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      seg_step <= '0;
    end else begin
      seg_step <= field_started ? active_cfg.step_recip : field_params.step_recip;
    end
  end

  // =========================================================================
  // Status
  // =========================================================================

  assign active        = active_cfg.enable;
  assign gap_event     = in_valid & (in_sosf ? (sosf_drop & (ready ? new_enable : active_cfg.enable))
                                             : (active_cfg.enable & ~run));
  assign discard_event = fabric_reset & (waiting | take);

  // One descriptor per cycle at most
  // Unknown state before the first reset is not judged, so only a known 1 fails
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (((push_cut & push_head) | (push_cut & push_ramp) | (push_head & push_ramp)) !== 1'b1)
        else $error("two segment pushes in one cycle");
    end
  end

endmodule
