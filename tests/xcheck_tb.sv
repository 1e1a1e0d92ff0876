// ===========================================================================
// xcheck_tb.sv : four-state check of the outputs around resets
// ===========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_NS   = 6.25;
  localparam real HCLK_NS  = 12.5;
  localparam int  BEAT_W   = 192;
  localparam int  FAIL_CAP = 20;
  localparam real WATCHDOG_NS = 200000.0;

  // Registers
  localparam logic [11:0] A_CTRL     = 12'h008;
  localparam logic [11:0] A_FIRST    = 12'h00C;
  localparam logic [11:0] A_PERIOD   = 12'h010;
  localparam logic [11:0] A_FIELD    = 12'h014;
  localparam logic [11:0] A_STEP     = 12'h020;
  localparam logic [11:0] A_COMMIT   = 12'h030;
  localparam logic [11:0] A_STATUS   = 12'h034;
  localparam logic [11:0] A_IRQ_EN   = 12'h038;
  localparam logic [11:0] A_SNAPSHOT = 12'h03C;
  localparam logic [11:0] A_LAST     = 12'h074;
  localparam logic [11:0] A_UNMAPPED = 12'h100;
  localparam int          COMMIT_BUSY = 8;
  localparam int          SNAP_BUSY   = 9;

  // Grid of the short configuration, in symbols
  localparam int FIRST  = 16;
  localparam int PERIOD = 128;
  localparam int FIELD  = 32;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    fork
      begin
        #0.4;
        forever #(CLK_NS / 2.0) clk = ~clk;
      end
      begin
        #1.9;
        forever #(HCLK_NS / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // =========================================================================
  // Design
  // =========================================================================

  // Both resets start unknown, so that their first assertion is an edge
  logic              rst_n;
  logic              hresetn;
  logic              in_valid   = 1'b0;
  logic              in_sosf    = 1'bx;
  logic [BEAT_W-1:0] in_data    = 'x;
  logic              ahb_hsel   = 1'b0;
  logic [11:0]       ahb_haddr  = 'x;
  logic [1:0]        ahb_htrans = 2'b00;
  logic              ahb_hwrite = 1'bx;
  logic [2:0]        ahb_hsize  = 'x;
  logic [31:0]       ahb_hwdata = 'x;

  logic              out_valid;
  logic              out_sosf;
  logic [BEAT_W-1:0] out_data;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic              irq;
  logic [15:0]       scan_out;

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
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Checks
  // =========================================================================

  int  failures     = 0;
  int  clk_samples  = 0;
  int  hclk_samples = 0;
  int  beats_out    = 0;
  int  reads        = 0;
  bit  clk_armed    = 1'b0;
  bit  hclk_armed   = 1'b0;
  bit  read_phase   = 1'b0;
  logic [11:0] read_address = '0;

  task automatic fail(input string message);
    failures++;
    $display("XCHECK FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= FAIL_CAP) begin
      $display("XCHECK FAIL %0d checks failed", failures);
      $fatal(1);
    end
  endtask

  // Compute outputs, from the first clk edge after rst_n has acted
  always @(clk) begin
    if (rst_n === 1'b0) clk_armed = 1'b1;
    if (clk_armed) begin
      clk_samples++;
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if ($isunknown(out_sosf)) fail("out_sosf is unknown");
      if ($isunknown(scan_out[14:0])) fail($sformatf("scan_out[14:0] is %b", scan_out[14:0]));
      if (rst_n === 1'b0 && out_valid !== 1'b0) fail("out_valid is not low in rst_n");
      if (clk && out_valid === 1'b1) begin
        beats_out++;
        if ($isunknown(out_data)) fail($sformatf("out_data is unknown on a valid beat: %h", out_data));
      end
    end
  end

  // A transfer or wait that never ends is a failure, not a hang
  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK FAIL watchdog at %0.3f ns", $realtime);
    $fatal(1);
  end

  // Fabric outputs, from the first hclk edge after hresetn has acted
  always @(hclk) begin
    if (hresetn === 1'b0) hclk_armed = 1'b1;
    if (hclk_armed) begin
      hclk_samples++;
      if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout is unknown");
      if ($isunknown(ahb_hresp)) fail("ahb_hresp is unknown");
      if ($isunknown(irq)) fail("irq is unknown");
      if ($isunknown(scan_out[15])) fail("scan_out[15] is unknown");
      if (hresetn === 1'b0 && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is not high in hresetn");
    end
  end

  // Read data is used at the edge that ends an OKAY read data phase
  always @(posedge hclk) begin
    if (hclk_armed && read_phase && ahb_hreadyout === 1'b1) begin
      reads++;
      if (ahb_hresp === 1'b0 && $isunknown(ahb_hrdata))
        fail($sformatf("ahb_hrdata is %h at the end of a read of 0x%03h", ahb_hrdata, read_address));
    end
    if (hresetn !== 1'b1) read_phase = 1'b0;
    else if (ahb_hreadyout === 1'b1) read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
  end

  // =========================================================================
  // Bus
  // =========================================================================

  // Address phase a quarter period after the edge, or at once, and unknown
  // address and data outside their phases, which the protocol allows
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input bit at_once, output logic resp, output logic [31:0] rdata);
    if (!at_once) begin
      @(posedge hclk);
      #(HCLK_NS / 4.0);
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    if (!write) read_address = address;
    #(HCLK_NS / 4.0);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    if (write) ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    resp  = ahb_hresp;
    rdata = ahb_hrdata;
    #(HCLK_NS / 4.0);
    ahb_hwdata = 'x;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic        resp;
    logic [31:0] rdata;

    transfer(1'b1, address, data, 1'b0, resp, rdata);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] rdata);
    logic resp;

    transfer(1'b0, address, 32'h0, 1'b0, resp, rdata);
  endtask

  task automatic read_all();
    logic [31:0] rdata;

    for (int address = 0; address <= A_LAST; address += 4) read_word(12'(address), rdata);
    read_word(A_UNMAPPED, rdata);
  endtask

  task automatic wait_clear(input int bit_index);
    logic [31:0] rdata;

    for (int k = 0; k < 50; k++) begin
      read_word(A_STATUS, rdata);
      if (rdata[bit_index] === 1'b0) return;
    end
    fail($sformatf("STATUS bit %0d did not clear", bit_index));
  endtask

  task automatic configure();
    write_word(A_FIRST, FIRST);
    write_word(A_PERIOD, PERIOD);
    write_word(A_FIELD, FIELD);
    write_word(A_STEP, (1 << 24) / PERIOD);
    write_word(A_IRQ_EN, 32'hF);
    write_word(A_CTRL, 32'h1);
    write_word(A_COMMIT, 32'h0000_0F01);
    wait_clear(COMMIT_BUSY);
  endtask

  // =========================================================================
  // Stream
  // =========================================================================

  int beats_in = 0;

  task automatic stream(input int beats);
    for (int k = 0; k < beats; k++) begin
      @(posedge clk);
      #(CLK_NS / 4.0);
      in_valid = 1'b1;
      in_sosf  = (k == 0);
      for (int w = 0; w < BEAT_W / 32; w++) in_data[32*w +: 32] = $urandom;
      beats_in++;
    end
    @(posedge clk);
    #(CLK_NS / 4.0);
    in_valid = 1'b0;
    in_sosf  = 1'bx;
    in_data  = 'x;
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // Minimum lengths, 4 hclk cycles for rst_n and 3 for hresetn
  task automatic pulse_rst();
    #3.3;
    rst_n = 1'b0;
    #(4.0 * HCLK_NS);
    rst_n = 1'b1;
  endtask

  // Released just after an hclk edge, as the system does
  task automatic pulse_hreset();
    #5.1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [31:0] rdata;
    logic        resp;

    // Power-up with both resets
    #1.0;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    rst_n   = 1'b1;
    read_word(12'h000, rdata);

    // Configuration and a first grid
    configure();
    repeat (20) @(posedge clk);
    fork
      stream(320);
      begin
        repeat (150) @(posedge clk);
        write_word(A_SNAPSHOT, 32'h1);
        wait_clear(SNAP_BUSY);
        read_all();
      end
    join

    // rst_n alone in mid-traffic, then a commit once the fabric domain sees
    // the compute domain in reset, and a read in the first cycle after it
    fork
      stream(300);
      begin
        real asserted;

        repeat (120) @(posedge clk);
        #3.3;
        rst_n = 1'b0;
        asserted = $realtime;
        repeat (3) @(posedge hclk);
        transfer(1'b1, A_COMMIT, 32'h1, 1'b0, resp, rdata);
        if (resp !== 1'b1) fail("a commit in rst_n was not refused");
        if ($realtime < asserted + 4.0 * HCLK_NS) #(asserted + 4.0 * HCLK_NS - $realtime);
        rst_n = 1'b1;
        transfer(1'b0, A_STATUS, 32'h0, 1'b1, resp, rdata);
        read_all();
      end
    join

    // hresetn alone in mid-traffic, then a read in the first cycle after it
    configure();
    repeat (20) @(posedge clk);
    fork
      stream(320);
      begin
        repeat (140) @(posedge clk);
        pulse_hreset();
        transfer(1'b0, 12'h000, 32'h0, 1'b1, resp, rdata);
        if (resp !== 1'b0 || rdata !== 32'h5850_4943) fail($sformatf("ID read after hresetn gave %h", rdata));
        read_all();
      end
    join

    // Both together
    fork
      stream(120);
      begin
        repeat (60) @(posedge clk);
        fork
          pulse_rst();
          pulse_hreset();
        join
        read_word(A_STATUS, rdata);
      end
    join
    repeat (40) @(posedge hclk);

    // Verdict
    if (beats_out == 0) fail("no output beat left the block, so out_data went unchecked");
    if (reads == 0) fail("no read data phase ended, so ahb_hrdata went unchecked");
    $display("%0d clk samples, %0d hclk samples, %0d beats in, %0d beats out, %0d reads",
             clk_samples, hclk_samples, beats_in, beats_out, reads);
    if (failures > 0) begin
      $display("XCHECK FAIL %0d checks failed", failures);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
