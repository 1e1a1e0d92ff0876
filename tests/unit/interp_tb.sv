// ===========================================================================
// interp_tb.sv : interpolator testbench against model vectors
// ===========================================================================

`timescale 1ns / 1ps

module interp_tb;

  import xpic_pkg::*;

  // Edges from the sampling of a push to the loading of lane_valid, at the earliest
  localparam int SEG_SETUP    = 5;
  localparam int EST_SETUP    = 4;
  localparam int LATENCY_MAX  = 5;
  localparam int COEF_W       = LANES * 8 * W_W;

  typedef struct {
    int                edge_at;
    int                index;
    logic [BEAT_W-1:0] data;
  } beat_event_t;

  typedef struct {
    int             edge_at;
    int             seq;
    logic [8*W_W-1:0] w;
  } est_event_t;

  typedef struct {
    int   edge_at;
    seg_t seg;
    int   far;
    int   near;
    int   first;
    int   last;
  } seg_event_t;

  typedef struct {
    int edge_at;
    int beat;
  } sosf_event_t;

  typedef struct {
    logic              sosf;
    logic [BEAT_W-1:0] data;
    logic [COEF_W-1:0] coef;
  } expect_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  est_push = 1'b0;
  logic [8*W_W-1:0]      est_w = '0;
  logic                  seg_push = 1'b0;
  seg_t                  seg = '0;
  logic                  sosf_push = 1'b0;
  logic [BEAT_IDX_W-1:0] sosf_beat = '0;
  logic                  head_valid = 1'b0;
  logic [BEAT_W-1:0]     head_data = '0;
  logic                  pop;
  logic                  lane_valid;
  logic                  lane_sosf;
  logic [BEAT_W-1:0]     lane_data;
  logic [COEF_W-1:0]     lane_coef;
  logic                  overrun_event;

  xpic_interp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .est_push      (est_push),
    .est_w         (est_w),
    .seg_push      (seg_push),
    .seg           (seg),
    .head_open     (1'b0),
    .head_seq_in   ('0),
    .sosf_push     (sosf_push),
    .sosf_beat     (sosf_beat),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (pop),
    .lane_valid    (lane_valid),
    .lane_sosf     (lane_sosf),
    .lane_data     (lane_data),
    .lane_coef     (lane_coef),
    .overrun_event (overrun_event)
  );

  always #3.125 clk = !clk;

  int   edge_count = 0;
  logic popped = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    popped     <= pop;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  beat_event_t beat_events [$];
  est_event_t  est_events [$];
  seg_event_t  seg_events [$];
  seg_event_t  extra_seg_events [$];
  sosf_event_t sosf_events [$];
  sosf_event_t extra_sosf_events [$];
  seg_event_t  segments [$];
  expect_t     expects [$];
  int          overrun_edges [$];
  int          last_edge = 0;

  task automatic load_vectors(input string path);
    int    fd;
    int    code;
    string tag;
    int    edge_at;
    int    a;
    int    b;
    int    c;
    int    d;
    int    f;
    logic [COEF_W-1:0] wide_1;
    logic [COEF_W-1:0] wide_2;
    seg_event_t  segment;
    int    next_first = 0;
    bit    finished = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "interp_tb: cannot open %s", path);
    end

    while (!finished) begin
      edge_at = 0;
      code = $fscanf(fd, "%s", tag);
      if (code != 1) begin
        $fatal(1, "interp_tb: %s ends without an end line", path);
      end
      case (tag)
        "beat": begin
          code = $fscanf(fd, "%d %d %h", edge_at, a, wide_1);
          beat_events.push_back('{edge_at, a, wide_1[BEAT_W-1:0]});
        end
        "est": begin
          code = $fscanf(fd, "%d %d %h", edge_at, a, wide_1);
          est_events.push_back('{edge_at, a, wide_1[8*W_W-1:0]});
        end
        "seg": begin
          code = $fscanf(fd, "%d %d %d %d %d %d", edge_at, a, b, c, d, f);
          segment.edge_at         = edge_at;
          segment.seg.end_beat    = BEAT_IDX_W'(a);
          segment.seg.ramped      = b[0];
          segment.seg.est_seq     = SEQ_W'(c);
          segment.seg.step_recip  = R_W'(d);
          segment.far             = f;
          segment.near            = f - b;
          segment.first           = next_first;
          segment.last            = next_first + ((a - next_first) & 'hfff);
          next_first              = segment.last + 1;
          seg_events.push_back(segment);
          segments.push_back(segment);
        end
        "seg_extra": begin
          code = $fscanf(fd, "%d %d %d %d %d", edge_at, a, b, c, d);
          segment.edge_at        = edge_at;
          segment.seg.end_beat   = BEAT_IDX_W'(a);
          segment.seg.ramped     = b[0];
          segment.seg.est_seq    = SEQ_W'(c);
          segment.seg.step_recip = R_W'(d);
          extra_seg_events.push_back(segment);
        end
        "sosf": begin
          code = $fscanf(fd, "%d %d", edge_at, a);
          sosf_events.push_back('{edge_at, a});
        end
        "sosf_extra": begin
          code = $fscanf(fd, "%d %d", edge_at, a);
          extra_sosf_events.push_back('{edge_at, a});
        end
        "expect": begin
          code = $fscanf(fd, "%d %d %h %h", a, b, wide_1, wide_2);
          if (a != expects.size()) begin
            $fatal(1, "interp_tb: expected beat %0d out of order", a);
          end
          expects.push_back('{b[0], wide_1[BEAT_W-1:0], wide_2});
        end
        "overrun": begin
          code = $fscanf(fd, "%d", edge_at);
          overrun_edges.push_back(edge_at);
        end
        "end": begin
          code = $fscanf(fd, "%d", edge_at);
          finished = 1;
        end
        default: begin
          $fatal(1, "interp_tb: unknown line tag %s", tag);
        end
      endcase
      if (code < 1) begin
        $fatal(1, "interp_tb: unparsed %s line", tag);
      end
      if (edge_at > last_edge) begin
        last_edge = edge_at;
      end
    end
    $fclose(fd);

    if (expects.size() == 0 || segments.size() == 0 || next_first != expects.size()) begin
      $fatal(1, "interp_tb: %0d segments cover %0d beats, %0d expected",
             segments.size(), next_first, expects.size());
    end
  endtask

  // ==========================================================================
  // Beat FIFO model and checks
  // ==========================================================================

  beat_event_t fifo [$];
  int          push_edge [int];
  int          release_edge [int];
  int          est_edge [int];
  int          released = 0;
  int          est_count = 0;
  int          started = 0;
  int          current_segment = 0;
  int          errors = 0;
  int          latency_max = 0;
  int          latency_probes = 0;
  int          boundaries = 0;
  int          overruns_seen = 0;

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("interp_tb: ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic check_release();
    int         b;
    int         ready;
    int         bound;
    int         latency;
    seg_event_t segment;

    b = released;
    if (b >= expects.size()) begin
      fail("beat released beyond the stream");
      return;
    end
    while (segments[current_segment].last < b) begin
      current_segment++;
    end
    segment = segments[current_segment];

    // data, mark and terms
    if (lane_data !== expects[b].data) begin
      fail($sformatf("beat %0d data %h, expected %h", b, lane_data, expects[b].data));
    end
    if (lane_sosf !== expects[b].sosf) begin
      fail($sformatf("beat %0d sosf %b, expected %b", b, lane_sosf, expects[b].sosf));
    end
    if (lane_coef !== expects[b].coef) begin
      fail($sformatf("beat %0d coef %h, expected %h", b, lane_coef, expects[b].coef));
    end

    // never ahead of its estimates, never later than one cycle after it can go
    if (!est_edge.exists(segment.far)) begin
      fail($sformatf("beat %0d released before estimate %0d", b, segment.far));
      ready = edge_count;
      bound = edge_count;
    end else begin
      ready = max2(segment.edge_at, est_edge[segment.far]);
      bound = max2(segment.edge_at + SEG_SETUP, est_edge[segment.far] + EST_SETUP);
    end
    if (edge_count <= ready) begin
      fail($sformatf("beat %0d released at %0d, segment ready at %0d", b, edge_count, ready));
    end
    bound = max2(bound, push_edge[b] + 1);
    if (b > 0) begin
      bound = max2(bound, release_edge[b - 1] + 1);
    end
    if (edge_count > bound) begin
      fail($sformatf("beat %0d released at %0d, could leave at %0d", b, edge_count, bound));
    end
    release_edge[b] = edge_count;

    // Latency of a ramped segment that waits at the head for its far estimate,
    // from the cycle est_push is high to the cycle lane_valid is high
    if (b == segment.first) begin
      started = current_segment + 1;
      if (b > 0 && edge_count == release_edge[b - 1] + 1) begin
        boundaries++;
      end
      if (segment.seg.ramped && est_edge.exists(segment.far)
          && est_edge[segment.far] > segment.edge_at
          && est_edge[segment.far] > push_edge[b]
          && (b == 0 || release_edge[b - 1] < est_edge[segment.far])) begin
        latency = edge_count - (est_edge[segment.far] - 1);
        latency_probes++;
        latency_max = max2(latency_max, latency);
        if (latency > LATENCY_MAX) begin
          fail($sformatf("segment at beat %0d left %0d cycles after its estimate", b, latency));
        end
      end
    end

    released++;
  endtask

  task automatic observe();
    if (lane_valid !== popped) begin
      fail("lane_valid does not follow pop");
    end
    if (popped) begin
      if (fifo.size() == 0) begin
        fail("pop from an empty buffer");
      end else begin
        if (lane_data !== fifo[0].data) begin
          fail("lane data is not the head beat");
        end
        void'(fifo.pop_front());
      end
    end
    if (lane_valid === 1'b1) begin
      check_release();
    end else if (lane_sosf !== 1'b0) begin
      fail("lane_sosf without lane_valid");
    end

    if (overrun_event === 1'b1) begin
      overruns_seen++;
      if (overrun_edges.size() == 0 || overrun_edges[0] != edge_count) begin
        fail("unexpected overrun_event");
      end else begin
        void'(overrun_edges.pop_front());
      end
    end else if (overrun_edges.size() != 0 && overrun_edges[0] == edge_count) begin
      fail("missing overrun_event");
      void'(overrun_edges.pop_front());
    end

    while (beat_events.size() != 0 && beat_events[0].edge_at == edge_count) begin
      push_edge[beat_events[0].index] = edge_count;
      fifo.push_back(beat_events.pop_front());
    end
  endtask

  task automatic drive();
    int next_edge;

    next_edge  = edge_count + 1;
    est_push   = 1'b0;
    seg_push   = 1'b0;
    sosf_push  = 1'b0;

    if (est_events.size() != 0 && est_events[0].edge_at == next_edge) begin
      est_count++;
      if (est_events[0].seq != est_count) begin
        $fatal(1, "interp_tb: estimate %0d pushed as number %0d", est_events[0].seq, est_count);
      end
      if (started < segments.size() && segments[started].near <= est_count - 8) begin
        $fatal(1, "interp_tb: estimate %0d overwrites %0d still needed", est_count,
               segments[started].near);
      end
      est_push = 1'b1;
      est_w    = est_events[0].w;
      est_edge[est_count] = next_edge;
      void'(est_events.pop_front());
    end

    if (seg_events.size() != 0 && seg_events[0].edge_at == next_edge) begin
      seg_push = 1'b1;
      seg      = seg_events.pop_front().seg;
    end else if (extra_seg_events.size() != 0 && extra_seg_events[0].edge_at == next_edge) begin
      seg_push = 1'b1;
      seg      = extra_seg_events.pop_front().seg;
    end

    if (sosf_events.size() != 0 && sosf_events[0].edge_at == next_edge) begin
      sosf_push = 1'b1;
      sosf_beat = BEAT_IDX_W'(sosf_events.pop_front().beat);
    end else if (extra_sosf_events.size() != 0 && extra_sosf_events[0].edge_at == next_edge) begin
      sosf_push = 1'b1;
      sosf_beat = BEAT_IDX_W'(extra_sosf_events.pop_front().beat);
    end

    head_valid = fifo.size() != 0;
    head_data  = head_valid ? fifo[0].data : '0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "interp_vectors.txt";
    end
    load_vectors(path);
    est_edge[0] = 0;

    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      observe();
      if (edge_count > last_edge + 5) begin
        break;
      end
      drive();
    end

    if (released != expects.size()) begin
      fail($sformatf("%0d of %0d beats released", released, expects.size()));
    end
    if (overrun_edges.size() != 0) begin
      fail($sformatf("%0d overrun events missing", overrun_edges.size()));
    end
    if (latency_probes == 0) begin
      fail("no segment waited for its far estimate");
    end

    $display("interp_tb: %0d beats, %0d segments, %0d back-to-back boundaries, %0d overruns",
             released, segments.size(), boundaries, overruns_seen);
    $display("interp_tb: latency %0d cycles at most over %0d waiting segments",
             latency_max, latency_probes);
    if (errors != 0) begin
      $fatal(1, "interp_tb: FAIL with %0d errors", errors);
    end
    $display("interp_tb: PASS");
    $finish;
  end

endmodule
