// ===========================================================================
// corr_tb.sv : four correlation engines against model vectors
// ===========================================================================

module corr_tb;
  import xpic_pkg::*;

  localparam int MAX_REPORTS = 20;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   valid;
  logic                   first;
  logic                   last;
  logic [LANES*SYM_W-1:0] x_re;
  logic [LANES*SYM_W-1:0] x_im;
  logic [LANES*SYM_W-1:0] y_re;
  logic [LANES*SYM_W-1:0] y_im;
  logic [LANES-1:0]       chip_x_neg;
  logic [LANES-1:0]       chip_y_neg;
  logic [3:0]             done;
  logic [8*ACC_W-1:0]     acc;

  always #5 clk = ~clk;

  xpic_corr u_h11 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid    (valid),
    .first    (first),
    .last     (last),
    .sym_re   (x_re),
    .sym_im   (x_im),
    .chip_neg (chip_x_neg),
    .done     (done[0]),
    .acc_re   (acc[0*ACC_W +: ACC_W]),
    .acc_im   (acc[1*ACC_W +: ACC_W])
  );

  xpic_corr u_h12 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid    (valid),
    .first    (first),
    .last     (last),
    .sym_re   (x_re),
    .sym_im   (x_im),
    .chip_neg (chip_y_neg),
    .done     (done[1]),
    .acc_re   (acc[2*ACC_W +: ACC_W]),
    .acc_im   (acc[3*ACC_W +: ACC_W])
  );

  xpic_corr u_h21 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid    (valid),
    .first    (first),
    .last     (last),
    .sym_re   (y_re),
    .sym_im   (y_im),
    .chip_neg (chip_x_neg),
    .done     (done[2]),
    .acc_re   (acc[4*ACC_W +: ACC_W]),
    .acc_im   (acc[5*ACC_W +: ACC_W])
  );

  xpic_corr u_h22 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid    (valid),
    .first    (first),
    .last     (last),
    .sym_re   (y_re),
    .sym_im   (y_im),
    .chip_neg (chip_y_neg),
    .done     (done[3]),
    .acc_re   (acc[6*ACC_W +: ACC_W]),
    .acc_im   (acc[7*ACC_W +: ACC_W])
  );

  // Vector fields
  logic               v_valid;
  logic               v_first;
  logic               v_last;
  logic [47:0]        v_x_re;
  logic [47:0]        v_x_im;
  logic [47:0]        v_y_re;
  logic [47:0]        v_y_im;
  logic [3:0]         v_chip_x;
  logic [3:0]         v_chip_y;
  logic               e_done;
  logic               e_check;
  logic [8*ACC_W-1:0] e_acc;

  int errors = 0;
  int checks = 0;
  int fields = 0;
  int cycle  = 0;

  initial begin
    string path;
    int    fd;
    int    count;

    rst_n      = 1'b1;
    valid      = 1'b0;
    first      = 1'b0;
    last       = 1'b0;
    x_re       = '0;
    x_im       = '0;
    y_re       = '0;
    y_im       = '0;
    chip_x_neg = '0;
    chip_y_neg = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "corr_tb: +vectors=FILE is required");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "corr_tb: cannot open %s", path);
    end

    // Reset
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                      v_valid, v_first, v_last, v_x_re, v_x_im, v_y_re, v_y_im,
                      v_chip_x, v_chip_y, e_done, e_check, e_acc);
      if (count <= 0) begin
        break;
      end
      if (count != 12) begin
        $fatal(1, "corr_tb: line %0d has %0d fields", cycle + 1, count);
      end

      @(posedge clk);
      #1;
      valid      = v_valid;
      first      = v_first;
      last       = v_last;
      x_re       = v_x_re;
      x_im       = v_x_im;
      y_re       = v_y_re;
      y_im       = v_y_im;
      chip_x_neg = v_chip_x;
      chip_y_neg = v_chip_y;

      @(negedge clk);
      checks++;
      if (done !== {4{e_done}}) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("corr_tb: cycle %0d done got %b expected %b", cycle, done, e_done);
        end
      end
      if (e_done) begin
        fields++;
      end
      if (e_check) begin
        for (int part = 0; part < 8; part++) begin
          checks++;
          if (acc[part*ACC_W +: ACC_W] !== e_acc[part*ACC_W +: ACC_W]) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
              $display("corr_tb: cycle %0d part %0d got %0d expected %0d", cycle, part,
                       $signed(acc[part*ACC_W +: ACC_W]), $signed(e_acc[part*ACC_W +: ACC_W]));
            end
          end
        end
      end
      cycle++;
    end
    $fclose(fd);

    if (fields == 0) begin
      $fatal(1, "corr_tb: no field checked");
    end
    $display("corr_tb: %0d cycles, %0d fields, %0d checks, %0d errors",
             cycle, fields, checks, errors);
    if (errors != 0) begin
      $fatal(1, "corr_tb: FAIL");
    end
    $display("corr_tb: PASS");
    $finish;
  end

endmodule
