// ===========================================================================
// ahb_tb.sv : register file and handshake unit testbench
// ===========================================================================

module ahb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xpic_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  int   clk_ps  = 6250;
  int   hclk_ps = 12500;
  real  drive_delay;
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

  // The fabric clock starts out of phase so that the two clocks never share an edge
  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    drive_delay = hclk_ps / 5000.0;
    $display("ahb_tb: clk %0d ps, hclk %0d ps", clk_ps, hclk_ps);
    fork
      forever begin
        #(clk_ps / 2000.0);
        clk = ~clk;
      end
      begin
        #(hclk_ps / 3700.0);
        forever begin
          #(hclk_ps / 2000.0);
          hclk = ~hclk;
        end
      end
    join_none
  end

  // ===========================================================================
  // Bus, unit under test and crossings
  // ===========================================================================

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot  = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        other_wait = 1'b0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en    = 1'b0;

  cfg_t        shadow;
  logic        commit_flag;
  logic [3:0]  clear_mask;
  logic        commit_start;
  logic        snap_start;
  logic        commit_busy;
  logic        commit_done;
  logic        commit_lost;
  logic        snap_busy;
  logic        snap_done;
  logic        snap_lost;
  logic        compute_rst_n;
  logic        compute_reset;
  logic [6:0]  compute_status;
  logic [6:0]  status_sync;
  logic        commit_take;
  logic        snap_take;

  logic [8*H_W-1:0] snap_h;
  logic [8*W_W-1:0] snap_w;
  logic [31:0]      snap_fields;
  logic [7:0]       snap_status;

  assign ahb_hready = ahb_hreadyout & ~other_wait;

  xpic_ahb_regs dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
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
    .shadow        (shadow),
    .commit_flag   (commit_flag),
    .clear_mask    (clear_mask),
    .commit_start  (commit_start),
    .snap_start    (snap_start),
    .commit_busy   (commit_busy),
    .commit_done   (commit_done),
    .commit_lost   (commit_lost),
    .snap_busy     (snap_busy),
    .snap_done     (snap_done),
    .snap_lost     (snap_lost),
    .compute_reset (compute_reset),
    .status_sync   (status_sync),
    .snap_h        (snap_h),
    .snap_w        (snap_w),
    .snap_fields   (snap_fields),
    .snap_status   (snap_status)
  );

  xpic_cdc_handshake u_commit_handshake (
    .src_clk   (hclk),
    .src_rst_n (hresetn),
    .src_start (commit_start),
    .src_abort (compute_reset),
    .src_busy  (commit_busy),
    .src_done  (commit_done),
    .src_lost  (commit_lost),
    .dst_clk   (clk),
    .dst_rst_n (compute_rst_n),
    .dst_take  (commit_take)
  );

  xpic_cdc_handshake u_snap_handshake (
    .src_clk   (hclk),
    .src_rst_n (hresetn),
    .src_start (snap_start),
    .src_abort (compute_reset),
    .src_busy  (snap_busy),
    .src_done  (snap_done),
    .src_lost  (snap_lost),
    .dst_clk   (clk),
    .dst_rst_n (compute_rst_n),
    .dst_take  (snap_take)
  );

  xpic_reset_sync u_compute_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (compute_rst_n)
  );

  xpic_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_compute_reset_fabric (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (~compute_rst_n),
    .q     (compute_reset)
  );

  xpic_sync #(
    .WIDTH (7)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (compute_status),
    .q     (status_sync)
  );

  // ===========================================================================
  // Compute side stand-in
  // ===========================================================================

  cfg_t        compute_config;
  cfg_t        taken_config;
  logic        taken_flag;
  logic [3:0]  taken_clear;
  logic [3:0]  sticky;
  logic [3:0]  status_event  = 4'd0;
  logic        pending_level = 1'b0;
  logic [31:0] compute_count = 32'd1000;
  logic [31:0] hold_count    = 32'd0;

  int commit_takes = 0;
  int commit_dones = 0;
  int commit_losts = 0;
  int snap_takes   = 0;
  int snap_dones   = 0;
  int snap_losts   = 0;

  always_ff @(posedge clk or negedge compute_rst_n) begin
    if (!compute_rst_n) begin
      compute_config <= '0;
      sticky         <= 4'd0;
    end else begin
      if (commit_take && commit_flag) begin
        compute_config <= shadow;
      end
      sticky <= (sticky & ~(commit_take ? clear_mask : 4'd0)) | status_event;
    end
  end

  assign compute_status = {~compute_rst_n, pending_level, compute_config.enable, sticky};

  always @(posedge clk) begin
    compute_count <= compute_count + 32'd1;
    if (commit_take) begin
      taken_config <= shadow;
      taken_flag   <= commit_flag;
      taken_clear  <= clear_mask;
      commit_takes <= commit_takes + 1;
    end
    if (snap_take) begin
      hold_count <= compute_count;
      snap_takes <= snap_takes + 1;
    end
  end

  always @(posedge hclk) begin
    commit_dones <= commit_dones + int'(commit_done);
    commit_losts <= commit_losts + int'(commit_lost);
    snap_dones   <= snap_dones + int'(snap_done);
    snap_losts   <= snap_losts + int'(snap_lost);
  end

  // Snapshot values, all derived from one count so that a mixed copy shows
  function automatic logic [31:0] mix(input logic [31:0] count, input int element);
    logic [31:0] x;
    x = count * 32'h9E37_79B1 ^ (element + 1) * 32'h85EB_CA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [8*H_W-1:0] pattern_h(input logic [31:0] count);
    logic [8*H_W-1:0] value;
    for (int e = 0; e < 8; e++) begin
      value[H_W*e +: H_W] = H_W'(mix(count, e));
    end
    return value;
  endfunction

  function automatic logic [8*W_W-1:0] pattern_w(input logic [31:0] count);
    logic [8*W_W-1:0] value;
    for (int e = 0; e < 8; e++) begin
      value[W_W*e +: W_W] = W_W'(mix(count, 8 + e));
    end
    return value;
  endfunction

  function automatic logic [7:0] pattern_status(input logic [31:0] count);
    return 8'(mix(count, 16));
  endfunction

  assign snap_h      = pattern_h(hold_count);
  assign snap_w      = pattern_w(hold_count);
  assign snap_fields = hold_count;
  assign snap_status = pattern_status(hold_count);

  // ===========================================================================
  // Checks and monitors
  // ===========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic void monitor_fail(input string what);
    failed++;
    $display("FAIL at %0t: %s", $time, what);
  endfunction

  // Compute reset release
  // A reference of the synchronizer's two stages, reset by rst_n: the
  // compute domain must stay in reset for two clk edges after rst_n rises
  logic release_stage1  = 1'b0;
  logic release_stage2  = 1'b0;
  int   release_count   = 0;
  int   release_misses  = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  always @(negedge clk) begin
    if (compute_rst_n !== release_stage2) begin
      release_misses++;
    end
    if (release_stage1 && !release_stage2) begin
      release_count++;
    end
  end

  // Slave response shape
  logic data_active   = 1'b0;
  logic previous_wait = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_active <= 1'b0;
    end else if (ahb_hready) begin
      data_active <= ahb_hsel & ahb_htrans[1];
    end
  end

  always @(negedge hclk) begin
    if (!hresetn) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        monitor_fail("response not OKAY and ready during hresetn");
      end
      previous_wait = 1'b0;
    end else begin
      if (!data_active && (!ahb_hreadyout || ahb_hresp)) begin
        monitor_fail("response not OKAY and ready while idle");
      end
      if (!ahb_hreadyout && !ahb_hresp) begin
        monitor_fail("wait state without ERROR");
      end
      if (previous_wait && !(ahb_hresp && ahb_hreadyout)) begin
        monitor_fail("ERROR first cycle not followed by the second");
      end
      if (ahb_hresp && ahb_hreadyout && !previous_wait) begin
        monitor_fail("ERROR second cycle without the first");
      end
      previous_wait = ahb_hresp & ~ahb_hreadyout;
    end
  end

  // Interrupt is the registered OR of the enabled sticky bits
  logic irq_expected = 1'b0;

  always @(posedge hclk) begin
    irq_expected <= |(status_sync[3:0] & dut.irq_enable);
  end

  always @(negedge hclk) begin
    if (hresetn && irq !== irq_expected) begin
      monitor_fail("irq differs from the enabled status bits");
    end
  end

  // Readback copies always hold one snapshot
  function automatic bit copies_consistent();
    if (dut.fields_copy == 32'd0) begin
      return dut.h_copy == '0 && dut.w_copy == '0 && dut.status_copy == 8'd0;
    end
    return dut.h_copy == pattern_h(dut.fields_copy)
        && dut.w_copy == pattern_w(dut.fields_copy)
        && dut.status_copy == pattern_status(dut.fields_copy);
  endfunction

  always @(negedge hclk) begin
    if (!copies_consistent()) begin
      monitor_fail("readback copies mix two snapshots");
    end
  end

  // Commit data held while the handshake runs
  cfg_t       started_config;
  logic       started_flag;
  logic [3:0] started_clear;
  logic       commit_in_flight = 1'b0;

  always @(posedge hclk) begin
    if (commit_start) begin
      started_config   <= shadow;
      started_flag     <= commit_flag;
      started_clear    <= clear_mask;
      commit_in_flight <= 1'b1;
    end else if (!commit_busy) begin
      commit_in_flight <= 1'b0;
    end
  end

  always @(negedge hclk) begin
    if (hresetn && commit_in_flight && commit_busy) begin
      if (shadow != started_config || commit_flag != started_flag || clear_mask != started_clear) begin
        monitor_fail("commit data changed while the handshake is busy");
      end
    end
  end

  // ===========================================================================
  // Bus master
  // ===========================================================================

  typedef struct packed {
    logic [3:0]  idle;
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct packed {
    logic        error;
    logic [31:0] rdata;
  } response_t;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  function automatic transfer_t wr(input logic [11:0] address, input logic [31:0] data,
                                   input int idle = 0, input logic [2:0] size = 3'd2,
                                   input logic [1:0] trans = NONSEQ);
    return '{idle: 4'(idle), select: 1'b1, trans: trans, write: 1'b1, size: size,
             address: address, wdata: data};
  endfunction

  function automatic transfer_t rd(input logic [11:0] address, input int idle = 0,
                                   input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ);
    return '{idle: 4'(idle), select: 1'b1, trans: trans, write: 1'b0, size: size,
             address: address, wdata: 32'd0};
  endfunction

  task automatic align();
    @(posedge hclk);
    #(drive_delay);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      align();
    end
  endtask

  // Every bus task starts and ends just after a rising hclk edge
  task automatic bus_run(input transfer_t list[$], output response_t result[$]);
    int          issued;
    int          address_slot;
    int          data_slot;
    int          gap;
    logic        ready;
    logic        response;
    logic [31:0] rdata;

    issued       = 0;
    address_slot = -1;
    data_slot    = -1;
    result       = {};
    foreach (list[i]) begin
      result.push_back('0);
    end
    gap = (list.size() > 0) ? int'(list[0].idle) : 0;

    while (issued < list.size() || address_slot >= 0 || data_slot >= 0) begin
      if (address_slot < 0 && issued < list.size()) begin
        if (gap > 0) begin
          gap--;
        end else begin
          address_slot = issued;
          issued++;
          gap = (issued < list.size()) ? int'(list[issued].idle) : 0;
        end
      end

      if (address_slot >= 0) begin
        ahb_hsel   = list[address_slot].select;
        ahb_haddr  = list[address_slot].address;
        ahb_htrans = list[address_slot].trans;
        ahb_hwrite = list[address_slot].write;
        ahb_hsize  = list[address_slot].size;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
      end
      if (data_slot >= 0) begin
        ahb_hwdata = list[data_slot].wdata;
      end

      @(negedge hclk);
      ready    = ahb_hready;
      response = ahb_hresp;
      rdata    = ahb_hrdata;
      align();

      if (ready) begin
        if (data_slot >= 0) begin
          result[data_slot] = '{error: response, rdata: rdata};
        end
        data_slot    = address_slot;
        address_slot = -1;
      end
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, output logic error,
                            input logic [2:0] size = 3'd2);
    response_t result[$];
    bus_run('{wr(address, data, 0, size)}, result);
    error = result[0].error;
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, output logic error,
                           input logic [2:0] size = 3'd2);
    response_t result[$];
    bus_run('{rd(address, 0, size)}, result);
    data  = result[0].rdata;
    error = result[0].error;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data,
                              input logic want_error, input string what);
    logic error;
    write_word(address, data, error);
    check(error == want_error, $sformatf("%s: write 0x%03h response %0d, expected %0d",
                                         what, address, error, want_error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    logic        error;
    read_word(address, data, error);
    check(!error && data == want, $sformatf("%s: read 0x%03h = 0x%08h (error %0d), expected 0x%08h",
                                            what, address, data, error, want));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic error;
    read_word(12'h034, value, error);
  endtask

  // Polls STATUS until the bits in mask read zero
  task automatic wait_status_clear(input logic [31:0] mask, input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    read_status(value);
    while ((value & mask) != 0 && polls < 400) begin
      read_status(value);
      polls++;
    end
    check((value & mask) == 0, $sformatf("%s: STATUS 0x%08h did not clear 0x%08h", what, value, mask));
  endtask

  task automatic wait_compute_running();
    int cycles;
    cycles = 0;
    while (compute_reset && cycles < 200) begin
      align();
      cycles++;
    end
    check(!compute_reset, "compute domain leaves reset");
  endtask

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_PARAMS      = 12'h004;
  localparam logic [11:0] A_CTRL        = 12'h008;
  localparam logic [11:0] A_FIRST       = 12'h00C;
  localparam logic [11:0] A_PERIOD      = 12'h010;
  localparam logic [11:0] A_FIELD       = 12'h014;
  localparam logic [11:0] A_CODE        = 12'h018;
  localparam logic [11:0] A_GAIN        = 12'h01C;
  localparam logic [11:0] A_STEP        = 12'h020;
  localparam logic [11:0] A_FLOOR       = 12'h024;
  localparam logic [11:0] A_RESERVED    = 12'h028;
  localparam logic [11:0] A_COMMIT      = 12'h030;
  localparam logic [11:0] A_STATUS      = 12'h034;
  localparam logic [11:0] A_IRQ_EN      = 12'h038;
  localparam logic [11:0] A_SNAPSHOT    = 12'h03C;
  localparam logic [11:0] A_EST_H11     = 12'h040;
  localparam logic [11:0] A_FIELDS      = 12'h070;

  localparam logic [31:0] COMMIT_BUSY = 32'h0000_0100;
  localparam logic [31:0] SNAP_BUSY   = 32'h0000_0200;
  localparam logic [31:0] LOST        = 32'h0000_0400;

  // Reset value and writable mask of every word from 0x000 to 0x07C
  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0:       return 32'h5850_4943;
      1:       return 32'h0000_0004;
      4:       return 32'h0000_0800;
      5:       return 32'h0000_0020;
      6:       return 32'h0001_0005;
      7:       return 32'h0011_8000;
      8:       return 32'h0000_2000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(input int index);
    case (index)
      2:       return 32'h0000_0001;
      3:       return 32'h0000_07FF;
      4:       return 32'h0000_0FFF;
      5:       return 32'h0000_03FF;
      6:       return 32'h00FF_FF0F;
      7:       return 32'h001F_FFFF;
      8:       return 32'h00FF_FFFF;
      9:       return 32'h00FF_FFFF;
      14:      return 32'h0000_000F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic cfg_t config_of(input logic [31:0] words[16]);
    cfg_t value;
    value.enable     = words[2][0];
    value.first      = words[3][10:0];
    value.period     = words[4][11:0];
    value.field      = words[5][9:0];
    value.code_log2  = words[6][3:0];
    value.code_x     = words[6][15:8];
    value.code_y     = words[6][23:16];
    value.gain_mant  = words[7][15:0];
    value.gain_shift = words[7][20:16];
    value.step_recip = words[8][23:0];
    value.floor_mant = words[9][15:0];
    value.floor_exp  = words[9][23:16];
    return value;
  endfunction

  // Expected snapshot register, sign extension written out field by field
  function automatic logic [31:0] snapshot_word(input int index, input logic [31:0] count);
    logic [H_W-1:0] h;
    logic [W_W-1:0] w_real;
    logic [W_W-1:0] w_imag;
    if (index >= 16 && index <= 23) begin
      h = H_W'(mix(count, index - 16));
      return {{12{h[19]}}, h};
    end
    if (index >= 24 && index <= 27) begin
      w_real = W_W'(mix(count, 8 + 2 * (index - 24)));
      w_imag = W_W'(mix(count, 9 + 2 * (index - 24)));
      return {{2{w_imag[13]}}, w_imag, 2'b00, w_real};
    end
    if (index == 28) begin
      return count;
    end
    return {24'd0, pattern_status(count)};
  endfunction

  task automatic dump_words(output logic [31:0] words[32]);
    response_t   result[$];
    transfer_t   list[$];
    list = {};
    for (int i = 0; i < 32; i++) begin
      list.push_back(rd(12'(4 * i), 0, 3'd2, (i == 0) ? NONSEQ : SEQ));
    end
    bus_run(list, result);
    for (int i = 0; i < 32; i++) begin
      words[i] = result[i].error ? 32'hxxxx_xxxx : result[i].rdata;
    end
  endtask

  // Compute-side reset, held for the minimum of four hclk cycles and long
  // enough for a slower clk
  task automatic pulse_compute_reset();
    rst_n = 1'b0;
    repeat (4) begin
      @(posedge hclk);
    end
    if (clk_ps > hclk_ps) begin
      repeat (4) begin
        @(posedge clk);
      end
    end
    #(clk_ps / 7000.0);
    rst_n = 1'b1;
    align();
  endtask

  // Fabric reset for the minimum of three hclk cycles, released just after an
  // hclk edge as the system does
  task automatic pulse_fabric_reset();
    hresetn = 1'b0;
    repeat (2) begin
      @(posedge hclk);
    end
    if (clk_ps > hclk_ps) begin
      repeat (3) begin
        @(posedge clk);
      end
    end
    align();
    hresetn = 1'b1;
  endtask

  task automatic compute_event(input logic [3:0] bits);
    @(posedge clk);
    #(clk_ps / 7000.0);
    status_event = bits;
    @(posedge clk);
    #(clk_ps / 7000.0);
    status_event = 4'd0;
    align();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_reset_values();
    logic [31:0] words[32];
    wait_compute_running();
    idle_cycles(4);
    dump_words(words);
    for (int i = 0; i < 32; i++) begin
      check(words[i] === reset_value(i), $sformatf("reset value of 0x%03h = 0x%08h, expected 0x%08h",
                                                   4 * i, words[i], reset_value(i)));
    end
    expect_read(12'h080, 32'd0, "unmapped 0x080");
    expect_read(12'h400, 32'd0, "unmapped 0x400");
    expect_read(12'hFFC, 32'd0, "unmapped 0xFFC");
    check(shadow == config_of(words[0:15]), "shadow port at reset");
    check(commit_flag == 1'b0 && clear_mask == 4'd0, "commit fields at reset");
    check(irq == 1'b0, "irq at reset");
  endtask

  task automatic test_read_write();
    logic [31:0] patterns[5];
    logic [31:0] words[32];
    logic [31:0] original[32];
    logic [31:0] expected[16];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h3C96_E14B};

    foreach (patterns[p]) begin
      for (int i = 2; i <= 14; i++) begin
        if (i == 12 || i == 13) begin
          continue;
        end
        expect_write(12'(4 * i), patterns[p] ^ (32'h0101_0101 * i), 1'b0, "register write");
      end
      dump_words(words);
      for (int i = 0; i < 16; i++) begin
        expected[i] = (write_mask(i) != 0) ? ((patterns[p] ^ (32'h0101_0101 * i)) & write_mask(i))
                                           : reset_value(i);
      end
      expected[13] = words[13];
      for (int i = 0; i < 16; i++) begin
        check(words[i] === expected[i], $sformatf("read back 0x%03h = 0x%08h, expected 0x%08h",
                                                  4 * i, words[i], expected[i]));
      end
      check(shadow == config_of(expected), "shadow port follows the registers");
    end

    // Read-only, write-only and unmapped words keep every register
    dump_words(original);
    foreach (patterns[p]) begin
      expect_write(A_ID, patterns[p], 1'b0, "write to ID");
      expect_write(A_PARAMS, patterns[p], 1'b0, "write to PARAMS");
      expect_write(A_STATUS, patterns[p], 1'b0, "write to STATUS");
      expect_write(A_RESERVED, patterns[p], 1'b0, "write to RESERVED");
      expect_write(12'h02C, patterns[p], 1'b0, "write to 0x02C");
      for (int i = 16; i < 32; i++) begin
        expect_write(12'(4 * i), patterns[p], 1'b0, "write to a read-only word");
      end
      expect_write(12'h080, patterns[p], 1'b0, "write to 0x080");
      expect_write(12'h808, patterns[p], 1'b0, "write to 0x808");
    end
    dump_words(words);
    for (int i = 0; i < 32; i++) begin
      if (i != 13) begin
        check(words[i] === original[i], $sformatf("0x%03h changed by an ignored write", 4 * i));
      end
    end
    check(snap_takes == 0 && commit_takes == 0, "ignored writes start no handshake");

    // Back to reset values
    for (int i = 2; i <= 14; i++) begin
      if (write_mask(i) != 0) begin
        expect_write(12'(4 * i), reset_value(i), 1'b0, "restore");
      end
    end
  endtask

  task automatic test_size_errors();
    logic [31:0] data;
    logic        error;
    int          takes;
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      write_word(A_CTRL, 32'h1, error, 3'(size));
      check(error, $sformatf("write with hsize %0d gets ERROR", size));
      write_word(A_IRQ_EN, 32'hF, error, 3'(size));
      check(error, $sformatf("IRQ_EN write with hsize %0d gets ERROR", size));
      write_word(12'h0FC, 32'hF, error, 3'(size));
      check(error, $sformatf("unmapped write with hsize %0d gets ERROR", size));
      read_word(A_ID, data, error, 3'(size));
      check(error, $sformatf("read with hsize %0d gets ERROR", size));
      takes = commit_takes;
      write_word(A_COMMIT, 32'h1, error, 3'(size));
      check(error, $sformatf("COMMIT with hsize %0d gets ERROR", size));
      write_word(A_SNAPSHOT, 32'h1, error, 3'(size));
      check(error, $sformatf("SNAPSHOT with hsize %0d gets ERROR", size));
      idle_cycles(40);
      check(commit_takes == takes && snap_takes == 0, "erroring COMMIT or SNAPSHOT starts nothing");
    end
    expect_read(A_CTRL, 32'h0, "CTRL kept after ERROR writes");
    expect_read(A_IRQ_EN, 32'h0, "IRQ_EN kept after ERROR writes");
  endtask

  task automatic test_error_shape();
    response_t   result[$];
    logic        seen_ready[$];
    logic        seen_resp[$];

    // An ERROR in the middle of a pipelined sequence
    bus_run('{wr(A_FIRST, 32'h11), wr(A_CTRL, 32'h1, 0, 3'd1), wr(A_CTRL, 32'h1), rd(A_CTRL),
              rd(A_FIRST, 0, 3'd0), rd(A_FIRST, 0, 3'd2, SEQ)}, result);
    check(!result[0].error, "pipelined write before an ERROR");
    check(result[1].error, "pipelined hsize ERROR");
    check(!result[2].error, "transfer held through an ERROR completes");
    check(!result[3].error && result[3].rdata == 32'h1, "read after an ERROR");
    check(result[4].error, "read with hsize ERROR");
    check(!result[5].error && result[5].rdata == 32'h11, "SEQ read after an ERROR");

    // Response sequence of one ERROR, cycle by cycle
    ahb_hsel   = 1'b1;
    ahb_haddr  = A_GAIN;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd0;
    align();
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_hsize  = 3'd2;
    ahb_hwdata = 32'h0;
    for (int i = 0; i < 3; i++) begin
      @(negedge hclk);
      seen_ready.push_back(ahb_hreadyout);
      seen_resp.push_back(ahb_hresp);
      align();
    end
    check(seen_ready[0] == 1'b0 && seen_resp[0] == 1'b1, "ERROR cycle 1: not ready, ERROR");
    check(seen_ready[1] == 1'b1 && seen_resp[1] == 1'b1, "ERROR cycle 2: ready, ERROR");
    check(seen_ready[2] == 1'b1 && seen_resp[2] == 1'b0, "after ERROR: ready, OKAY");
    expect_read(A_GAIN, 32'h0011_8000, "GAIN kept after the ERROR");

    // Nothing is sampled while another slave holds hready low
    other_wait = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = A_FIELD;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hwdata = 32'h3FF;
    idle_cycles(2);
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    other_wait = 1'b0;
    idle_cycles(2);
    expect_read(A_FIELD, 32'h20, "no transfer taken while hready is low");

    // Unselected, IDLE and BUSY transfers are ignored
    bus_run('{'{idle: 0, select: 1'b0, trans: NONSEQ, write: 1'b1, size: 3'd2, address: A_FIELD, wdata: 32'h1},
              '{idle: 0, select: 1'b1, trans: IDLE,   write: 1'b1, size: 3'd2, address: A_FIELD, wdata: 32'h2},
              '{idle: 0, select: 1'b1, trans: BUSY,   write: 1'b1, size: 3'd2, address: A_FIELD, wdata: 32'h3},
              '{idle: 0, select: 1'b1, trans: IDLE,   write: 1'b1, size: 3'd0, address: A_FIELD, wdata: 32'h4}},
            result);
    foreach (result[i]) begin
      check(!result[i].error, "no response to a transfer that is not taken");
    end
    expect_read(A_FIELD, 32'h20, "unselected, IDLE and BUSY transfers write nothing");
    expect_write(A_CTRL, 32'h0, 1'b0, "restore");
    expect_write(A_FIRST, 32'h0, 1'b0, "restore");
  endtask

  task automatic test_back_to_back();
    response_t result[$];
    bus_run('{wr(A_CTRL, 32'h1), rd(A_CTRL), wr(A_FIRST, 32'h123, 0, 3'd2, SEQ), rd(A_FIRST, 0, 3'd2, SEQ),
              rd(A_ID, 0, 3'd2, SEQ), wr(A_IRQ_EN, 32'h5), rd(A_IRQ_EN), wr(A_IRQ_EN, 32'h0),
              rd(A_IRQ_EN, 0, 3'd2, SEQ), wr(A_STEP, 32'hFF_FFFF), wr(A_FLOOR, 32'h80_1234),
              rd(A_STEP), rd(A_FLOOR), rd(A_PARAMS)}, result);
    foreach (result[i]) begin
      check(!result[i].error, $sformatf("back-to-back transfer %0d OKAY", i));
    end
    check(result[1].rdata == 32'h1, "read right after a write to CTRL");
    check(result[3].rdata == 32'h123, "read right after a write to FIRST");
    check(result[4].rdata == 32'h5850_4943, "back-to-back ID");
    check(result[6].rdata == 32'h5, "read right after a write to IRQ_EN");
    check(result[8].rdata == 32'h0, "read right after a second write to IRQ_EN");
    check(result[11].rdata == 32'hFF_FFFF, "STEP after two writes");
    check(result[12].rdata == 32'h80_1234, "FLOOR after two writes");
    check(result[13].rdata == 32'h4, "back-to-back PARAMS");
    bus_run('{wr(A_CTRL, 32'h0), wr(A_FIRST, 32'h0), wr(A_STEP, 32'h2000), wr(A_FLOOR, 32'h0)}, result);
  endtask

  task automatic test_commit();
    response_t   result[$];
    logic [31:0] status;
    logic        error;
    int          takes;
    int          dones;
    int          errors;

    // A plain commit copies the shadow configuration
    bus_run('{wr(A_CTRL, 32'h1), wr(A_FIRST, 32'h40), wr(A_PERIOD, 32'h400), wr(A_FIELD, 32'h40),
              wr(A_CODE, 32'h0003_0204), wr(A_GAIN, 32'h0009_4000), wr(A_STEP, 32'h4000),
              wr(A_FLOOR, 32'hF0_9000)}, result);
    takes = commit_takes;
    dones = commit_dones;
    bus_run('{wr(A_COMMIT, 32'h0000_0001), rd(A_STATUS)}, result);
    check(!result[0].error, "COMMIT OKAY");
    check((result[1].rdata & COMMIT_BUSY) != 0, "COMMIT_BUSY reads set right after COMMIT");
    wait_status_clear(COMMIT_BUSY, "commit completes");
    check(commit_takes == takes + 1 && commit_dones == dones + 1, "one take and one done per commit");
    check(taken_flag == 1'b1 && taken_clear == 4'd0, "CONFIG and CLEAR captured");
    check(compute_config == shadow, "compute side holds the shadow configuration");
    check(compute_config.enable && compute_config.code_y == 8'h03 && compute_config.floor_exp == 8'hF0,
          "configuration fields arrive");

    // Shadow writes during the commit get ERROR
    bus_run('{wr(A_COMMIT, 32'h1), wr(A_GAIN, 32'h1), rd(A_FIRST), wr(A_IRQ_EN, 32'h3)}, result);
    check(!result[0].error, "COMMIT OKAY");
    check(result[1].error, "shadow write right after COMMIT gets ERROR");
    check(!result[2].error && result[2].rdata == 32'h40, "read during the commit is OKAY");
    check(!result[3].error, "IRQ_EN write during the commit is OKAY");
    wait_status_clear(COMMIT_BUSY, "commit completes");

    // Refused until COMMIT_BUSY reads clear
    takes = commit_takes;
    bus_run('{wr(A_COMMIT, 32'h1), wr(A_FIRST, 32'h7FF), rd(A_STATUS)}, result);
    check(!result[0].error && result[1].error, "COMMIT then a refused shadow write");
    errors = 1;
    while (result[result.size() - 2].error && errors < 200) begin
      errors++;
      bus_run('{wr(A_FIRST, 32'h7FF), rd(A_STATUS)}, result);
    end
    check(!result[0].error && (result[1].rdata & COMMIT_BUSY) == 0,
          "shadow write OKAY once COMMIT_BUSY is clear");
    check(commit_takes == takes + 1, "one take for the commit");
    check(taken_config.first == 11'h040 && taken_config.gain_mant == 16'h4000,
          "the copy holds the values from before the ERROR writes");
    expect_read(A_FIRST, 32'h7FF, "FIRST written after the commit");
    expect_read(A_IRQ_EN, 32'h3, "IRQ_EN written during the commit");
    expect_write(A_IRQ_EN, 32'h0, 1'b0, "restore");
    expect_write(A_FIRST, 32'h40, 1'b0, "restore");

    // Every shadow word is refused right after a COMMIT
    for (int i = 2; i <= 10; i++) begin
      wait_status_clear(COMMIT_BUSY, "idle before a commit");
      bus_run('{wr(A_COMMIT, 32'h1), wr(12'(4 * i), 32'h0)}, result);
      check(!result[0].error && result[1].error, $sformatf("write to 0x%03h right after COMMIT gets ERROR",
                                                           4 * i));
    end
    expect_read(A_CTRL, 32'h1, "CTRL kept");
    expect_read(A_STEP, 32'h4000, "STEP kept");

    // COMMIT while busy, at each distance from the first
    for (int gap = 0; gap < 4; gap++) begin
      wait_status_clear(COMMIT_BUSY, "idle before a double commit");
      takes = commit_takes;
      bus_run('{wr(A_COMMIT, 32'h1), wr(A_COMMIT, 32'h1, gap)}, result);
      check(!result[0].error, "first COMMIT OKAY");
      check(result[1].error, $sformatf("COMMIT %0d idle cycles after a COMMIT gets ERROR", gap));
      wait_status_clear(COMMIT_BUSY, "double commit completes");
      check(commit_takes == takes + 1, "the refused COMMIT starts nothing");
    end

    // Status clear without CONFIG leaves the configuration
    compute_event(4'b0110);
    idle_cycles(6);
    read_status(status);
    check(status[3:0] == 4'b0110, "sticky bits set by events");
    bus_run('{wr(A_CTRL, 32'h0)}, result);
    bus_run('{wr(A_COMMIT, 32'h0000_0200)}, result);
    wait_status_clear(COMMIT_BUSY, "clear commit completes");
    idle_cycles(6);
    read_status(status);
    check(status[3:0] == 4'b0100, "CLEAR mask clears only its bits");
    check(taken_flag == 1'b0 && taken_clear == 4'b0010, "CLEAR captured with CONFIG 0");
    check(compute_config.enable == 1'b1, "CONFIG 0 keeps the configuration");
    check(status[4] == 1'b1, "ACTIVE follows the compute configuration");
    bus_run('{wr(A_COMMIT, 32'h0000_0F01)}, result);
    wait_status_clear(COMMIT_BUSY, "commit with CLEAR completes");
    idle_cycles(6);
    read_status(status);
    check(status[4:0] == 5'b00000, "CONFIG with CTRL 0 disables, CLEAR 0xF clears all");
  endtask

  task automatic test_compute_reset_errors();
    response_t   result[$];
    logic [31:0] status;
    int          takes;
    takes = commit_takes;
    rst_n = 1'b0;
    while (!compute_reset) begin
      align();
    end
    read_status(status);
    check(status[6] == 1'b1, "COMPUTE_RESET reads set");
    bus_run('{wr(A_COMMIT, 32'h1), wr(A_SNAPSHOT, 32'h1), wr(A_CTRL, 32'h1), rd(A_CTRL),
              wr(A_COMMIT, 32'h1000)}, result);
    check(result[0].error, "COMMIT while the compute domain is in reset gets ERROR");
    check(result[1].error, "SNAPSHOT while the compute domain is in reset gets ERROR");
    check(!result[2].error && result[3].rdata == 32'h1, "shadow write during compute reset is OKAY");
    check(result[4].error, "LOST clear while the compute domain is in reset gets ERROR");
    idle_cycles(20);
    read_status(status);
    check(commit_takes == takes && snap_takes == 0 && (status & (COMMIT_BUSY | SNAP_BUSY | LOST)) == 0,
          "refused writes start nothing and set no LOST");
    rst_n = 1'b1;
    wait_compute_running();
    bus_run('{wr(A_COMMIT, 32'h1)}, result);
    check(!result[0].error, "COMMIT OKAY after the compute reset");
    wait_status_clear(COMMIT_BUSY, "commit after the compute reset");
    check(commit_takes == takes + 1 && compute_config.enable, "commit after the compute reset arrives");
  endtask

  task automatic test_first_cycle_after_reset();
    response_t result[$];

    // A write, then a read, each in the first cycle after release
    hresetn = 1'b0;
    idle_cycles(3);
    hresetn = 1'b1;
    bus_run('{wr(A_CTRL, 32'h1), rd(A_CTRL), rd(A_PERIOD)}, result);
    check(!result[0].error, "write in the first cycle after hresetn OKAY");
    check(!result[1].error && result[1].rdata == 32'h1, "write in the first cycle after hresetn lands");
    check(!result[2].error && result[2].rdata == 32'h800, "PERIOD reset by hresetn");
    hresetn = 1'b0;
    idle_cycles(3);
    hresetn = 1'b1;
    bus_run('{rd(A_ID), rd(A_CTRL)}, result);
    check(!result[0].error && result[0].rdata == 32'h5850_4943, "read in the first cycle after hresetn");
    check(!result[1].error && result[1].rdata == 32'h0, "CTRL reset by hresetn");
    wait_compute_running();
  endtask

  task automatic test_fabric_reset_mid_handshake();
    response_t   result[$];
    logic [31:0] status;
    int          takes;
    int          dones;
    int          delay;
    logic [31:0] words[32];

    for (delay = 0; delay < 10; delay++) begin
      wait_compute_running();
      wait_status_clear(COMMIT_BUSY | SNAP_BUSY, "idle before a fabric reset");
      bus_run('{wr(A_CTRL, 32'h1), wr(A_FIRST, 32'(delay)), wr(A_COMMIT, 32'h1)}, result);
      while (!commit_busy) begin
        align();
      end
      idle_cycles(delay);
      pulse_fabric_reset();
      takes = commit_takes;
      dones = commit_dones;
      idle_cycles(30);
      check(commit_takes == takes, $sformatf("no take after hresetn release (delay %0d)", delay));
      check(commit_dones == dones, $sformatf("no done after hresetn release (delay %0d)", delay));
      wait_status_clear(COMMIT_BUSY, "commit handshake idle after hresetn");
      read_status(status);
      check((status & LOST) == 0, "hresetn alone sets no LOST");
      expect_read(A_FIRST, 32'h0, "FIRST reset by hresetn");
      takes = commit_takes;
      dones = commit_dones;
      bus_run('{wr(A_FIRST, 32'h10), wr(A_COMMIT, 32'h1)}, result);
      check(!result[1].error, "COMMIT after hresetn OKAY");
      wait_status_clear(COMMIT_BUSY, "commit after hresetn");
      check(commit_takes == takes + 1 && commit_dones == dones + 1, "commit after hresetn completes once");
      check(compute_config.first == 11'h10 && !compute_config.enable, "commit after hresetn copies reset CTRL");
    end

    // The same for the snapshot; the copies return to zero
    for (delay = 0; delay < 10; delay++) begin
      wait_status_clear(COMMIT_BUSY | SNAP_BUSY, "idle before a fabric reset");
      bus_run('{wr(A_SNAPSHOT, 32'h1)}, result);
      while (!snap_busy) begin
        align();
      end
      idle_cycles(delay);
      pulse_fabric_reset();
      takes = snap_takes;
      dones = snap_dones;
      idle_cycles(30);
      check(snap_takes == takes && snap_dones == dones,
            $sformatf("no snapshot take or done after hresetn release (delay %0d)", delay));
      check(dut.fields_copy == 32'd0, "copies reset by hresetn");
      wait_status_clear(SNAP_BUSY, "snapshot handshake idle after hresetn");
    end
    dump_words(words);
    for (int i = 16; i < 30; i++) begin
      check(words[i] == 32'd0, $sformatf("snapshot word 0x%03h zero after hresetn", 4 * i));
    end
  endtask

  task automatic test_compute_reset_mid_handshake();
    response_t   result[$];
    logic [31:0] status;
    int          takes;
    int          dones;
    int          losts;
    int          lost_cases;
    int          done_cases;
    logic [31:0] fields_before;

    lost_cases = 0;
    done_cases = 0;
    for (int delay = 0; delay < 12; delay++) begin
      wait_compute_running();
      wait_status_clear(COMMIT_BUSY | SNAP_BUSY, "idle before a compute reset");
      takes = commit_takes;
      dones = commit_dones;
      losts = commit_losts;
      bus_run('{wr(A_CTRL, 32'h1), wr(A_COMMIT, 32'h1)}, result);
      while (!commit_busy) begin
        align();
      end
      idle_cycles(delay);
      pulse_compute_reset();
      wait_compute_running();
      wait_status_clear(COMMIT_BUSY, "commit handshake idle after rst_n");
      check((commit_dones - dones) + (commit_losts - losts) == 1,
            $sformatf("exactly one of done and lost (delay %0d)", delay));
      check(commit_takes - takes <= 1, "at most one take");
      if (commit_takes == takes) begin
        check(commit_losts == losts + 1, "a commit never taken is lost");
      end
      read_status(status);
      check(((status & LOST) != 0) == (commit_losts != losts), $sformatf("LOST reads %0d (delay %0d)",
                                                                          (status & LOST) != 0, delay));
      if (commit_losts != losts) begin
        lost_cases++;
        bus_run('{wr(A_COMMIT, 32'h0000_1000)}, result);
        check(!result[0].error, "LOST clear OKAY");
        wait_status_clear(COMMIT_BUSY | LOST, "COMMIT bit 12 clears LOST");
      end else begin
        done_cases++;
      end
    end
    check(lost_cases > 0 && done_cases > 0, $sformatf("compute reset cases: %0d lost, %0d done",
                                                      lost_cases, done_cases));

    // The snapshot: a lost one leaves the copies
    lost_cases = 0;
    for (int delay = 0; delay < 12; delay++) begin
      wait_compute_running();
      wait_status_clear(COMMIT_BUSY | SNAP_BUSY, "idle before a compute reset");
      dones = snap_dones;
      losts = snap_losts;
      fields_before = dut.fields_copy;
      bus_run('{wr(A_SNAPSHOT, 32'h1)}, result);
      while (!snap_busy) begin
        align();
      end
      idle_cycles(delay);
      pulse_compute_reset();
      wait_compute_running();
      wait_status_clear(SNAP_BUSY, "snapshot handshake idle after rst_n");
      check((snap_dones - dones) + (snap_losts - losts) == 1,
            $sformatf("exactly one snapshot done or lost (delay %0d)", delay));
      if (snap_losts != losts) begin
        lost_cases++;
        check(dut.fields_copy == fields_before, "a lost snapshot leaves the copies");
        bus_run('{wr(A_COMMIT, 32'h0000_1000)}, result);
        wait_status_clear(COMMIT_BUSY | LOST, "LOST cleared after a lost snapshot");
      end else begin
        check(dut.fields_copy != fields_before, "a completed snapshot loads the copies");
      end
    end
    check(lost_cases > 0, "some snapshot was lost to rst_n");

    // A COMMIT accepted just before the synchronized reset arrives
    wait_compute_running();
    takes = commit_takes;
    dones = commit_dones;
    losts = commit_losts;
    rst_n = 1'b0;
    bus_run('{wr(A_COMMIT, 32'h1)}, result);
    check(!result[0].error, "COMMIT accepted as the compute reset starts");
    idle_cycles(4);
    rst_n = 1'b1;
    wait_compute_running();
    wait_status_clear(COMMIT_BUSY, "commit handshake idle");
    read_status(status);
    check(commit_losts == losts + 1 && commit_dones == dones && commit_takes == takes,
          "a start that meets the abort is lost");
    check((status & LOST) != 0, "LOST set by a start that meets the abort");
    bus_run('{wr(A_COMMIT, 32'h0000_1000)}, result);
    wait_status_clear(COMMIT_BUSY | LOST, "LOST cleared");

    // A compute reset with nothing in flight sets no LOST
    pulse_compute_reset();
    wait_compute_running();
    idle_cycles(4);
    read_status(status);
    check((status & LOST) == 0, "idle compute reset sets no LOST");
  endtask

  task automatic test_irq();
    response_t   result[$];
    logic [31:0] status;

    bus_run('{wr(A_IRQ_EN, 32'hFFFF_FFFF), rd(A_IRQ_EN)}, result);
    check(result[1].rdata == 32'hF, "IRQ_EN holds four bits");
    pending_level = 1'b1;
    idle_cycles(8);
    check(irq == 1'b0, "level bits raise no interrupt");
    for (int b = 0; b < 4; b++) begin
      compute_event(4'(1 << b));
      idle_cycles(5);
      check(irq == 1'b1, $sformatf("irq from status bit %0d", b));
      bus_run('{wr(A_IRQ_EN, 32'hF & ~(32'h1 << b))}, result);
      idle_cycles(2);
      check(irq == 1'b0, $sformatf("irq masked for bit %0d", b));
      bus_run('{wr(A_IRQ_EN, 32'hF)}, result);
      idle_cycles(2);
      check(irq == 1'b1, $sformatf("irq unmasked for bit %0d", b));
      bus_run('{wr(A_COMMIT, 32'(1 << (8 + b)))}, result);
      wait_status_clear(COMMIT_BUSY, "clear commit");
      idle_cycles(5);
      check(irq == 1'b0, $sformatf("irq cleared with CLEAR bit %0d", b));
    end
    pending_level = 1'b0;
    idle_cycles(6);
    read_status(status);
    check(status[3:0] == 4'd0 && status[5] == 1'b0, "status clear after the irq test");
    bus_run('{wr(A_IRQ_EN, 32'h0)}, result);
  endtask

  task automatic test_snapshot();
    response_t   result[$];
    transfer_t   list[$];
    logic [31:0] words[32];
    logic [31:0] previous;
    logic [31:0] status;
    int          takes;
    int          negative;
    int          positive;

    negative = 0;
    positive = 0;
    for (int round = 0; round < 12; round++) begin
      wait_status_clear(SNAP_BUSY | COMMIT_BUSY, "idle before a snapshot");
      previous = dut.fields_copy;
      takes    = snap_takes;

      // In flight the registers show the previous snapshot
      bus_run('{wr(A_SNAPSHOT, 32'h1), rd(A_FIELDS), rd(A_STATUS), wr(A_SNAPSHOT, 32'h1)}, result);
      check(!result[0].error, "SNAPSHOT OKAY");
      check(result[1].rdata == previous, "FIELDS reads the previous snapshot while in flight");
      check((result[2].rdata & SNAP_BUSY) != 0, "SNAP_BUSY reads set right after SNAPSHOT");
      check(result[3].error, "SNAPSHOT while busy gets ERROR");
      wait_status_clear(SNAP_BUSY, "snapshot completes");
      check(snap_takes == takes + 1, "one take per snapshot");
      dump_words(words);
      check(words[28] == dut.fields_copy && words[28] != previous, "FIELDS holds the new snapshot");
      for (int i = 16; i < 30; i++) begin
        check(words[i] == snapshot_word(i, words[28]),
              $sformatf("snapshot word 0x%03h = 0x%08h, expected 0x%08h", 4 * i, words[i],
                        snapshot_word(i, words[28])));
        if (i < 28) begin
          if (words[i][31]) begin
            negative++;
          end else begin
            positive++;
          end
        end
      end
      for (int i = 24; i < 28; i++) begin
        check(words[i][15:14] == 2'b00, "W real part is not extended");
      end
    end
    check(negative > 10 && positive > 10, $sformatf("signs covered: %0d negative, %0d positive",
                                                    negative, positive));

    // SNAPSHOT while busy, at each distance from the first
    for (int gap = 0; gap < 4; gap++) begin
      wait_status_clear(SNAP_BUSY, "idle before a double snapshot");
      takes = snap_takes;
      bus_run('{wr(A_SNAPSHOT, 32'h1), wr(A_SNAPSHOT, 32'h1, gap)}, result);
      check(!result[0].error, "first SNAPSHOT OKAY");
      check(result[1].error, $sformatf("SNAPSHOT %0d idle cycles after a SNAPSHOT gets ERROR", gap));
      wait_status_clear(SNAP_BUSY, "double snapshot completes");
      check(snap_takes == takes + 1, "the refused SNAPSHOT starts nothing");
    end

    // A SNAPSHOT write without bit 0 takes nothing
    takes = snap_takes;
    bus_run('{wr(A_SNAPSHOT, 32'hFFFF_FFFE)}, result);
    idle_cycles(40);
    read_status(status);
    check(snap_takes == takes && (status & SNAP_BUSY) == 0, "SNAPSHOT bit 0 clear takes nothing");

    // Snapshots back to back with reads of the copies in between
    list = {};
    for (int i = 0; i < 60; i++) begin
      list.push_back((i % 15 == 0) ? wr(A_SNAPSHOT, 32'h1) : rd(12'(A_EST_H11 + 4 * (i % 14))));
    end
    bus_run(list, result);
    wait_status_clear(SNAP_BUSY, "snapshot burst completes");

    // A commit and a snapshot together
    bus_run('{wr(A_COMMIT, 32'h1), wr(A_SNAPSHOT, 32'h1)}, result);
    check(!result[0].error && !result[1].error, "COMMIT and SNAPSHOT back to back are both OKAY");
    wait_status_clear(SNAP_BUSY | COMMIT_BUSY, "commit and snapshot complete");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Both resets fall after time zero, so that every register sees the edge
  initial begin
    #(0.1);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (4) begin
      @(posedge hclk);
    end
    rst_n = 1'b1;
    repeat (2) begin
      @(posedge hclk);
    end
    align();
    hresetn = 1'b1;

    test_reset_values();
    test_read_write();
    test_size_errors();
    test_error_shape();
    test_back_to_back();
    test_commit();
    test_compute_reset_errors();
    test_first_cycle_after_reset();
    test_irq();
    test_snapshot();
    test_fabric_reset_mid_handshake();
    test_compute_reset_mid_handshake();

    check(release_count > 1 && release_misses == 0,
          $sformatf("the compute reset is released two clk edges after rst_n rises (%0d releases, %0d cycles differ)",
                    release_count, release_misses));

    $display("ahb_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ahb_tb: failures");
    end
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $fatal(1, "ahb_tb: time-out");
  end

endmodule
