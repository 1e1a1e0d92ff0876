// ===========================================================================
// xpic_tb.sv : self-checking testbench of the canceller
// ===========================================================================

`timescale 1ns / 1ps

module xpic_tb;

  import xpic_pkg::LANES;
  import xpic_pkg::BEAT_W;

  // =========================================================================
  // Limits and file formats
  // =========================================================================

  localparam int  STREAM_DEPTH       = 65536;
  localparam int  BUS_DEPTH          = 8192;
  localparam int  EXPECT_DEPTH       = 65536;
  localparam int  FIELD_DEPTH        = 4096;
  localparam int  EPOCH_DEPTH        = 256;
  localparam int  VARIANTS           = 4;
  localparam int  CHAIN_DEPTH        = 64;
  localparam int  LATENCY_LIMIT      = 40;
  localparam int  DRAIN_LIMIT        = 4000;
  localparam int  BARRIER_LIMIT      = 20000;
  localparam real RESIDUAL_LIMIT_DB  = -40.0;
  localparam int  SWEEP_TOLERANCE_PS = 12500;

  // The copy comes two clk edges after the request crosses its synchronizer and the
  // configuration is ready four cycles later, so an in_sosf sampled sooner than 5 cycles
  // after the write's last edge is too early. The request register, the synchronizer and
  // the ready count take at most 1 hclk + 3 + 4 clk cycles, so 20 cycles is late.
  localparam real READY_MIN_CLK      = 5.0;
  localparam real READY_MAX_CLK      = 20.0;

  // The hresetn sweep places the copy, to within the two stages that the request may
  // still be in, and the commit sweep places the ready point four cycles after it.
  localparam real READY_GAP_MIN_CLK  = 0.0;
  localparam real READY_GAP_MAX_CLK  = 6.0;
  localparam int  NEVER              = 32'h7FFF_FFFF;

  // Stream operations
  localparam int S_HEADER  = 0;
  localparam int S_BEAT    = 1;
  localparam int S_IDLE    = 2;
  localparam int S_WAITBUS = 3;
  localparam int S_MARK    = 4;
  localparam int S_RSTN    = 5;
  localparam int S_WAITRST = 6;
  localparam int S_END     = 7;

  // Bus operations
  localparam int B_WRITE      = 1;
  localparam int B_READ       = 2;
  localparam int B_IDLE       = 3;
  localparam int B_MARK       = 4;
  localparam int B_WAITSTREAM = 5;
  localparam int B_POLL       = 6;
  localparam int B_HRESET     = 7;
  localparam int B_RSTN       = 8;
  localparam int B_WAITREL    = 9;
  localparam int B_IRQWAIT    = 10;
  localparam int B_OUTCOME    = 11;
  localparam int B_OTHER      = 12;
  localparam int B_NOSEL      = 13;
  localparam int B_SWEEP      = 14;
  localparam int B_END        = 15;
  localparam int B_FIELDS     = 16;

  // Expected records and beat flags
  localparam int E_EPOCH    = 1;
  localparam int E_VARIANT  = 2;
  localparam int E_END      = 3;
  localparam int X_SOSF     = 0;
  localparam int X_LATENCY  = 1;
  localparam int X_QUIET_Y  = 2;
  localparam int X_QUIET_X  = 3;

  // Registers and status bits
  localparam logic [11:0] A_COMMIT   = 12'h030;
  localparam logic [11:0] A_STATUS   = 12'h034;
  localparam logic [11:0] A_IRQ_EN   = 12'h038;
  localparam logic [11:0] A_SNAPSHOT = 12'h03C;
  localparam logic [11:0] A_EST_H11  = 12'h040;
  localparam int SNAP_REGISTERS = 14;
  localparam int ST_DISCARD     = 2;
  localparam int ST_ACTIVE      = 4;
  localparam int ST_PENDING     = 5;
  localparam int ST_RESET       = 6;
  localparam int ST_COMMIT_BUSY = 8;
  localparam int ST_SNAP_BUSY   = 9;
  localparam int ST_LOST        = 10;

  // =========================================================================
  // Clocks
  // =========================================================================

  real  clk_ns  = 6.25;
  real  hclk_ns = 12.5;
  logic clk     = 1'b0;
  logic hclk    = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_ns)) clk_ns = 6.25;
    if (!$value$plusargs("hclk_ns=%f", hclk_ns)) hclk_ns = 12.5;
    fork
      begin
        #0.1;
        forever #(clk_ns / 2.0) clk = ~clk;
      end
      begin
        #1.37;
        forever #(hclk_ns / 2.0) hclk = ~hclk;
      end
    join_none
  end

  int cycle  = 0;
  int hcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // =========================================================================
  // Design
  // =========================================================================

  logic              rst_n     = 1'b1;
  logic              hresetn   = 1'b1;
  logic              test_mode = 1'b0;
  logic              in_valid  = 1'b0;
  logic              in_sosf   = 1'b0;
  logic [BEAT_W-1:0] in_data   = '0;
  logic              out_valid;
  logic              out_sosf;
  logic [BEAT_W-1:0] out_data;

  logic              ahb_hsel   = 1'b0;
  logic [11:0]       ahb_haddr  = '0;
  logic [1:0]        ahb_htrans = 2'b00;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize  = 3'd2;
  logic [2:0]        ahb_hburst = 3'd0;
  logic [3:0]        ahb_hprot  = 4'd0;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic              irq;
  logic [15:0]       scan_out;

  // Another slave's data phase drives the bus ready instead of this one
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  xpic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_sosf       (in_sosf),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_sosf      (out_sosf),
    .out_data      (out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Scenario files
  // =========================================================================

  string        test_name = "workload";
  logic [255:0] stream_mem [STREAM_DEPTH];
  logic [127:0] bus_mem    [BUS_DEPTH];
  logic [255:0] expect_mem [EXPECT_DEPTH];

  // Field table: FLOOR in bit 272, INV_W parts in 271:160 (14 bits each) and
  // EST_H parts in 159:0 (20 bits each), in register order. Word 0 holds the
  // number of entries.
  logic [287:0] field_mem  [FIELD_DEPTH];

  int  epoch_total = 0;
  int  epoch_variants [EPOCH_DEPTH];
  int  variant_first  [EPOCH_DEPTH][VARIANTS];
  int  variant_count  [EPOCH_DEPTH][VARIANTS];
  int  watchdog_cycles = 100000;
  bit  throughput_run  = 1'b0;
  bit  field_table     = 1'b0;
  int  field_total     = 0;
  bit  loaded          = 1'b0;

  initial begin
    int index;
    int number;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $readmemh({"tests/cases/", test_name, "_stream.hex"}, stream_mem);
    $readmemh({"tests/cases/", test_name, "_bus.hex"}, bus_mem);
    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expect_mem);

    if (stream_mem[0][255:248] != 8'(S_HEADER)) begin
      $display("BENCH FAIL scenario files of test %s are missing or unreadable", test_name);
      $finish;
    end
    throughput_run  = stream_mem[0][224];
    test_mode       = stream_mem[0][225];
    watchdog_cycles = int'(stream_mem[0][223:192]);
    field_table     = stream_mem[0][226];

    if (field_table) begin
      $readmemh({"tests/cases/", test_name, "_fields.hex"}, field_mem);
      field_total = int'(field_mem[0][31:0]);
      if ($isunknown(field_mem[0]) || field_total < 1 || field_total >= FIELD_DEPTH) begin
        $display("BENCH FAIL field table of test %s is missing or unreadable", test_name);
        $finish;
      end
    end

    // Epoch and variant tables of the expected beats
    index = 0;
    while (expect_mem[index][255:252] == 4'(E_EPOCH)) begin
      number = int'(expect_mem[index][239:208]);
      epoch_variants[number] = int'(expect_mem[index][251:248]);
      index++;
      for (int v = 0; v < epoch_variants[number]; v++) begin
        if (expect_mem[index][255:252] != 4'(E_VARIANT) || int'(expect_mem[index][251:248]) != v)
          fail($sformatf("expected file of test %s: no variant %0d at record %0d", test_name, v, index));
        variant_count[number][v] = int'(expect_mem[index][239:208]);
        variant_first[number][v] = index + 1;
        index += variant_count[number][v] + 1;
      end
      epoch_total = number + 1;
    end
    if (expect_mem[index][255:252] != 4'(E_END)) begin
      $display("BENCH FAIL expected file of test %s is malformed at record %0d", test_name, index);
      $finish;
    end
    $display("test %s: %0d epochs, watchdog %0d cycles", test_name, epoch_total, watchdog_cycles);
    loaded = 1'b1;
  end

  // =========================================================================
  // Verdict
  // =========================================================================

  int  failures      = 0;
  bit  judge_compute = 1'b0;
  bit  judge_fabric  = 1'b0;
  bit  stream_done   = 1'b0;
  bit  bus_done      = 1'b0;
  int  latency_max   = -1;
  int  window_first  = -1;
  int  window_last   = -1;
  int  window_beats  = 0;
  real leak_power  [2] = '{0.0, 0.0};
  real wanted_power[2] = '{0.0, 0.0};

  // Outcomes of the reset sweeps across the commit handshake
  int  taken_count     = 0;
  int  discarded_count = 0;
  int  untouched_count = 0;
  int  lost_count      = 0;
  int  kept_count      = 0;
  int  snap_lost_count = 0;
  int  snap_kept_count = 0;
  int  snap_lost_last  = -1000000;
  int  snap_kept_first = 1000000;
  int  sweep_offset    = 0;
  real commit_done_ns  = 0.0;
  real sosf_sample_ns  = -1.0;
  int  early_taken     = 0;
  int  late_missed     = 0;
  int  stale_beats     = 0;

  // Snapshots checked against the field table
  int  field_checks    = 0;
  int  field_mixed     = 0;
  int  field_low       = NEVER;
  int  field_high      = -1;

  // Test mode lanes that left with other data, per macro (LANES per beat of a word)
  bit  stale_macro [3 * LANES];

  // Latest offset of the early outcome and earliest of the late one, per sweep kind
  int  early_last [3] = '{-1000000, -1000000, -1000000};
  int  late_first [3] = '{1000000, 1000000, 1000000};

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns (clk cycle %0d, hclk cycle %0d): %s",
             $realtime, cycle, hcycle, message);
    if (failures >= 20) finish_run();
  endtask

  task automatic finish_run();
    real span_ns;
    real rate;
    real ratio;

    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
    if (throughput_run) begin
      span_ns = real'(window_last - window_first + 1) * clk_ns;
      rate = window_first < 0 ? 0.0 : real'(window_beats * LANES) * 1000.0 / span_ns;
      $display("throughput window: %0d beats over clk cycles %0d to %0d",
               window_beats, window_first, window_last);
      $display("FIGURE msym_per_s %0.1f", rate);
    end
    for (int k = 0; k < 2; k++) begin
      if (wanted_power[k] > 0.0) begin
        ratio = 10.0 * $log10((leak_power[k] + 1.0e-9) / wanted_power[k]);
        $display("residual cross-polar power %s: %0.1f dB (limit %0.1f dB)",
                 k == 0 ? "x to y" : "y to x", ratio, RESIDUAL_LIMIT_DB);
      end
    end
    if (taken_count + discarded_count + untouched_count + lost_count + kept_count > 0)
      $display("sweep outcomes: taken %0d, discarded %0d, not copied %0d, lost %0d, completed %0d",
               taken_count, discarded_count, untouched_count, lost_count, kept_count);
    if (snap_lost_count + snap_kept_count > 0)
      $display("snapshot sweep outcomes: lost %0d, completed %0d", snap_lost_count, snap_kept_count);
    if (snap_lost_count > 0 && snap_kept_count > 0)
      $display("snapshot sweep: lost up to %0d ps, completed from %0d ps", snap_lost_last,
               snap_kept_first);
    if (field_checks > 0)
      $display("field table: %0d snapshots, FIELDS %0d to %0d, %0d with the next field's inverse",
               field_checks, field_low, field_high, field_mixed);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish(0);
  endtask

  always @(posedge clk) begin
    if (loaded && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d clk cycles", cycle));
      finish_run();
    end
  end

  // =========================================================================
  // Resets
  // =========================================================================

  int rst_assertions    = 0;
  int rst_releases      = 0;
  int hreset_assertions = 0;
  int hreset_releases   = 0;

  task automatic pulse_rst(input real delay_ns, input real low_ns);
    #(delay_ns);
    rst_n = 1'b0;
    rst_assertions++;
    judge_compute = 1'b1;
    end_epoch();
    #0.05;
    if (out_valid !== 1'b0) fail("out_valid did not fall with rst_n");
    #(low_ns - 0.05);
    rst_n = 1'b1;
    rst_releases++;
  endtask

  // Asserted at any time, released synchronously to hclk
  task automatic pulse_hreset(input real delay_ns, input int cycles);
    real release_ns;

    #(delay_ns);
    hresetn = 1'b0;
    hreset_assertions++;
    judge_fabric = 1'b1;
    release_ns = $realtime + real'(cycles) * hclk_ns - 0.001;
    do begin
      @(posedge hclk);
      #(hclk_ns / 4.0);
    end while ($realtime < release_ns);
    hresetn = 1'b1;
    hreset_releases++;
  endtask

  // =========================================================================
  // Output comparison
  // =========================================================================

  int epoch = -1;
  int beats_driven = 0;
  int sample_cycle [STREAM_DEPTH];
  bit alive [VARIANTS];
  int position [VARIANTS];
  int deadline_prev [VARIANTS];
  bit compare_broken = 1'b0;

  function automatic logic [255:0] entry(input int v);
    return expect_mem[variant_first[epoch][v] + position[v]];
  endfunction

  // A beat must leave by LATENCY_LIMIT cycles after the input beat that released it,
  // and one cycle after the deadline of the beat before it
  function automatic int next_deadline(input int v);
    int ready;
    int limit;

    ready = int'(entry(v)[239:208]);
    if (ready >= beats_driven) return NEVER;
    limit = sample_cycle[ready] + LATENCY_LIMIT;
    if (deadline_prev[v] != NEVER && deadline_prev[v] + 1 > limit) limit = deadline_prev[v] + 1;
    return limit;
  endfunction

  function automatic int alive_count();
    int count = 0;
    for (int v = 0; v < VARIANTS; v++) count += int'(alive[v]);
    return count;
  endfunction

  task automatic begin_epoch();
    for (int v = 0; v < VARIANTS; v++) begin
      alive[v] = epoch >= 0 && epoch < epoch_total && v < epoch_variants[epoch];
      position[v] = 0;
      deadline_prev[v] = NEVER;
    end
  endtask

  // A beat due before rst_n must have left, and the rest are lost with the buffer
  task automatic end_epoch();
    int missing = -1;

    if (epoch >= 0 && !compare_broken && epoch_variants[epoch] > 0) begin
      for (int v = 0; v < VARIANTS; v++) begin
        if (alive[v] && position[v] < variant_count[epoch][v] && next_deadline(v) < cycle) begin
          alive[v] = 1'b0;
          missing = position[v];
        end
      end
      if (alive_count() == 0) begin
        fail($sformatf("epoch %0d: beat %0d was due before rst_n and never left", epoch, missing));
        compare_broken = 1'b1;
      end
    end
    epoch++;
    if (epoch >= epoch_total) begin
      fail($sformatf("rst_n number %0d has no expected epoch", epoch + 1));
      compare_broken = 1'b1;
    end
    begin_epoch();
  endtask

  function automatic string lanes_text(input logic [BEAT_W-1:0] data);
    string text = "";
    for (int n = 0; n < LANES; n++)
      text = {text, $sformatf(" [x (%0d, %0d) y (%0d, %0d)]",
                              $signed(data[48*n +: 12]), $signed(data[48*n+12 +: 12]),
                              $signed(data[48*n+24 +: 12]), $signed(data[48*n+36 +: 12]))};
    return text;
  endfunction

  task automatic measure(input logic [7:0] flags);
    real x_power;
    real y_power;

    x_power = 0.0;
    y_power = 0.0;
    for (int n = 0; n < LANES; n++) begin
      x_power += real'($signed(out_data[48*n +: 12])) ** 2 + real'($signed(out_data[48*n+12 +: 12])) ** 2;
      y_power += real'($signed(out_data[48*n+24 +: 12])) ** 2 + real'($signed(out_data[48*n+36 +: 12])) ** 2;
    end
    if (flags[X_QUIET_Y]) begin
      leak_power[0] += y_power;
      wanted_power[0] += x_power;
    end
    if (flags[X_QUIET_X]) begin
      leak_power[1] += x_power;
      wanted_power[1] += y_power;
    end
  endtask

  task automatic compare_beat();
    logic [255:0] expected;
    logic [255:0] first_expected;
    bit  extra = 1'b0;
    int  first_variant = -1;
    int  first_position = 0;
    bit  matched = 1'b0;
    int  latency;
    int  ready;
    int  deadline;

    for (int v = 0; v < VARIANTS; v++) begin
      if (!alive[v]) continue;
      if (position[v] >= variant_count[epoch][v]) begin
        alive[v] = 1'b0;
        if (first_variant < 0) begin
          first_variant = v;
          first_position = position[v];
          extra = 1'b1;
        end
        continue;
      end
      expected = entry(v);
      if ((test_mode || expected[191:0] == out_data) && expected[240 + X_SOSF] == out_sosf) begin
        deadline = next_deadline(v);
        deadline_prev[v] = deadline == NEVER ? cycle : deadline;
        ready = int'(expected[239:208]);
        if (!matched) begin
          if (expected[240 + X_LATENCY] && ready < beats_driven) begin
            latency = cycle - sample_cycle[ready];
            if (latency > latency_max) latency_max = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("estimate-to-apply latency %0d cycles (input beat %0d)", latency, ready));
            if (throughput_run && window_first < 0) window_first = cycle;
          end
          measure(expected[247:240]);
          if (window_first >= 0) begin
            window_beats++;
            window_last = cycle;
          end
        end
        if (!matched && test_mode && expected[191:0] !== out_data) begin
          stale_beats++;
          for (int n = 0; n < LANES; n++)
            if (expected[48*n +: 48] !== out_data[48*n +: 48])
              stale_macro[LANES * (position[v] % 3) + n] = 1'b1;
        end
        matched = 1'b1;
        position[v]++;
      end else begin
        alive[v] = 1'b0;
        if (first_variant < 0) begin
          first_variant = v;
          first_position = position[v];
          first_expected = expected;
        end
      end
    end

    if (!matched) begin
      if (extra)
        fail($sformatf("epoch %0d: beat beyond the %0d expected (sosf %0b)%s",
                       epoch, first_position, out_sosf, lanes_text(out_data)));
      else
        fail($sformatf("epoch %0d variant %0d beat %0d (released by input beat %0d): expected sosf %0b%s, got sosf %0b%s",
                       epoch, first_variant, first_position, int'(first_expected[239:208]),
                       first_expected[240 + X_SOSF], lanes_text(first_expected[191:0]),
                       out_sosf, lanes_text(out_data)));
      compare_broken = 1'b1;
    end
  endtask

  task automatic check_deadlines();
    int late = -1;
    int due = 0;

    for (int v = 0; v < VARIANTS; v++) begin
      if (alive[v] && position[v] < variant_count[epoch][v]) begin
        due = next_deadline(v);
        if (due < cycle) begin
          alive[v] = 1'b0;
          late = v;
        end
      end
    end
    if (late >= 0 && alive_count() == 0) begin
      fail($sformatf("epoch %0d variant %0d: beat %0d (released by input beat %0d) not out by clk cycle %0d",
                     epoch, late, position[late], int'(entry(late)[239:208]), due));
      compare_broken = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (judge_compute) begin
      if ($isunknown(out_valid)) fail("out_valid unknown after reset");
      else if (!rst_n && out_valid) fail("out_valid during rst_n");
      else if (rst_n && out_valid && !compare_broken && epoch_variants[epoch] > 0) begin
        if ($isunknown(out_sosf) || (!test_mode && $isunknown(out_data)))
          fail("out_sosf or out_data unknown on a valid beat");
        else compare_beat();
      end
      if (!compare_broken && epoch >= 0 && epoch_variants[epoch] > 0) check_deadlines();
    end
  end

  // Output hold
  // The output register takes the apply stage's last word at the first clk edge
  // after rst_n falls. Otherwise out_data changes only with a valid beat.
  int                rst_fall_cycle = 0;
  logic [BEAT_W-1:0] held_data;

  always @(negedge rst_n) rst_fall_cycle = cycle;

  always @(negedge clk) begin
    if (judge_compute && out_valid !== 1'b1 && cycle > rst_fall_cycle + 1 && out_data !== held_data)
      fail($sformatf("out_data changed while out_valid was low:%s", lanes_text(out_data)));
    held_data = out_data;
  end

  // =========================================================================
  // Bus protocol checks
  // =========================================================================

  bit bus_data_phase  = 1'b0;
  bit bus_error_first = 1'b0;

  always @(posedge hclk) begin
    if (judge_fabric) begin
      if (!hresetn) begin
        if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low during hresetn");
        bus_data_phase <= 1'b0;
        bus_error_first <= 1'b0;
      end else begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
          fail("ahb_hreadyout, ahb_hresp or irq unknown after reset");
        if (!bus_data_phase && !(ahb_hreadyout && !ahb_hresp))
          fail("slave not idle OKAY outside a data phase");
        if (!ahb_hreadyout && !ahb_hresp) fail("wait state on an OKAY response");
        if (bus_error_first && !(ahb_hreadyout && ahb_hresp))
          fail("ERROR response not completed in its second cycle");
        if (!bus_error_first && ahb_hreadyout && ahb_hresp) fail("ERROR response of one cycle");
        bus_error_first <= ahb_hresp && !ahb_hreadyout;
        if (ahb_hready) bus_data_phase <= ahb_hsel && ahb_htrans[1];
      end
    end
  end

  // =========================================================================
  // Stream thread
  // =========================================================================

  int stream_mark = 0;
  int bus_mark    = 0;
  int stalls      = 0;

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_sosf  = 1'($urandom);
    for (int k = 0; k < BEAT_W / 32; k++) in_data[32*k +: 32] = $urandom;
  endtask

  initial begin : stream_thread
    logic [255:0] word;
    int           pc;
    int           arg;
    int           arg2;
    int           waited;

    wait (loaded);
    @(negedge clk);
    pc = 1;
    forever begin
      word = stream_mem[pc];
      pc++;
      arg  = int'(word[247:224]);
      arg2 = int'(word[223:192]);
      case (int'(word[255:248]))

        S_BEAT: begin
          in_valid = 1'b1;
          in_sosf  = word[224];
          if (word[224] && sosf_sample_ns < 0.0) sosf_sample_ns = $realtime + clk_ns / 2.0;
          in_data  = word[BEAT_W-1:0];
          sample_cycle[beats_driven] = cycle + 1;
          beats_driven++;
          @(negedge clk);
        end

        S_IDLE: begin
          repeat (arg) begin
            idle_inputs();
            @(negedge clk);
          end
        end

        S_WAITBUS: begin
          if (bus_mark < arg) begin
            if (arg2[0]) fail($sformatf("input stalled: bus step %0d not done in its window", arg));
            waited = 0;
            while (bus_mark < arg && waited < BARRIER_LIMIT) begin
              idle_inputs();
              @(negedge clk);
              waited++;
            end
            stalls += waited;
            if (waited >= BARRIER_LIMIT) fail($sformatf("stream waited too long for bus step %0d", arg));
          end
        end

        S_MARK: stream_mark = arg;

        // Forked calls take copies, because the loop changes arg before they start
        S_RSTN: begin
          fork
            automatic real delay = real'(arg2[23:0]) / 1000.0;
            automatic real low = arg == 0 ? 4.0 * hclk_ns : real'(arg) / 1000.0;
            pulse_rst(delay, low);
          join_none
          if (arg2[31]) begin
            fork
              automatic real delay = real'(arg2[23:0]) / 1000.0;
              pulse_hreset(delay, 3);
            join_none
          end
        end

        S_WAITRST: begin
          waited = 0;
          while ((arg2[0] ? hreset_assertions : rst_assertions) < arg && waited < BARRIER_LIMIT) begin
            idle_inputs();
            @(negedge clk);
            waited++;
          end
          if (waited >= BARRIER_LIMIT) fail("stream waited too long for a reset");
        end

        S_END: begin
          idle_inputs();
          stream_done = 1'b1;
          break;
        end

        default: begin
          fail($sformatf("unknown stream operation at %0d", pc - 1));
          finish_run();
        end
      endcase
    end
  end

  // =========================================================================
  // Bus thread
  // =========================================================================

  logic [11:0] chain_address [CHAIN_DEPTH];
  logic        chain_write   [CHAIN_DEPTH];
  logic [31:0] chain_data    [CHAIN_DEPTH];
  logic [31:0] chain_mask    [CHAIN_DEPTH];
  logic [23:0] chain_flags   [CHAIN_DEPTH];
  logic        chain_resp    [CHAIN_DEPTH];
  logic [31:0] chain_rdata   [CHAIN_DEPTH];
  int          done_hcycle = 0;

  task automatic drive_point();
    @(posedge hclk);
    #(hclk_ns / 4.0);
  endtask

  task automatic idle_address();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize  = 3'($urandom);
    ahb_hburst = 3'($urandom);
    ahb_hprot  = 4'($urandom);
  endtask

  task automatic set_transfer(input int k, input logic write, input logic [11:0] address,
                              input logic [31:0] data, input logic [31:0] mask,
                              input logic [23:0] flags);
    chain_address[k] = address;
    chain_write[k]   = write;
    chain_data[k]    = data;
    chain_mask[k]    = mask;
    chain_flags[k]   = flags;
  endtask

  task automatic present(input int k);
    ahb_hsel   = 1'b1;
    ahb_htrans = chain_flags[k][6] ? 2'b11 : 2'b10;
    ahb_haddr  = chain_address[k];
    ahb_hwrite = chain_write[k];
    ahb_hsize  = chain_flags[k][5:3];
    ahb_hburst = 3'($urandom);
    ahb_hprot  = 4'($urandom);
  endtask

  task automatic complete(input int k, input logic resp, input logic [31:0] rdata);
    chain_resp[k]  = resp;
    chain_rdata[k] = rdata;
    if (chain_write[k] && chain_address[k] == A_COMMIT && !resp) begin
      commit_done_ns = $realtime;
      sosf_sample_ns = -1.0;
    end
    if (!chain_flags[k][1]) begin
      if (resp != chain_flags[k][0])
        fail($sformatf("%s 0x%03h size %0d: response %s, expected %s",
                       chain_write[k] ? "write" : "read", chain_address[k], chain_flags[k][5:3],
                       resp ? "ERROR" : "OKAY", chain_flags[k][0] ? "ERROR" : "OKAY"));
      else if (!chain_write[k] && !resp && ((rdata ^ chain_data[k]) & chain_mask[k]) != 0)
        fail($sformatf("read 0x%03h: got 0x%08h, expected 0x%08h under mask 0x%08h",
                       chain_address[k], rdata, chain_data[k], chain_mask[k]));
    end
  endtask

  // Pipelined transfers, each address phase overlapping the data phase before it
  task automatic run_transfers(input int count);
    int  address_slot = 0;
    int  data_slot = -1;
    bit  ready;
    bit  resp;
    logic [31:0] rdata;

    present(0);
    forever begin
      @(posedge hclk);
      ready = ahb_hready;
      resp  = ahb_hresp;
      rdata = ahb_hrdata;
      if (data_slot >= 0 && ready) begin
        complete(data_slot, resp, rdata);
        done_hcycle = hcycle;
        data_slot = -1;
      end
      if (ready && address_slot < count) begin
        data_slot = address_slot;
        address_slot++;
      end
      #(hclk_ns / 4.0);
      ahb_hwdata = data_slot >= 0 && chain_write[data_slot] ? chain_data[data_slot] : $urandom;
      if (address_slot < count) present(address_slot);
      else idle_address();
      if (data_slot < 0 && address_slot >= count) break;
    end
  endtask

  task automatic single(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input bit check);
    set_transfer(0, write, address, data, 32'h0, {18'h0, 3'd2, 1'b0, !check, 1'b0});
    run_transfers(1);
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit);
    int k;

    for (k = 0; k < limit; k++) begin
      single(1'b0, address, 32'h0, 1'b0);
      if (!chain_resp[0] && (chain_rdata[0] & mask) == (value & mask)) break;
    end
    if (k == limit)
      fail($sformatf("poll of 0x%03h: 0x%08h under mask 0x%08h never reached 0x%08h in %0d reads",
                     address, chain_rdata[0], mask, value, limit));
  endtask

  task automatic order(input int kind, input bit late, input int offset);
    if (late && offset < late_first[kind]) late_first[kind] = offset;
    if (!late && offset > early_last[kind]) early_last[kind] = offset;
  endtask

  task automatic outcome(input int kind);
    logic [31:0] status;
    int          distance;

    if (kind == 2) begin
      distance = int'((sosf_sample_ns - commit_done_ns) * 1000.0);
      if (alive[1] && !alive[0]) begin
        taken_count++;
        if (sosf_sample_ns - commit_done_ns < READY_MIN_CLK * clk_ns) early_taken++;
      end else if (alive[0] && !alive[1]) begin
        untouched_count++;
        if (sosf_sample_ns - commit_done_ns > READY_MAX_CLK * clk_ns) late_missed++;
      end else if (alive_count() > 0) begin
        fail("the output did not show whether the commit took effect");
      end
      order(2, alive[1] && !alive[0], distance);
      $display("sweep in_sosf at %0d ps after the COMMIT write: %s", distance,
               alive[1] && !alive[0] ? "taken" : "waiting");
      return;
    end

    // rst_n across a snapshot, whose registers the scenario reads afterwards
    if (kind == 3) begin
      poll(A_STATUS, 32'h1 << ST_RESET | 32'h1 << ST_SNAP_BUSY, 32'h0, 64);
      single(1'b0, A_STATUS, 32'h0, 1'b0);
      status = chain_rdata[0];
      if (status[ST_ACTIVE] || status[ST_PENDING])
        fail("configuration active or waiting after rst_n");
      if (status[ST_LOST]) begin
        snap_lost_count++;
        if (sweep_offset > snap_lost_last) snap_lost_last = sweep_offset;
      end else begin
        snap_kept_count++;
        if (sweep_offset < snap_kept_first) snap_kept_first = sweep_offset;
      end
      $display("sweep rst_n on SNAPSHOT: %s", status[ST_LOST] ? "lost" : "completed");
      return;
    end

    if (kind == 1) begin
      single(1'b0, A_STATUS, 32'h0, 1'b0);
      status = chain_rdata[0];
      if (status[ST_PENDING]) fail("a configuration is still waiting after hresetn");
      if (alive[1] && !alive[0]) begin
        taken_count++;
        if (status[ST_DISCARD]) fail("the commit took effect and was also discarded");
      end else if (alive[0] && !alive[1]) begin
        if (status[ST_DISCARD]) discarded_count++;
        else untouched_count++;
        order(1, status[ST_DISCARD], sweep_offset);
      end else if (alive_count() > 0) begin
        fail("the output did not show whether the commit took effect");
      end
      $display("sweep hresetn: %s", alive[1] && !alive[0] ? "taken" :
               status[ST_DISCARD] ? "discarded" : "not copied");

      // irq follows DISCARD once its enable is set again after hresetn
      single(1'b1, A_IRQ_EN, 32'h1 << ST_DISCARD, 1'b1);
      repeat (3) drive_point();
      if (irq !== status[ST_DISCARD]) fail("irq does not follow DISCARD");
      single(1'b1, A_IRQ_EN, 32'h0, 1'b1);
    end else begin
      poll(A_STATUS, 32'h1 << ST_RESET | 32'h1 << ST_COMMIT_BUSY, 32'h0, 64);
      single(1'b0, A_STATUS, 32'h0, 1'b0);
      status = chain_rdata[0];
      if (status[ST_ACTIVE] || status[ST_PENDING])
        fail("configuration active or waiting after rst_n");
      order(0, !status[ST_LOST], sweep_offset);
      if (status[ST_LOST]) begin
        lost_count++;
        single(1'b1, A_COMMIT, 32'h1000, 1'b1);
        poll(A_STATUS, 32'h1 << ST_COMMIT_BUSY, 32'h0, 64);
        if (chain_rdata[0][ST_LOST]) fail("LOST not cleared by COMMIT bit 12");
      end else begin
        kept_count++;
      end
      $display("sweep rst_n: %s", status[ST_LOST] ? "lost" : "completed");
    end
  endtask

  // Snapshot registers against the field table
  // Fields complete while the snapshots are taken, so the registers cannot be
  // predicted. Each snapshot must instead hold the table entry of the field
  // that its FIELDS names, in every register.
  int field_first    = -1;
  int field_previous = -1;

  string snap_names [SNAP_REGISTERS] = '{
    "EST_H11", "EST_H11I", "EST_H12", "EST_H12I", "EST_H21", "EST_H21I", "EST_H22", "EST_H22I",
    "INV_W11", "INV_W12", "INV_W21", "INV_W22", "FIELDS", "SNAP_STATUS"};

  function automatic logic [31:0] table_word(input logic [287:0] entry, input int k);
    logic [19:0] h;
    logic [13:0] re;
    logic [13:0] im;

    if (k < 8) begin
      h = entry[20 * k +: 20];
      return {{12{h[19]}}, h};
    end
    re = entry[160 + 28 * (k - 8) +: 14];
    im = entry[174 + 28 * (k - 8) +: 14];
    return {{2{im[13]}}, im, 2'b00, re};
  endfunction

  function automatic bit table_match(input logic [287:0] entry, input int from, input int to);
    logic [31:0] mask;

    for (int k = from; k <= to; k++) begin
      mask = k < 8 ? 32'hFFFF_FFFF : 32'hFFFF_3FFF;
      if (((chain_rdata[k] ^ table_word(entry, k)) & mask) != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_fields(input int first, input int count, input logic [7:0] mask,
                              input logic [7:0] status);
    logic [287:0] entry;
    logic [31:0]  expected;
    int           fields;
    int           wrong;

    if (first < 1 || count < 1 || first + count > field_total + 1) begin
      fail($sformatf("field check names entries %0d to %0d of a table of %0d", first,
                     first + count - 1, field_total));
      return;
    end
    for (int k = 0; k < SNAP_REGISTERS; k++)
      set_transfer(k, 1'b0, A_EST_H11 + 12'(4 * k), 32'h0, 32'h0,
                   {18'h0, 3'd2, 1'b0, 1'b1, 1'b0});
    run_transfers(SNAP_REGISTERS);
    field_checks++;

    // At exactly twice the clk period every take falls on clk edges of one parity
    if (field_checks == 1 && hclk_ns == 2.0 * clk_ns)
      fail("snapshots against the field table need hclk off twice the clk period");

    for (int k = 0; k < SNAP_REGISTERS; k++) begin
      if (chain_resp[k]) begin
        fail($sformatf("snapshot %0d: read of %s got ERROR", field_checks, snap_names[k]));
        return;
      end
    end

    // FIELDS never falls between snapshots of one table
    if (first != field_first) field_previous = -1;
    field_first = first;
    if (chain_rdata[12] >= 32'(count)) begin
      fail($sformatf("snapshot %0d: FIELDS %0d beyond the %0d fields of the stream",
                     field_checks, chain_rdata[12], count - 1));
      return;
    end
    fields = int'(chain_rdata[12]);
    if (fields < field_previous)
      fail($sformatf("snapshot %0d: FIELDS %0d after %0d", field_checks, fields, field_previous));
    field_previous = fields;
    if (fields < field_low) field_low = fields;
    if (fields > field_high) field_high = fields;

    entry = field_mem[first + fields];
    wrong = -1;
    for (int k = 0; k < SNAP_REGISTERS && wrong < 0; k++) begin
      if (k == 12) continue;
      if (k == 13) begin
        expected = {24'h0, status[7:1], entry[272]};
        if (((chain_rdata[k] ^ expected) & 32'(mask)) != 0) wrong = k;
      end else if (!table_match(entry, k, k)) begin
        wrong = k;
        expected = table_word(entry, k);
      end
    end
    if (wrong < 0) return;

    if (fields + 1 < count && table_match(entry, 0, 7) &&
        table_match(field_mem[first + fields + 1], 8, 11)) begin
      field_mixed++;
      fail($sformatf("snapshot %0d: FIELDS %0d and EST_H of field %0d, but INV_W of field %0d",
                     field_checks, fields, fields, fields + 1));
    end else begin
      fail($sformatf("snapshot %0d: FIELDS %0d, %s 0x%08h, field %0d has 0x%08h",
                     field_checks, fields, snap_names[wrong], chain_rdata[wrong], fields, expected));
    end
  endtask

  initial begin : bus_thread
    logic [127:0] word;
    int           pc;
    int           arg;
    int           count;
    int           start;
    logic [31:0]  mask;
    logic [31:0]  data;
    logic [11:0]  address;
    int           offset;
    bit           waited;

    idle_address();
    wait (loaded);
    drive_point();
    pc = 0;
    forever begin
      word    = bus_mem[pc];
      pc++;
      arg     = int'(word[119:96]);
      mask    = word[95:64];
      data    = word[63:32];
      address = word[11:0];
      case (int'(word[127:120]))

        B_WRITE, B_READ: begin
          count = 0;
          forever begin
            set_transfer(count, word[127:120] == 8'(B_WRITE), word[11:0], word[63:32], word[95:64],
                         word[119:96]);
            count++;
            if (!word[98] || count == CHAIN_DEPTH) break;
            word = bus_mem[pc];
            pc++;
          end
          run_transfers(count);
        end

        B_IDLE: repeat (arg) drive_point();

        B_MARK: bus_mark = arg;

        B_WAITSTREAM: begin
          waited = stream_mark < arg;
          wait (stream_mark >= arg);
          if (waited) drive_point();
        end

        B_POLL: poll(address, mask, data, arg);

        B_HRESET: pulse_hreset(0.0, arg == 0 ? 3 : arg);

        B_RSTN: begin
          if (mask[0]) pulse_rst(0.0, arg == 0 ? 4.0 * hclk_ns : real'(arg) / 1000.0);
          else fork
            automatic real low = arg == 0 ? 4.0 * hclk_ns : real'(arg) / 1000.0;
            pulse_rst(0.0, low);
          join_none
        end

        // The next transfer starts at once, so the first hclk edge after release samples it
        B_WAITREL: wait ((mask[0] ? hreset_releases : rst_releases) >= arg);

        B_IRQWAIT: begin
          start = done_hcycle;
          count = 0;
          forever begin
            @(posedge hclk);
            if (irq === data[0]) break;
            if (hcycle - start > arg + 1) break;
          end
          count = hcycle - start - 1;
          if (irq !== data[0])
            fail($sformatf("irq not %0d within %0d hclk cycles", data[0], arg));
          else
            $display("irq %0d launched %0d hclk cycles after the last transfer", data[0], count);
          #(hclk_ns / 4.0);
        end

        B_OUTCOME: outcome(arg);

        B_FIELDS: check_fields(arg, int'(data), mask[7:0], word[7:0]);

        B_OTHER: begin
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b10;
          ahb_haddr  = 12'($urandom);
          drive_point();
          other_phase = 1'b1;
          other_ready = 1'b0;
          set_transfer(0, 1'b0, address, 32'h0, 32'h0, {18'h0, 3'd0, 1'b0, 1'b0, 1'b1});
          present(0);
          repeat (arg - 1) drive_point();
          other_ready = 1'b1;
          @(posedge hclk);
          #(hclk_ns / 4.0);
          other_phase = 1'b0;
          idle_address();
          @(posedge hclk);
          if (!(ahb_hresp && !ahb_hreadyout))
            fail("byte read held behind another slave's wait states did not get ERROR");
          #(hclk_ns / 4.0);
          @(posedge hclk);
          done_hcycle = hcycle;
          #(hclk_ns / 4.0);
        end

        B_NOSEL: begin
          ahb_hsel   = 1'b1;
          ahb_htrans = 2'(arg);
          ahb_haddr  = address;
          ahb_hwrite = 1'b1;
          ahb_hsize  = 3'd2;
          drive_point();
          ahb_hwdata = data;
          idle_address();
          drive_point();
        end

        // COMMIT write with a reset placed relative to the edge that completes it
        B_SWEEP: begin
          offset = int'({{8{word[119]}}, word[119:96]});
          set_transfer(0, 1'b1, address, data, 32'h0,
                       {18'h0, 3'd2, 1'b0, offset <= 0, 1'b0});
          if (mask[0]) fork
            automatic real delay = 1.75 * hclk_ns + real'(offset) / 1000.0;
            pulse_hreset(delay, 3);
          join_none
          else fork
            automatic real delay = 1.75 * hclk_ns + real'(offset) / 1000.0;
            pulse_rst(delay, 4.0 * hclk_ns);
          join_none
          run_transfers(1);
          sweep_offset = offset;
          $display("sweep: reset %s at %0d ps from the %s write", mask[0] ? "hresetn" : "rst_n",
                   offset, address == A_SNAPSHOT ? "SNAPSHOT" : "COMMIT");
        end

        B_END: begin
          bus_done = 1'b1;
          break;
        end

        default: begin
          fail($sformatf("unknown bus operation at %0d", pc - 1));
          finish_run();
        end
      endcase
    end
  end

  // =========================================================================
  // End of run
  // =========================================================================

  initial begin : supervisor
    int  waited;
    bit  finished;
    real gap;

    wait (loaded);
    wait (stream_done && bus_done);

    // Drain: held and ramped segments still in the buffer leave by their deadlines
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      finished = 1'b1;
      for (int v = 0; v < VARIANTS; v++)
        if (alive[v] && position[v] < variant_count[epoch][v]) finished = 1'b0;
    end while (!finished && !compare_broken && waited < DRAIN_LIMIT);
    repeat (100) @(negedge clk);

    if (!compare_broken) begin
      if (epoch != epoch_total - 1)
        fail($sformatf("run ended in epoch %0d of %0d", epoch + 1, epoch_total));
      else if (alive_count() == 0 && epoch_variants[epoch] > 0)
        fail("no expected output sequence matched");
      else
        for (int v = 0; v < VARIANTS; v++)
          if (alive[v] && position[v] != variant_count[epoch][v])
            fail($sformatf("epoch %0d variant %0d: %0d beats left, %0d expected",
                           epoch, v, position[v], variant_count[epoch][v]));
    end
    if (stalls > 0) $display("input waited %0d cycles for the bus", stalls);
    if (test_mode) begin
      $display("%0d beats left the disabled SRAMs with other data", stale_beats);
      if (stale_beats == 0) fail("every beat kept its data in test mode, so the SRAMs were not disabled");
      else
        for (int m = 0; m < 3 * LANES; m++)
          if (!stale_macro[m]) fail($sformatf("SRAM macro %0d kept its data in test mode", m));
    end
    for (int k = 0; k < 2; k++)
      if (wanted_power[k] > 0.0 &&
          10.0 * $log10((leak_power[k] + 1.0e-9) / wanted_power[k]) > RESIDUAL_LIMIT_DB)
        fail("residual cross-polar power above its limit");
    if (discarded_count > 0 || early_last[1] > -1000000) begin
      if (discarded_count == 0 || early_last[1] == -1000000)
        fail("hresetn sweep did not span the copy of the configuration");
      if (early_last[1] - late_first[1] > SWEEP_TOLERANCE_PS)
        fail($sformatf("hresetn sweep: not copied at %0d ps but discarded from %0d ps",
                       early_last[1], late_first[1]));
    end
    if ((snap_lost_count > 0) != (snap_kept_count > 0))
      fail("rst_n sweep did not span the snapshot handshake");
    if (lost_count + kept_count > 0) begin
      if (lost_count == 0 || kept_count == 0) fail("rst_n sweep did not span the commit handshake");
      if (early_last[0] - late_first[0] > SWEEP_TOLERANCE_PS)
        fail($sformatf("rst_n sweep: LOST at %0d ps but completed from %0d ps",
                       early_last[0], late_first[0]));
    end
    if (late_first[2] < 1000000 || early_last[2] > -1000000) begin
      if (early_taken > 0)
        fail($sformatf("a configuration took effect at an in_sosf fewer than %0d clk cycles after its COMMIT write",
                       READY_MIN_CLK));
      if (late_missed > 0)
        fail($sformatf("a configuration missed an in_sosf %0d clk cycles after its COMMIT write", READY_MAX_CLK));
      if (early_last[2] - late_first[2] > int'(clk_ns * 1000.0))
        fail($sformatf("commit sweep: waiting at %0d ps but taken from %0d ps", early_last[2], late_first[2]));
    end
    if (late_first[1] < 1000000 && early_last[1] > -1000000 &&
        late_first[2] < 1000000 && early_last[2] > -1000000) begin
      gap = (real'(early_last[2] + late_first[2]) - real'(early_last[1] + late_first[1]))
            / 2000.0 / clk_ns;
      $display("configuration ready %0.1f clk cycles after the copy", gap);
      if (gap < READY_GAP_MIN_CLK || gap > READY_GAP_MAX_CLK)
        fail($sformatf("configuration ready %0.1f clk cycles after the copy, outside %0.0f to %0.0f",
                       gap, READY_GAP_MIN_CLK, READY_GAP_MAX_CLK));
    end
    finish_run();
  end

endmodule
