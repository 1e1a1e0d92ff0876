// ===========================================================================
// xpic_ahb_regs.sv : AHB-Lite slave and register file
// ===========================================================================

module xpic_ahb_regs
  import xpic_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 scan_en,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,
  output logic                 irq,

  output cfg_t                 shadow,
  output logic                 commit_flag,
  output logic [3:0]           clear_mask,
  output logic                 commit_start,
  output logic                 snap_start,

  input  logic                 commit_busy,
  input  logic                 commit_done,
  input  logic                 commit_lost,
  input  logic                 snap_busy,
  input  logic                 snap_done,
  input  logic                 snap_lost,
  input  logic                 compute_reset,
  input  logic [6:0]           status_sync,

  input  logic [8*H_W-1:0]     snap_h,
  input  logic [8*W_W-1:0]     snap_w,
  input  logic [31:0]          snap_fields,
  input  logic [7:0]           snap_status
);

  // Word offsets
  localparam logic [4:0] WORD_ID          = 5'd0;
  localparam logic [4:0] WORD_PARAMS      = 5'd1;
  localparam logic [4:0] WORD_CTRL        = 5'd2;
  localparam logic [4:0] WORD_FIRST       = 5'd3;
  localparam logic [4:0] WORD_PERIOD      = 5'd4;
  localparam logic [4:0] WORD_FIELD       = 5'd5;
  localparam logic [4:0] WORD_CODE        = 5'd6;
  localparam logic [4:0] WORD_GAIN        = 5'd7;
  localparam logic [4:0] WORD_STEP        = 5'd8;
  localparam logic [4:0] WORD_FLOOR       = 5'd9;
  localparam logic [4:0] WORD_RESERVED    = 5'd10;
  localparam logic [4:0] WORD_COMMIT      = 5'd12;
  localparam logic [4:0] WORD_STATUS      = 5'd13;
  localparam logic [4:0] WORD_IRQ_EN      = 5'd14;
  localparam logic [4:0] WORD_SNAPSHOT    = 5'd15;
  localparam logic [4:0] WORD_EST_H11     = 5'd16;
  localparam logic [4:0] WORD_EST_H22I    = 5'd23;
  localparam logic [4:0] WORD_INV_W11     = 5'd24;
  localparam logic [4:0] WORD_INV_W22     = 5'd27;
  localparam logic [4:0] WORD_FIELDS      = 5'd28;
  localparam logic [4:0] WORD_SNAP_STATUS = 5'd29;

  localparam logic [31:0] ID_VALUE = 32'h5850_4943;

  logic        address_phase;
  logic [4:0]  address_index;
  logic        address_mapped;
  logic        commit_pending;
  logic        snapshot_pending;
  logic        error_request;

  logic        data_write;
  logic        data_read;
  logic [4:0]  data_index;
  logic        error_first;
  logic        error_second;

  logic        write_ctrl;
  logic        write_first;
  logic        write_period;
  logic        write_field;
  logic        write_code;
  logic        write_gain;
  logic        write_step;
  logic        write_floor;
  logic        write_commit;
  logic        write_irq_enable;
  logic        write_snapshot;

  logic        ctrl_clk;
  logic        first_clk;
  logic        period_clk;
  logic        field_clk;
  logic        code_clk;
  logic        gain_clk;
  logic        step_clk;
  logic        floor_clk;
  logic        commit_clk;
  logic        irq_enable_clk;
  logic        copy_clk;

  logic             config_enable;
  logic [10:0]      config_first;
  logic [11:0]      config_period;
  logic [9:0]       config_field;
  logic [3:0]       config_code_log2;
  logic [7:0]       config_code_x;
  logic [7:0]       config_code_y;
  logic [15:0]      config_gain_mant;
  logic [4:0]       config_gain_shift;
  logic [R_W-1:0]   config_step_recip;
  logic [15:0]      config_floor_mant;
  logic [7:0]       config_floor_exp;

  logic [3:0]  irq_enable;
  logic        lost;

  logic [8*H_W-1:0] h_copy;
  logic [8*W_W-1:0] w_copy;
  logic [31:0]      fields_copy;
  logic [7:0]       status_copy;

  logic [H_W-1:0]   h_element;
  logic [W_W-1:0]   w_real;
  logic [W_W-1:0]   w_imag;

  // Address phase
  assign address_phase  = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_index  = ahb_haddr[6:2];
  assign address_mapped = (ahb_haddr[11:7] == 5'd0);

  // A commit or snapshot write still in its data phase, or its start pulse,
  // counts as busy, because the handshake reports busy only from the cycle
  // after the pulse.
  assign commit_pending   = write_commit | commit_start | commit_busy;
  assign snapshot_pending = write_snapshot | snap_start | snap_busy;

  always_comb begin
    error_request = (ahb_hsize != 3'd2);
    if (ahb_hwrite && address_mapped) begin
      if (address_index >= WORD_CTRL && address_index <= WORD_RESERVED) begin
        error_request = error_request | commit_pending;
      end
      if (address_index == WORD_COMMIT) begin
        error_request = error_request | commit_pending | compute_reset;
      end
      if (address_index == WORD_SNAPSHOT) begin
        error_request = error_request | snapshot_pending | compute_reset;
      end
    end
  end

  // Data phase and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write   <= 1'b0;
      data_read    <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write   <= address_phase & ~error_request & address_mapped & ahb_hwrite;
      data_read    <= address_phase & ~error_request & address_mapped & ~ahb_hwrite;
      error_first  <= address_phase & error_request;
      error_second <= error_first;
    end
  end

  // Loaded every cycle and used only in a data phase, so it has no reset or enable
  always_ff @(posedge hclk) begin
    data_index <= address_index;
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp     = error_first | error_second;

  // Write strobes
  assign write_ctrl       = data_write && (data_index == WORD_CTRL);
  assign write_first      = data_write && (data_index == WORD_FIRST);
  assign write_period     = data_write && (data_index == WORD_PERIOD);
  assign write_field      = data_write && (data_index == WORD_FIELD);
  assign write_code       = data_write && (data_index == WORD_CODE);
  assign write_gain       = data_write && (data_index == WORD_GAIN);
  assign write_step       = data_write && (data_index == WORD_STEP);
  assign write_floor      = data_write && (data_index == WORD_FLOOR);
  assign write_commit     = data_write && (data_index == WORD_COMMIT);
  assign write_irq_enable = data_write && (data_index == WORD_IRQ_EN);
  assign write_snapshot   = data_write && (data_index == WORD_SNAPSHOT);

  // Shadow configuration
  xpic_clock_gate u_ctrl_gate (
    .clk         (hclk),
    .enable      (write_ctrl),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge hresetn) begin
    if (!hresetn) begin
      config_enable <= 1'b0;
    end else begin
      config_enable <= ahb_hwdata[0];
    end
  end

  xpic_clock_gate u_first_gate (
    .clk         (hclk),
    .enable      (write_first),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk or negedge hresetn) begin
    if (!hresetn) begin
      config_first <= 11'd0;
    end else begin
      config_first <= ahb_hwdata[10:0];
    end
  end

  xpic_clock_gate u_period_gate (
    .clk         (hclk),
    .enable      (write_period),
    .test_enable (scan_en),
    .gclk        (period_clk)
  );

  always_ff @(posedge period_clk or negedge hresetn) begin
    if (!hresetn) begin
      config_period <= 12'h800;
    end else begin
      config_period <= ahb_hwdata[11:0];
    end
  end

  xpic_clock_gate u_field_gate (
    .clk         (hclk),
    .enable      (write_field),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk or negedge hresetn) begin
    if (!hresetn) begin
      config_field <= 10'h020;
    end else begin
      config_field <= ahb_hwdata[9:0];
    end
  end

  xpic_clock_gate u_code_gate (
    .clk         (hclk),
    .enable      (write_code),
    .test_enable (scan_en),
    .gclk        (code_clk)
  );

  always_ff @(posedge code_clk or negedge hresetn) begin
    if (!hresetn) begin
      config_code_log2 <= 4'h5;
      config_code_x    <= 8'h00;
      config_code_y    <= 8'h01;
    end else begin
      config_code_log2 <= ahb_hwdata[3:0];
      config_code_x    <= ahb_hwdata[15:8];
      config_code_y    <= ahb_hwdata[23:16];
    end
  end

  xpic_clock_gate u_gain_gate (
    .clk         (hclk),
    .enable      (write_gain),
    .test_enable (scan_en),
    .gclk        (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge hresetn) begin
    if (!hresetn) begin
      config_gain_mant  <= 16'h8000;
      config_gain_shift <= 5'h11;
    end else begin
      config_gain_mant  <= ahb_hwdata[15:0];
      config_gain_shift <= ahb_hwdata[20:16];
    end
  end

  xpic_clock_gate u_step_gate (
    .clk         (hclk),
    .enable      (write_step),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge hresetn) begin
    if (!hresetn) begin
      config_step_recip <= 24'h002000;
    end else begin
      config_step_recip <= ahb_hwdata[23:0];
    end
  end

  xpic_clock_gate u_floor_gate (
    .clk         (hclk),
    .enable      (write_floor),
    .test_enable (scan_en),
    .gclk        (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge hresetn) begin
    if (!hresetn) begin
      config_floor_mant <= 16'h0000;
      config_floor_exp  <= 8'h00;
    end else begin
      config_floor_mant <= ahb_hwdata[15:0];
      config_floor_exp  <= ahb_hwdata[23:16];
    end
  end

  assign shadow = '{
    enable:     config_enable,
    first:      config_first,
    period:     config_period,
    field:      config_field,
    code_log2:  config_code_log2,
    code_x:     config_code_x,
    code_y:     config_code_y,
    gain_mant:  config_gain_mant,
    gain_shift: config_gain_shift,
    step_recip: config_step_recip,
    floor_mant: config_floor_mant,
    floor_exp:  config_floor_exp
  };

  // Commit request
  xpic_clock_gate u_commit_gate (
    .clk         (hclk),
    .enable      (write_commit),
    .test_enable (scan_en),
    .gclk        (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge hresetn) begin
    if (!hresetn) begin
      commit_flag <= 1'b0;
      clear_mask  <= 4'd0;
    end else begin
      commit_flag <= ahb_hwdata[0];
      clear_mask  <= ahb_hwdata[11:8];
    end
  end

  // Every COMMIT write runs the handshake, so that the address phase can
  // decide busy without the write data
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_start <= 1'b0;
      snap_start   <= 1'b0;
    end else begin
      commit_start <= write_commit;
      snap_start   <= write_snapshot & ahb_hwdata[0];
    end
  end

  // Interrupt and LOST
  xpic_clock_gate u_irq_enable_gate (
    .clk         (hclk),
    .enable      (write_irq_enable),
    .test_enable (scan_en),
    .gclk        (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= 4'd0;
    end else begin
      irq_enable <= ahb_hwdata[3:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq  <= 1'b0;
      lost <= 1'b0;
    end else begin
      irq  <= |(status_sync[3:0] & irq_enable);
      lost <= commit_lost | snap_lost | (lost & ~(write_commit & ahb_hwdata[12]));
    end
  end

  // Readback copies
  xpic_clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (snap_done),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge hresetn) begin
    if (!hresetn) begin
      h_copy      <= '0;
      w_copy      <= '0;
      fields_copy <= 32'd0;
      status_copy <= 8'd0;
    end else begin
      h_copy      <= snap_h;
      w_copy      <= snap_w;
      fields_copy <= snap_fields;
      status_copy <= snap_status;
    end
  end

  // Read data
  assign h_element = h_copy[H_W*data_index[2:0] +: H_W];
  assign w_real    = w_copy[W_W*{data_index[1:0], 1'b0} +: W_W];
  assign w_imag    = w_copy[W_W*{data_index[1:0], 1'b1} +: W_W];

  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_read) begin
      case (data_index) inside
        WORD_ID:          ahb_hrdata = ID_VALUE;
        WORD_PARAMS:      ahb_hrdata = 32'(LANES);
        WORD_CTRL:        ahb_hrdata = {31'd0, config_enable};
        WORD_FIRST:       ahb_hrdata = {21'd0, config_first};
        WORD_PERIOD:      ahb_hrdata = {20'd0, config_period};
        WORD_FIELD:       ahb_hrdata = {22'd0, config_field};
        WORD_CODE:        ahb_hrdata = {8'd0, config_code_y, config_code_x, 4'd0, config_code_log2};
        WORD_GAIN:        ahb_hrdata = {11'd0, config_gain_shift, config_gain_mant};
        WORD_STEP:        ahb_hrdata = {8'd0, config_step_recip};
        WORD_FLOOR:       ahb_hrdata = {8'd0, config_floor_exp, config_floor_mant};
        WORD_STATUS:      ahb_hrdata = {21'd0, lost, snapshot_pending, commit_pending, 1'b0, status_sync};
        WORD_IRQ_EN:      ahb_hrdata = {28'd0, irq_enable};
        [WORD_EST_H11:WORD_EST_H22I]:
                          ahb_hrdata = {{(32-H_W){h_element[H_W-1]}}, h_element};
        // Only the imaginary part ends the word, so bits 15:14 read zero
        [WORD_INV_W11:WORD_INV_W22]:
                          ahb_hrdata = {{(16-W_W){w_imag[W_W-1]}}, w_imag, {(16-W_W){1'b0}}, w_real};
        WORD_FIELDS:      ahb_hrdata = fields_copy;
        WORD_SNAP_STATUS: ahb_hrdata = {24'd0, status_copy};
        default:          ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
