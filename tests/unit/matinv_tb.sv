// ===========================================================================
// matinv_tb.sv : unit testbench of the matrix inversion
// ===========================================================================

module matinv_tb;

  import xpic_pkg::*;

  localparam int WORDS       = 9;
  localparam int MAX_VECTORS = 4096;
  localparam int SPACING     = 32;
  localparam int TIMEOUT     = 48;
  localparam int MAX_LATENCY = 19;

  localparam logic [8*W_W-1:0] IDENTITY = {
    W_W'(0), W_W'(2048), W_W'(0), W_W'(0), W_W'(0), W_W'(0), W_W'(0), W_W'(2048)
  };

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               scan_en = 1'b0;
  logic               start = 1'b0;
  logic [8*ACC_W-1:0] acc = '0;
  logic [15:0]        gain_mant = '0;
  logic [4:0]         gain_shift = '0;
  logic [15:0]        floor_mant = '0;
  logic [7:0]         floor_exp = '0;
  logic               done;
  logic [8*W_W-1:0]   w_eff;
  logic [8*H_W-1:0]   h_est;
  logic               below_floor;

  always #5 clk = ~clk;

  xpic_matinv u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .acc         (acc),
    .gain_mant   (gain_mant),
    .gain_shift  (gain_shift),
    .floor_mant  (floor_mant),
    .floor_exp   (floor_exp),
    .done        (done),
    .w_eff       (w_eff),
    .h_est       (h_est),
    .below_floor (below_floor)
  );

  // ==========================================================================
  // Vectors and error counts
  // ==========================================================================

  logic [223:0] words [WORDS*MAX_VECTORS+2];
  string        path;
  int           count;
  int           vector_errors [MAX_VECTORS];
  int           reset_errors = 0;
  int           current = -1;

  // Errors outside a result go to the field started last
  function automatic void charge(input int index);
    if (index < 0) begin
      reset_errors++;
    end else begin
      vector_errors[index]++;
    end
  endfunction

  // ==========================================================================
  // Result checks
  // ==========================================================================

  // Fields in flight, in start order
  int in_flight_index [$];
  int in_flight_begin [$];

  int               cycle_count = 0;
  int               latency = -1;
  int               last_done = -1;
  int               matched = 0;
  int               queued = 0;
  logic [8*W_W-1:0] last_w = '0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // A field that starts while another is in flight ends no later than a
  // latency after the one before it
  task automatic check_result(input int index, input int begin_cycle);
    logic [8*H_W-1:0] expect_h;
    logic [8*W_W-1:0] expect_w;
    logic             expect_below;
    int               base;
    int               earliest;
    int               latest;

    base         = 1 + WORDS * index;
    expect_h     = words[base+6][8*H_W-1:0];
    expect_w     = words[base+7][8*W_W-1:0];
    expect_below = words[base+8][0];

    if (latency < 0) begin
      latency = cycle_count - begin_cycle;
    end
    if (latency > MAX_LATENCY) begin
      $display("ERROR vector %0d: latency %0d above %0d", index, latency, MAX_LATENCY);
      charge(index);
    end

    earliest = begin_cycle + latency;
    latest   = (begin_cycle > last_done ? begin_cycle : last_done) + latency;
    if (cycle_count < earliest || cycle_count > latest) begin
      $display("ERROR vector %0d: done %0d cycles after start, expected %0d to %0d",
               index, cycle_count - begin_cycle, earliest - begin_cycle, latest - begin_cycle);
      charge(index);
    end
    if (cycle_count > earliest) begin
      queued++;
    end

    if (h_est !== expect_h || w_eff !== expect_w || below_floor !== expect_below) begin
      $display("ERROR vector %0d: h %h w %h below %b, expected h %h w %h below %b",
               index, h_est, w_eff, below_floor, expect_h, expect_w, expect_below);
      charge(index);
    end else begin
      matched++;
    end
  endtask

  // The effective inverse may change only with done or in reset
  task automatic check_outputs();
    if (rst_n && !done && w_eff !== last_w) begin
      $display("ERROR cycle %0d: effective inverse changed without done", cycle_count);
      charge(current);
    end
    last_w = w_eff;

    if (rst_n && done) begin
      if (in_flight_index.size() == 0) begin
        $display("ERROR cycle %0d: done with no field in flight", cycle_count);
        charge(current);
      end else begin
        check_result(in_flight_index.pop_front(), in_flight_begin.pop_front());
      end
      last_done = cycle_count;
    end

    if (in_flight_begin.size() != 0 && cycle_count - in_flight_begin[0] > TIMEOUT) begin
      $display("ERROR vector %0d: no done within %0d cycles", in_flight_index[0], TIMEOUT);
      charge(in_flight_index[0]);
      void'(in_flight_index.pop_front());
      void'(in_flight_begin.pop_front());
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int last_begin = 0;
  int aborted = 0;
  int passed = 0;
  int failed = 0;

  // Every falling edge passes here, so the outputs are checked before new inputs
  task automatic tick();
    @(negedge clk);
    check_outputs();
  endtask

  task automatic scramble();
    for (int i = 0; i < 7; i++) begin
      acc[32*i +: 32] = $urandom();
    end
    gain_mant  = 16'($urandom());
    gain_shift = 5'($urandom());
    floor_mant = 16'($urandom());
    floor_exp  = 8'($urandom());
  endtask

  // Start low and every input changed, so that only the start values can be used
  task automatic next_cycle();
    tick();
    start = 1'b0;
    scramble();
  endtask

  // Results in flight are dropped with the reset
  task automatic reset_unit(input int cycles);
    tick();
    rst_n = 1'b0;
    in_flight_index.delete();
    in_flight_begin.delete();
    repeat (cycles) begin
      tick();
    end
    rst_n = 1'b1;
  endtask

  task automatic check_idle(input int index);
    if (w_eff !== IDENTITY || below_floor !== 1'b0 || done !== 1'b0) begin
      $display("ERROR vector %0d: not idle with the identity after reset", index);
      charge(index);
    end
  endtask

  task automatic run_vector(input int index);
    logic [3:0] flags;
    int         follow;
    int         base;
    int         spacing;

    base   = 1 + WORDS * index;
    flags  = words[base][3:0];
    follow = int'(words[base][11:4]);

    // A following field starts at its spacing, any other once the unit is idle
    if (follow != 0) begin
      if (cycle_count - last_begin >= follow) begin
        $fatal(1, "matinv_tb: vector %0d cannot start %0d cycles after the one before", index, follow);
      end
      while (cycle_count - last_begin < follow - 1) begin
        next_cycle();
      end
    end else begin
      while (in_flight_index.size() != 0) begin
        next_cycle();
      end
      spacing = SPACING + $urandom_range(0, 6);
      while (cycle_count - last_begin < spacing) begin
        next_cycle();
      end
      if (flags[0]) begin
        reset_unit(3);
        check_idle(index);
      end
    end

    tick();
    acc        = words[base+1][8*ACC_W-1:0];
    gain_mant  = words[base+2][15:0];
    gain_shift = words[base+3][4:0];
    floor_mant = words[base+4][15:0];
    floor_exp  = words[base+5][7:0];
    start      = 1'b1;
    last_begin = cycle_count;
    current    = index;

    // A reset soon after a following start meets both fields in flight
    if (flags[1]) begin
      repeat (1 + (follow != 0 ? $urandom_range(0, 2) : $urandom_range(0, 10))) begin
        next_cycle();
      end
      reset_unit(2);
      repeat (TIMEOUT) begin
        next_cycle();
      end
      check_idle(index);
      aborted++;
    end else begin
      in_flight_index.push_back(index);
      in_flight_begin.push_back(cycle_count);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "matinv_tb: +vectors=FILE is required");
    end
    for (int i = 0; i < $size(words); i++) begin
      words[i] = '0;
    end
    $readmemh(path, words);
    count = int'(words[0]);
    if (count == 0 || count > MAX_VECTORS || words[1 + WORDS * count] != words[0]) begin
      $fatal(1, "matinv_tb: %s is missing, cut or too long", path);
    end
    for (int k = 0; k < MAX_VECTORS; k++) begin
      vector_errors[k] = 0;
    end

    scramble();
    reset_unit(4);
    check_idle(-1);

    for (int k = 0; k < count; k++) begin
      run_vector(k);
    end

    // Last results, then no further done
    while (in_flight_index.size() != 0) begin
      next_cycle();
    end
    repeat (TIMEOUT) begin
      next_cycle();
    end

    for (int k = 0; k < count; k++) begin
      if (vector_errors[k] != 0) begin
        failed++;
      end else begin
        passed++;
      end
    end
    if (reset_errors != 0) begin
      failed++;
    end

    $display("matinv_tb: %0d vectors, %0d matched, %0d queued, %0d reset in flight, latency %0d cycles",
             count, matched, queued, aborted, latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "matinv_tb: FAIL");
    end
    $finish;
  end

endmodule
