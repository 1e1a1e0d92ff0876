// ===========================================================================
// xpic_pkg.sv : sizes, formats and configuration record
// ===========================================================================

package xpic_pkg;

  // Lane count and stream widths
  localparam int LANES    = 4;
  localparam int SYM_W    = 12;
  localparam int LANE_W   = 4 * SYM_W;
  localparam int BEAT_W   = LANES * LANE_W;

  // Arithmetic widths
  localparam int SUM_W    = 15;
  localparam int ACC_W    = 28;
  localparam int H_W      = 20;
  localparam int W_W      = 14;
  localparam int R_W      = 24;
  localparam int STEP_W   = 40;
  localparam int RAMP_W   = 42;

  // Buffer and queue sizes
  localparam int BEAT_IDX_W = 12;
  localparam int SEQ_W      = 8;

  // Status bits of the compute domain
  localparam int ST_FLOOR   = 0;
  localparam int ST_GAP     = 1;
  localparam int ST_DISCARD = 2;
  localparam int ST_OVERRUN = 3;
  localparam int ST_ACTIVE  = 4;
  localparam int ST_PENDING = 5;
  localparam int ST_CRESET  = 6;

  // Configuration, as copied by a commit
  typedef struct packed {
    logic              enable;
    logic [10:0]       first;
    logic [11:0]       period;
    logic [9:0]        field;
    logic [3:0]        code_log2;
    logic [7:0]        code_x;
    logic [7:0]        code_y;
    logic [15:0]       gain_mant;
    logic [4:0]        gain_shift;
    logic [R_W-1:0]    step_recip;
    logic [15:0]       floor_mant;
    logic [7:0]        floor_exp;
  } cfg_t;

  // Segment descriptor, from the tracker to the interpolator
  typedef struct packed {
    logic [BEAT_IDX_W-1:0] end_beat;
    logic                  ramped;
    logic [SEQ_W-1:0]      est_seq;
    logic [R_W-1:0]        step_recip;
  } seg_t;

endpackage
