// ===========================================================================
// matinv_tb.sv : unit testbench of the matrix inversion
// ===========================================================================

module matinv_tb;

  import xpic_pkg::*;

  localparam int WORDS       = 9;
  localparam int MAX_VECTORS = 4096;
  localparam int SPACING     = 32;
  localparam int TIMEOUT     = 40;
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
  // Monitors
  // ==========================================================================

  int unsigned      cycle_count = 0;
  int unsigned      done_count = 0;
  int unsigned      monitor_errors = 0;
  logic [8*W_W-1:0] last_w = '0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // The effective inverse may change only with done or in reset
  always @(negedge clk) begin
    if (done) begin
      done_count <= done_count + 1;
    end
    if (rst_n && !done && w_eff !== last_w) begin
      $display("ERROR cycle %0d: effective inverse changed without done", cycle_count);
      monitor_errors <= monitor_errors + 1;
    end
    last_w <= w_eff;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [223:0] words [WORDS*MAX_VECTORS+2];
  string        path;
  int           count;
  int           latency = -1;
  int           matched = 0;
  int           aborted = 0;
  int           errors = 0;
  int           passed = 0;
  int           failed = 0;

  function automatic int error_total();
    return errors + int'(monitor_errors);
  endfunction

  task automatic reset_unit(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_idle(input int index);
    if (w_eff !== IDENTITY || below_floor !== 1'b0 || done !== 1'b0) begin
      $display("ERROR vector %0d: not idle with the identity after reset", index);
      errors++;
    end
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

  task automatic run_vector(input int index);
    logic [3:0]       flags;
    logic [8*H_W-1:0] expect_h;
    logic [8*W_W-1:0] expect_w;
    logic             expect_below;
    int               base;
    int               begin_cycle;
    int               waited;
    int               seen;
    int               spacing;
    int               earlier_errors;

    base         = 1 + WORDS * index;
    flags        = words[base][3:0];
    expect_h     = words[base+6][8*H_W-1:0];
    expect_w     = words[base+7][8*W_W-1:0];
    expect_below = words[base+8][0];

    earlier_errors = error_total();

    if (flags[0]) begin
      reset_unit(3);
      check_idle(index);
    end

    // Start, then change every input so that only the start values can be used
    @(negedge clk);
    acc         = words[base+1][8*ACC_W-1:0];
    gain_mant   = words[base+2][15:0];
    gain_shift  = words[base+3][4:0];
    floor_mant  = words[base+4][15:0];
    floor_exp   = words[base+5][7:0];
    start       = 1'b1;
    begin_cycle = cycle_count;
    seen        = done_count;
    @(negedge clk);
    start = 1'b0;
    scramble();

    if (flags[1]) begin
      repeat ($urandom_range(0, 10)) @(negedge clk);
      reset_unit(2);
      repeat (TIMEOUT) @(negedge clk);
      if (done_count != seen) begin
        $display("ERROR vector %0d: done after a reset in flight", index);
        errors++;
      end
      check_idle(index);
      aborted++;
    end else begin
      waited = 1;
      while (!done && waited < TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (!done) begin
        $display("ERROR vector %0d: no done within %0d cycles", index, TIMEOUT);
        errors++;
      end else begin
        if (latency < 0) begin
          latency = cycle_count - begin_cycle;
        end
        if (latency > MAX_LATENCY) begin
          $display("ERROR vector %0d: latency %0d above %0d", index, latency, MAX_LATENCY);
          errors++;
        end
        if (cycle_count - begin_cycle != latency) begin
          $display("ERROR vector %0d: latency %0d, earlier %0d", index, cycle_count - begin_cycle, latency);
          errors++;
        end
        if (h_est !== expect_h || w_eff !== expect_w || below_floor !== expect_below) begin
          $display("ERROR vector %0d: h %h w %h below %b, expected h %h w %h below %b",
                   index, h_est, w_eff, below_floor, expect_h, expect_w, expect_below);
          errors++;
        end else begin
          matched++;
        end
      end

      // Next start at the minimum spacing or a little later
      spacing = SPACING + $urandom_range(0, 6);
      while (cycle_count - begin_cycle < spacing) begin
        @(negedge clk);
      end
      if (done_count != seen + 1) begin
        $display("ERROR vector %0d: %0d done pulses", index, done_count - seen);
        errors++;
      end
    end

    if (error_total() != earlier_errors) begin
      failed++;
    end else begin
      passed++;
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

    scramble();
    reset_unit(4);
    check_idle(-1);
    if (errors != 0) begin
      failed++;
    end

    for (int k = 0; k < count; k++) begin
      run_vector(k);
    end

    $display("matinv_tb: %0d vectors, %0d matched, %0d reset in flight, latency %0d cycles",
             count, matched, aborted, latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "matinv_tb: FAIL with %0d errors", error_total());
    end
    $finish;
  end

endmodule
