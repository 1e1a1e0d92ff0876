// ===========================================================================
// tracker_tb.sv : super-frame tracker against model vectors
// ===========================================================================

module tracker_tb;
  import xpic_pkg::*;

  localparam int MAX_REPORTS = 20;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic                  in_valid;
  logic                  in_sosf;
  logic                  cfg_take;
  cfg_t                  cfg_copy;
  logic                  cfg_flag;
  logic                  fabric_reset;
  logic                  buffer_empty;
  logic                  accept;
  logic                  pilot;
  logic                  field_first;
  logic                  field_last;
  logic [LANES-1:0]      chip_x_neg;
  logic [LANES-1:0]      chip_y_neg;
  logic [15:0]           field_gain_mant;
  logic [4:0]            field_gain_shift;
  logic [15:0]           field_floor_mant;
  logic [7:0]            field_floor_exp;
  logic                  seg_push;
  seg_t                  seg;
  logic                  sosf_push;
  logic [BEAT_IDX_W-1:0] sosf_beat;
  logic [BEAT_IDX_W-1:0] beat_index;
  logic                  active;
  logic                  pending;
  logic                  gap_event;
  logic                  discard_event;

  always #5 clk = ~clk;

  xpic_sf_tracker dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_sosf          (in_sosf),
    .cfg_take         (cfg_take),
    .cfg_copy         (cfg_copy),
    .cfg_flag         (cfg_flag),
    .fabric_reset     (fabric_reset),
    .buffer_empty     (buffer_empty),
    .accept           (accept),
    .pilot            (pilot),
    .field_first      (field_first),
    .field_last       (field_last),
    .chip_x_neg       (chip_x_neg),
    .chip_y_neg       (chip_y_neg),
    .field_gain_mant  (field_gain_mant),
    .field_gain_shift (field_gain_shift),
    .field_floor_mant (field_floor_mant),
    .field_floor_exp  (field_floor_exp),
    .seg_push         (seg_push),
    .seg              (seg),
    .sosf_push        (sosf_push),
    .sosf_beat        (sosf_beat),
    .beat_index       (beat_index),
    .active           (active),
    .pending          (pending),
    .gap_event        (gap_event),
    .discard_event    (discard_event)
  );

  // Vector fields
  logic             v_rst;
  logic             v_valid;
  logic             v_sosf;
  logic             v_take;
  logic             v_flag;
  logic [122:0]     v_cfg;
  logic             v_freset;
  logic             v_empty;
  logic             e_accept;
  logic             e_pilot;
  logic             e_first;
  logic             e_last;
  logic [LANES-1:0] e_chip_x;
  logic [LANES-1:0] e_chip_y;
  logic [11:0]      e_index;
  logic             e_push;
  logic [44:0]      e_seg;
  logic             e_sosf;
  logic             e_gap;
  logic             e_discard;
  logic             e_active;
  logic             e_pending;
  logic             e_check;
  logic [44:0]      e_params;

  int errors = 0;
  int checks = 0;
  int cycle  = 0;
  int pushes = 0;

  task automatic expect_equal(string name, logic [127:0] got, logic [127:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("tracker_tb: cycle %0d %s got %h expected %h", cycle, name, got, want);
      end
    end
  endtask

  initial begin
    string path;
    int    fd;
    int    fields;

    // Released until the first vector, so that reset has a falling edge
    rst_n        = 1'b1;
    in_valid     = 1'b0;
    in_sosf      = 1'b0;
    cfg_take     = 1'b0;
    cfg_copy     = '0;
    cfg_flag     = 1'b0;
    fabric_reset = 1'b0;
    buffer_empty = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tracker_tb: +vectors=FILE is required");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "tracker_tb: cannot open %s", path);
    end

    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       v_rst, v_valid, v_sosf, v_take, v_flag, v_cfg, v_freset, v_empty,
                       e_accept, e_pilot, e_first, e_last, e_chip_x, e_chip_y, e_index,
                       e_push, e_seg, e_sosf, e_gap, e_discard, e_active, e_pending,
                       e_check, e_params);
      if (fields <= 0) begin
        break;
      end
      if (fields != 24) begin
        $fatal(1, "tracker_tb: line %0d has %0d fields", cycle + 1, fields);
      end

      // Drive after the edge
      @(posedge clk);
      #1;
      rst_n        = ~v_rst;
      in_valid     = v_valid;
      in_sosf      = v_sosf;
      cfg_take     = v_take;
      cfg_copy     = v_cfg;
      cfg_flag     = v_flag;
      fabric_reset = v_freset;
      buffer_empty = v_empty;

      // Compare before the next edge
      @(negedge clk);
      if (!v_rst) begin
        expect_equal("accept", 128'(accept), 128'(e_accept));
        expect_equal("pilot", 128'(pilot), 128'(e_pilot));
        expect_equal("field_first", 128'(field_first), 128'(e_first));
        expect_equal("field_last", 128'(field_last), 128'(e_last));
        expect_equal("seg_push", 128'(seg_push), 128'(e_push));
        expect_equal("sosf_push", 128'(sosf_push), 128'(e_sosf));
        expect_equal("gap_event", 128'(gap_event), 128'(e_gap));
        expect_equal("discard_event", 128'(discard_event), 128'(e_discard));
        expect_equal("active", 128'(active), 128'(e_active));
        expect_equal("pending", 128'(pending), 128'(e_pending));
        if (e_accept) begin
          expect_equal("beat_index", 128'(beat_index), 128'(e_index));
        end
        if (e_accept && e_pilot) begin
          expect_equal("chip_x_neg", 128'(chip_x_neg), 128'(e_chip_x));
          expect_equal("chip_y_neg", 128'(chip_y_neg), 128'(e_chip_y));
        end
        if (e_sosf) begin
          expect_equal("sosf_beat", 128'(sosf_beat), 128'(e_index));
        end
        if (e_push) begin
          pushes++;
          expect_equal("seg", 128'(seg), 128'(e_seg));
        end
        if (e_check) begin
          expect_equal("field params",
                       128'({field_gain_mant, field_gain_shift, field_floor_mant, field_floor_exp}),
                       128'(e_params));
        end
      end
      cycle++;
    end
    $fclose(fd);

    if (cycle == 0 || pushes == 0) begin
      $fatal(1, "tracker_tb: no vectors checked");
    end
    $display("tracker_tb: %0d cycles, %0d checks, %0d descriptors, %0d errors",
             cycle, checks, pushes, errors);
    if (errors != 0) begin
      $fatal(1, "tracker_tb: FAIL");
    end
    $display("tracker_tb: PASS");
    $finish;
  end

endmodule
