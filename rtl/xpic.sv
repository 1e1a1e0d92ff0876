// ===========================================================================
// xpic.sv : cross-polarization interference canceller top level
// ===========================================================================

module xpic
  import xpic_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_sosf,
  input  logic [BEAT_W-1:0] in_data,

  output logic              out_valid,
  output logic              out_sosf,
  output logic [BEAT_W-1:0] out_data,

  input  logic              hclk,
  input  logic              hresetn,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,
  output logic              irq,

  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

  // =========================================================================
  // Resets
  // =========================================================================

  logic compute_rst_n;
  logic fabric_seen_n;
  logic compute_seen_n;
  logic fabric_reset;
  logic compute_reset;

  xpic_reset_sync u_compute_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (compute_rst_n)
  );

  // Each domain sees the other's reset as data through two stages, so that
  // every register of one edge takes the same value. The stages have no
  // reset and keep following the pin while their own domain is in reset.
  xpic_sync u_fabric_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (fabric_seen_n)
  );

  xpic_sync u_compute_seen (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (compute_seen_n)
  );

  assign fabric_reset  = ~fabric_seen_n;
  assign compute_reset = ~compute_seen_n;

  // =========================================================================
  // Input register
  // =========================================================================

  logic              in_valid_q;
  logic              in_sosf_q;
  logic [BEAT_W-1:0] in_data_q;

  always_ff @(posedge clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      in_valid_q <= 1'b0;
      in_sosf_q  <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_sosf_q  <= in_valid & in_sosf;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // =========================================================================
  // Register file and crossings
  // =========================================================================

  cfg_t        shadow;
  logic        commit_flag;
  logic [3:0]  clear_mask;
  logic        commit_start;
  logic        commit_busy;
  logic        commit_done;
  logic        commit_lost;
  logic        commit_take;
  logic        snap_start;
  logic        snap_busy;
  logic        snap_done;
  logic        snap_lost;
  logic        snap_take;
  logic [5:0]  status_compute;
  logic [5:0]  status_fabric;

  logic [8*H_W-1:0] snap_h;
  logic [8*W_W-1:0] snap_w;
  logic [31:0]      snap_fields;
  logic [7:0]       snap_status;

  xpic_ahb_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .shadow         (shadow),
    .commit_flag    (commit_flag),
    .clear_mask     (clear_mask),
    .commit_start   (commit_start),
    .snap_start     (snap_start),
    .commit_busy    (commit_busy),
    .commit_done    (commit_done),
    .commit_lost    (commit_lost),
    .snap_busy      (snap_busy),
    .snap_done      (snap_done),
    .snap_lost      (snap_lost),
    .compute_reset  (compute_reset),
    .status_sync    ({compute_reset, status_fabric}),
    .snap_h         (snap_h),
    .snap_w         (snap_w),
    .snap_fields    (snap_fields),
    .snap_status    (snap_status)
  );

  xpic_cdc_handshake u_commit_handshake (
    .src_clk   (hclk),
    .src_rst_n (hresetn),
    .src_start (commit_start),
    .src_busy  (commit_busy),
    .src_done  (commit_done),
    .src_lost  (commit_lost),
    .src_abort (compute_reset),
    .dst_clk   (clk),
    .dst_rst_n (compute_rst_n),
    .dst_take  (commit_take)
  );

  xpic_cdc_handshake u_snap_handshake (
    .src_clk   (hclk),
    .src_rst_n (hresetn),
    .src_start (snap_start),
    .src_busy  (snap_busy),
    .src_done  (snap_done),
    .src_lost  (snap_lost),
    .src_abort (compute_reset),
    .dst_clk   (clk),
    .dst_rst_n (compute_rst_n),
    .dst_take  (snap_take)
  );

  xpic_sync #(
    .WIDTH (6)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_compute),
    .q     (status_fabric)
  );

  // =========================================================================
  // Super-frame tracker
  // =========================================================================

  logic                  accept;
  logic                  pilot;
  logic                  field_first;
  logic                  field_last;
  logic [LANES-1:0]      chip_x_neg;
  logic [LANES-1:0]      chip_y_neg;
  logic [15:0]           field_gain_mant;
  logic [4:0]            field_gain_shift;
  logic [15:0]           field_floor_mant;
  logic [7:0]            field_floor_exp;
  logic                  seg_push;
  seg_t                  seg;
  logic                  sosf_push;
  logic [BEAT_IDX_W-1:0] sosf_beat;
  logic [BEAT_IDX_W-1:0] beat_index;
  logic                  active;
  logic                  pending;
  logic                  gap_event;
  logic                  discard_event;
  logic                  buffer_empty;
  logic                  head_open;
  logic [SEQ_W-1:0]      head_seq;

  xpic_sf_tracker u_tracker (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid_q),
    .in_sosf          (in_sosf_q),
    .cfg_take         (commit_take),
    .cfg_copy         (shadow),
    .cfg_flag         (commit_flag),
    .fabric_reset     (fabric_reset),
    .buffer_empty     (buffer_empty),
    .accept           (accept),
    .pilot            (pilot),
    .field_first      (field_first),
    .field_last       (field_last),
    .chip_x_neg       (chip_x_neg),
    .chip_y_neg       (chip_y_neg),
    .field_gain_mant  (field_gain_mant),
    .field_gain_shift (field_gain_shift),
    .field_floor_mant (field_floor_mant),
    .field_floor_exp  (field_floor_exp),
    .seg_push         (seg_push),
    .seg              (seg),
    .sosf_push        (sosf_push),
    .sosf_beat        (sosf_beat),
    .beat_index       (beat_index),
    .head_open        (head_open),
    .head_seq         (head_seq),
    .active           (active),
    .pending          (pending),
    .gap_event        (gap_event),
    .discard_event    (discard_event)
  );

  // =========================================================================
  // Correlation engines
  // =========================================================================

  logic [LANES*SYM_W-1:0] x_re;
  logic [LANES*SYM_W-1:0] x_im;
  logic [LANES*SYM_W-1:0] y_re;
  logic [LANES*SYM_W-1:0] y_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_split
    assign x_re[lane*SYM_W +: SYM_W] = in_data_q[lane*LANE_W + 0*SYM_W +: SYM_W];
    assign x_im[lane*SYM_W +: SYM_W] = in_data_q[lane*LANE_W + 1*SYM_W +: SYM_W];
    assign y_re[lane*SYM_W +: SYM_W] = in_data_q[lane*LANE_W + 2*SYM_W +: SYM_W];
    assign y_im[lane*SYM_W +: SYM_W] = in_data_q[lane*LANE_W + 3*SYM_W +: SYM_W];
  end

  logic             pilot_valid;
  logic [3:0]       corr_done;
  logic [8*ACC_W-1:0] corr_acc;

  assign pilot_valid = accept & pilot;

  xpic_corr u_corr_h11 (
    .clk      (clk),
    .rst_n    (compute_rst_n),
    .scan_en  (scan_en),
    .valid    (pilot_valid),
    .first    (field_first),
    .last     (field_last),
    .sym_re   (x_re),
    .sym_im   (x_im),
    .chip_neg (chip_x_neg),
    .done     (corr_done[0]),
    .acc_re   (corr_acc[0*ACC_W +: ACC_W]),
    .acc_im   (corr_acc[1*ACC_W +: ACC_W])
  );

  xpic_corr u_corr_h12 (
    .clk      (clk),
    .rst_n    (compute_rst_n),
    .scan_en  (scan_en),
    .valid    (pilot_valid),
    .first    (field_first),
    .last     (field_last),
    .sym_re   (x_re),
    .sym_im   (x_im),
    .chip_neg (chip_y_neg),
    .done     (corr_done[1]),
    .acc_re   (corr_acc[2*ACC_W +: ACC_W]),
    .acc_im   (corr_acc[3*ACC_W +: ACC_W])
  );

  xpic_corr u_corr_h21 (
    .clk      (clk),
    .rst_n    (compute_rst_n),
    .scan_en  (scan_en),
    .valid    (pilot_valid),
    .first    (field_first),
    .last     (field_last),
    .sym_re   (y_re),
    .sym_im   (y_im),
    .chip_neg (chip_x_neg),
    .done     (corr_done[2]),
    .acc_re   (corr_acc[4*ACC_W +: ACC_W]),
    .acc_im   (corr_acc[5*ACC_W +: ACC_W])
  );

  xpic_corr u_corr_h22 (
    .clk      (clk),
    .rst_n    (compute_rst_n),
    .scan_en  (scan_en),
    .valid    (pilot_valid),
    .first    (field_first),
    .last     (field_last),
    .sym_re   (y_re),
    .sym_im   (y_im),
    .chip_neg (chip_y_neg),
    .done     (corr_done[3]),
    .acc_re   (corr_acc[6*ACC_W +: ACC_W]),
    .acc_im   (corr_acc[7*ACC_W +: ACC_W])
  );

  // =========================================================================
  // Matrix inversion
  // =========================================================================

  logic             inv_done;
  logic [8*W_W-1:0] inv_w;
  logic [8*H_W-1:0] inv_h;
  logic             inv_below;

  xpic_matinv u_matinv (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .scan_en     (scan_en),
    .start       (corr_done[0]),
    .acc         (corr_acc),
    .gain_mant   (field_gain_mant),
    .gain_shift  (field_gain_shift),
    .floor_mant  (field_floor_mant),
    .floor_exp   (field_floor_exp),
    .done        (inv_done),
    .w_eff       (inv_w),
    .h_est       (inv_h),
    .below_floor (inv_below)
  );

  // =========================================================================
  // Delay buffer
  // =========================================================================

  logic              buffer_pop;
  logic              head_valid;
  logic [BEAT_W-1:0] head_data;
  logic              buffer_overrun;

  xpic_dbuf u_dbuf (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .push          (accept),
    .push_data     (in_data_q),
    .pop           (buffer_pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .empty         (buffer_empty),
    .overrun_event (buffer_overrun)
  );

  // =========================================================================
  // Coefficient interpolator
  // =========================================================================

  logic                      lane_valid;
  logic                      lane_sosf;
  logic [BEAT_W-1:0]         lane_data;
  logic [LANES*8*W_W-1:0]    lane_coef;
  logic                      queue_overrun;

  xpic_interp u_interp (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .scan_en       (scan_en),
    .est_push      (inv_done),
    .est_w         (inv_w),
    .seg_push      (seg_push),
    .seg           (seg),
    .head_open     (head_open),
    .head_seq_in   (head_seq),
    .sosf_push     (sosf_push),
    .sosf_beat     (sosf_beat),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (buffer_pop),
    .lane_valid    (lane_valid),
    .lane_sosf     (lane_sosf),
    .lane_data     (lane_data),
    .lane_coef     (lane_coef),
    .overrun_event (queue_overrun)
  );

  // =========================================================================
  // Apply lanes and output register
  // =========================================================================

  logic [LANES-1:0]  apply_valid;
  logic [LANES-1:0]  apply_sosf;
  logic [BEAT_W-1:0] apply_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_apply
    xpic_apply u_apply (
      .clk       (clk),
      .rst_n     (compute_rst_n),
      .scan_en   (scan_en),
      .valid     (lane_valid),
      .sosf_in   (lane_sosf),
      .coef      (lane_coef[lane*8*W_W +: 8*W_W]),
      .sym       (lane_data[lane*LANE_W +: LANE_W]),
      .valid_out (apply_valid[lane]),
      .sosf_out  (apply_sosf[lane]),
      .sym_out   (apply_data[lane*LANE_W +: LANE_W])
    );
  end

  always_ff @(posedge clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      out_valid <= 1'b0;
      out_sosf  <= 1'b0;
    end else begin
      out_valid <= apply_valid[0];
      out_sosf  <= apply_sosf[0];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= apply_data;
  end

  // =========================================================================
  // Compute status and snapshot
  // =========================================================================

  // Identity, the matrix inversion's effective inverse after rst_n:
  // W11.re and W22.re (elements 0 and 6) at 1.0
  localparam logic [8*W_W-1:0] INV_W_RESET =
    {{W_W{1'b0}}, W_W'(2048), {5*W_W{1'b0}}, W_W'(2048)};

  logic [3:0]       sticky;
  logic [3:0]       sticky_event;
  logic [3:0]       sticky_clear;
  logic [8*H_W-1:0] last_h;
  logic [8*W_W-1:0] last_w;
  logic [31:0]      field_count;
  logic             snap_clk;
  logic             last_h_clk;

  assign sticky_event[ST_FLOOR]   = inv_done & inv_below;
  assign sticky_event[ST_GAP]     = gap_event;
  assign sticky_event[ST_DISCARD] = discard_event;
  assign sticky_event[ST_OVERRUN] = buffer_overrun | queue_overrun;
  assign sticky_clear             = commit_take ? clear_mask : 4'b0000;

  // A clear that meets a new event of the same bit leaves the bit set
  always_ff @(posedge clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_event;
    end
  end

  assign status_compute = {pending, active, sticky};

  always_ff @(posedge clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      field_count <= '0;
    end else if (inv_done) begin
      field_count <= field_count + 32'd1;
    end
  end

  xpic_clock_gate u_last_h_gate (
    .clk         (clk),
    .enable      (inv_done),
    .test_enable (scan_en),
    .gclk        (last_h_clk)
  );

  // The inverse is copied at the edge that counts its field and copies its
  // estimate, since the matrix inversion drives it one cycle earlier, in the
  // cycle in which done is high. A snapshot then takes all three of one field.
  always_ff @(posedge last_h_clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      last_h <= '0;
      last_w <= INV_W_RESET;
    end else begin
      last_h <= inv_h;
      last_w <= inv_w;
    end
  end

  // Snapshot holding registers, stable until the next take
  // They have no reset, because the acknowledge of a take can still reach
  // the fabric copy after rst_n falls, and the copy must then hold the take.
  xpic_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_h      <= last_h;
    snap_w      <= last_w;
    snap_fields <= field_count;
    snap_status <= {2'b00, status_compute};
  end

  // =========================================================================
  // Scan
  // =========================================================================

  // Chains are stitched in the layout flow, which drives these outputs
  assign scan_out = '0;

endmodule
