// ===========================================================================
// dbuf_tb.sv : delay buffer unit testbench
// ===========================================================================

`timescale 1ns/1ps

module dbuf_tb;
  import xpic_pkg::*;

  // A beat pushed into an empty buffer must reach the head within
  // HEAD_LATENCY cycles, and after that head_valid stays high.
  localparam int CAPACITY     = 768;
  localparam int HEAD_LATENCY = 2;
  localparam int ERROR_PRINTS = 20;
  localparam int MAX_CYCLES   = 400000;

  // Scenario settings
  int deep_backlogs [9] = '{20, 47, 100, 301, 700, 766, 767, 768, 800};
  int idle_backlogs [8] = '{1, 2, 3, 4, 5, 6, 7, 50};
  int traffic_push  [7] = '{90, 50, 95, 60, 30, 100, 70};
  int traffic_pop   [7] = '{90, 50, 60, 95, 30, 70, 100};

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b0;
  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic              push      = 1'b0;
  logic [BEAT_W-1:0] push_data = '0;
  logic              pop       = 1'b0;
  logic              head_valid;
  logic [BEAT_W-1:0] head_data;
  logic              empty;
  logic              overrun_event;

  xpic_dbuf u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .push          (push),
    .push_data     (push_data),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .empty         (empty),
    .overrun_event (overrun_event)
  );

  always #3.125 clk = ~clk;

  // Reference queue and counters
  logic [BEAT_W-1:0] expect_q  [$];
  int unsigned       arrival_q [$];
  int unsigned       cycle;
  int unsigned       errors;
  int unsigned       serial;
  int unsigned       pushed;
  int unsigned       popped;
  int unsigned       dropped;
  int unsigned       head_waits;
  int unsigned       strict_cycles;
  int unsigned       max_depth;
  logic              strict_head;
  int                passed;
  int                failed;

  initial begin
    cycle         = 0;
    errors        = 0;
    serial        = 0;
    pushed        = 0;
    popped        = 0;
    dropped       = 0;
    head_waits    = 0;
    strict_cycles = 0;
    max_depth     = 0;
    strict_head   = 1'b0;
    passed        = 0;
    failed        = 0;
  end

  function automatic void report(input string text);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Checks and reference update at every edge
  always @(posedge clk) begin
    int unsigned       stored;
    logic [BEAT_W-1:0] front;

    if (rst_n && !test_mode) begin
      front = (expect_q.size() != 0) ? expect_q[0] : '0;

      if (head_valid && expect_q.size() == 0) begin
        report("head_valid with no beat stored");
      end else if (head_valid && head_data !== front) begin
        report($sformatf("head beat %0d reads as beat %0d", front[31:0], head_data[31:0]));
      end else if (!head_valid && expect_q.size() != 0) begin
        head_waits++;
        if (strict_head) begin
          report("head_valid fell under full-rate traffic with a backlog");
        end else if (cycle - arrival_q[0] > HEAD_LATENCY) begin
          report($sformatf("head_valid low with beat %0d stored for %0d cycles",
                           front[31:0], cycle - arrival_q[0]));
        end
      end

      if (empty !== (expect_q.size() == 0)) begin
        report($sformatf("empty is %b with %0d beats stored", empty, expect_q.size()));
      end

      if (overrun_event !== (push && expect_q.size() == CAPACITY)) begin
        report($sformatf("overrun_event is %b, push %b with %0d beats stored",
                         overrun_event, push, expect_q.size()));
      end

      if (strict_head) begin
        strict_cycles++;
      end

      stored = expect_q.size();

      if (pop && head_valid && stored != 0) begin
        void'(expect_q.pop_front());
        void'(arrival_q.pop_front());
        popped++;
      end

      if (push && stored < CAPACITY) begin
        expect_q.push_back(push_data);
        arrival_q.push_back(cycle);
        pushed++;
      end else if (push) begin
        dropped++;
      end

      if (expect_q.size() > max_depth) begin
        max_depth = expect_q.size();
      end
    end

    cycle++;
    if (cycle > MAX_CYCLES) begin
      $fatal(1, "FAIL: no end after %0d cycles", MAX_CYCLES);
    end
  end

  // Macro enables in test mode
  for (genvar m = 0; m < 12; m++) begin : g_men
    always @(posedge clk) begin
      if (test_mode && u_dut.g_sram[m].u_sram.u_macro.A_MEN !== 1'b0) begin
        report($sformatf("macro %0d enabled in test mode", m));
      end
    end
  end

  // Stimulus helpers
  function automatic logic [BEAT_W-1:0] next_beat();
    logic [BEAT_W-1:0] beat;
    for (int i = 1; i < BEAT_W / 32; i++) begin
      beat[32*i +: 32] = $urandom();
    end
    beat[31:0] = serial;
    serial++;
    return beat;
  endfunction

  task automatic step(input logic push_on, input logic pop_on);
    push      = push_on;
    push_data = push_on ? next_beat() : {BEAT_W{1'bx}};
    pop       = pop_on;
    @(posedge clk);
    #0.5;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0, 1'b0);
    end
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (expect_q.size() != 0 && guard < 4 * CAPACITY) begin
      step(1'b0, 1'b1);
      guard++;
    end
    step(1'b0, 1'b0);
    if (expect_q.size() != 0 || !empty || head_valid) begin
      report($sformatf("drain left %0d beats, empty %b", expect_q.size(), empty));
    end
  endtask

  task automatic apply_reset(input int cycles);
    repeat ($urandom_range(1, 5)) begin
      #1;
    end
    rst_n = 1'b0;
    expect_q.delete();
    arrival_q.delete();
    repeat (cycles) begin
      step(1'b0, 1'b0);
    end
    if (!empty || head_valid) begin
      report("buffer not empty in reset");
    end
    rst_n = 1'b1;
  endtask

  task automatic random_traffic(input int cycles, input int push_pct, input int pop_pct);
    repeat (cycles) begin
      step($urandom_range(0, 99) < push_pct, $urandom_range(0, 99) < pop_pct);
    end
  endtask

  // Push a backlog, then push and pop every cycle. Once the first beat has
  // had HEAD_LATENCY cycles to reach the head, head_valid must stay high.
  task automatic full_rate(input int backlog, input int cycles);
    repeat (backlog) begin
      step(1'b1, 1'b0);
    end
    repeat (HEAD_LATENCY) begin
      step(1'b1, 1'b1);
    end
    strict_head = 1'b1;
    repeat (cycles) begin
      step(1'b1, 1'b1);
    end
    strict_head = 1'b0;
  endtask

  task automatic scenario_end(input string name, input int unsigned errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %-28s cycle %0d, depth now %0d", name, cycle, expect_q.size());
    end else begin
      failed++;
      $display("FAIL %-28s %0d errors", name, errors - errors_before);
    end
  endtask

  // Scenarios
  initial begin
    int unsigned mark;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("dbuf_tb seed %0d", seed);
    void'($urandom(seed));

    repeat (4) begin
      @(posedge clk);
    end
    #0.5;
    rst_n = 1'b1;
    step(1'b0, 1'b0);

    mark = errors;
    repeat (20) begin
      step(1'b0, 1'b1);
    end
    step(1'b1, 1'b1);
    repeat (5) begin
      step(1'b0, 1'b1);
    end
    drain();
    scenario_end("pop while empty", mark);

    mark = errors;
    for (int start = 0; start < 3; start++) begin
      repeat (start) begin
        step(1'b1, 1'b0);
      end
      drain();
      for (int backlog = 0; backlog <= 16; backlog++) begin
        full_rate(backlog, 60);
        drain();
      end
    end
    scenario_end("full rate, every phase", mark);

    mark = errors;
    foreach (deep_backlogs[i]) begin
      full_rate(deep_backlogs[i], 200);
      drain();
    end
    scenario_end("full rate, deep backlog", mark);

    mark = errors;
    full_rate(40, 6000);
    drain();
    scenario_end("full rate, long run", mark);

    mark = errors;
    repeat (200) begin
      repeat ($urandom_range(1, 40)) begin
        step(1'b1, $urandom_range(0, 99) < 30);
      end
      repeat ($urandom_range(1, 40)) begin
        step($urandom_range(0, 99) < 30, 1'b1);
      end
    end
    drain();
    scenario_end("bursts", mark);

    mark = errors;
    foreach (idle_backlogs[i]) begin
      repeat (idle_backlogs[i]) begin
        step(1'b1, 1'b0);
      end
      idle(idle_backlogs[i] > 10 ? 1500 : 200);
      full_rate(0, 200);
      idle(300);
      drain();
    end
    scenario_end("long idle", mark);

    mark = errors;
    repeat (CAPACITY + 32) begin
      step(1'b1, 1'b0);
    end
    if (expect_q.size() != CAPACITY || dropped < 32) begin
      report($sformatf("fill stopped at %0d beats", expect_q.size()));
    end
    full_rate(0, 100);
    random_traffic(3000, 55, 50);
    drain();
    scenario_end("fill to full and overrun", mark);

    mark = errors;
    foreach (traffic_push[i]) begin
      random_traffic(3000, traffic_push[i], traffic_pop[i]);
      drain();
    end
    scenario_end("random traffic", mark);

    mark = errors;
    repeat (3) begin
      random_traffic($urandom_range(200, 800), 70, 60);
      apply_reset($urandom_range(1, 4));
      full_rate(5, 300);
      drain();
    end
    full_rate(120, 50);
    apply_reset(2);
    full_rate(9, 300);
    drain();
    scenario_end("reset in mid-traffic", mark);

    mark = errors;
    full_rate(10, 20);
    test_mode = 1'b1;
    random_traffic(50, 80, 80);
    test_mode = 1'b0;
    apply_reset(2);
    full_rate(12, 200);
    drain();
    scenario_end("test mode", mark);

    $display("pushed %0d popped %0d dropped %0d, head waits %0d, strict cycles %0d, depth up to %0d",
             pushed, popped, dropped, head_waits, strict_cycles, max_depth);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
