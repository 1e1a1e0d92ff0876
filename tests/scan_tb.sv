// ===========================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_tb;

  localparam int  CHAINS   = 16;
  localparam int  EXTRA    = 256;
  localparam real SHIFT_NS = 40.0;

  // =========================================================================
  // Chains from the tracer
  // =========================================================================

  int length   [CHAINS];
  int clock_of [CHAINS];
  int invert   [CHAINS];
  int shifts   = 0;
  bit ready    = 1'b0;

  initial begin
    bit complete;
    int value;

    complete = 1'b1;
    for (int i = 0; i < CHAINS; i++) begin
      if ($value$plusargs($sformatf("length_%0d=%%d", i), value)) length[i] = value;
      else complete = 1'b0;
      if ($value$plusargs($sformatf("clock_%0d=%%d", i), value)) clock_of[i] = value;
      else complete = 1'b0;
      if ($value$plusargs($sformatf("invert_%0d=%%d", i), value)) invert[i] = value;
      else complete = 1'b0;
    end
    if (!complete) begin
      $display("SCAN FAIL the chain plusargs are incomplete");
      $fatal(1);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1 || clock_of[i] < 0 || clock_of[i] > 1) begin
        $display("SCAN FAIL chain %0d: length %0d, clock %0d", i, length[i], clock_of[i]);
        $fatal(1);
      end
      if (length[i] > shifts) shifts = length[i];
    end
    shifts += EXTRA;
    ready = 1'b1;
  end

  // =========================================================================
  // Clocks at the shift rate
  // =========================================================================

  // The clocks are asynchronous in the design, so hclk is offset from clk
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    fork
      forever #(SHIFT_NS / 2.0) clk = ~clk;
      begin
        #7.0;
        forever #(SHIFT_NS / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // =========================================================================
  // Design in shift mode
  // =========================================================================

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        out_valid;
  logic        out_sosf;
  logic [191:0] out_data;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  xpic dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_sosf       (1'b0),
    .in_data       (192'd0),
    .out_valid     (out_valid),
    .out_sosf      (out_sosf),
    .out_data      (out_data),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Pattern
  // =========================================================================

  // Each chain gets its own sequence, so two chains crossed over also fail
  function automatic logic pattern(int chain, int shift);
    logic [31:0] x;
    x = 32'(shift) * 32'h9E37_79B1 ^ (32'(chain) + 32'd1) * 32'h85EB_CA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[3];
  endfunction

  // =========================================================================
  // Shift and compare
  // =========================================================================

  int edges    [2] = '{0, 0};
  int compared [CHAINS];
  int wrong    [CHAINS];
  int first    [CHAINS];
  bit done     [2] = '{1'b0, 1'b0};

  initial begin
    wait (ready);
    for (int i = 0; i < CHAINS; i++) begin
      compared[i] = 0;
      wrong[i]    = 0;
      first[i]    = -1;
      scan_in[i]  = pattern(i, 0);
    end
  end

  // Bits are driven and sampled at the falling edge, half a period from
  // either side of the capture
  task automatic shift_step(input int domain);
    int   k;
    int   due;
    logic expected;

    edges[domain]++;
    k = edges[domain];
    for (int i = 0; i < CHAINS; i++) begin
      if (clock_of[i] != domain) continue;
      due = k - length[i];
      if (due >= 0) begin
        expected = pattern(i, due) ^ invert[i][0];
        compared[i]++;
        if ($isunknown(scan_out[i]) || scan_out[i] !== expected) begin
          wrong[i]++;
          if (first[i] < 0) first[i] = k;
        end
      end
      scan_in[i] = pattern(i, k);
    end
    if (k >= shifts) done[domain] = 1'b1;
  endtask

  always @(negedge clk) if (ready && !done[0]) shift_step(0);
  always @(negedge hclk) if (ready && !done[1]) shift_step(1);

  // =========================================================================
  // Verdict
  // =========================================================================

  initial begin
    int failed;
    int flops;
    int bits;

    wait (ready);
    wait (done[0] && done[1]);
    failed = 0;
    flops  = 0;
    bits   = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d  %4s  %5d flops  %5d bits compared  %5d wrong", i,
               clock_of[i] == 0 ? "clk" : "hclk", length[i], compared[i], wrong[i]);
      flops += length[i];
      bits  += compared[i];
      if (wrong[i] > 0 || compared[i] < EXTRA) begin
        failed++;
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, the first after shift %0d",
                 i, wrong[i], compared[i], first[i]);
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains, %0d flops, %0d bits compared", CHAINS, flops, bits);
    $finish;
  end

endmodule
