// ===========================================================================
// apply_tb.sv : apply lane testbench against model vectors
// ===========================================================================

`timescale 1ns / 1ps

module apply_tb;

  import xpic_pkg::*;

  localparam int PIPELINE = 3;

  typedef struct {
    int                cycle;
    logic [8*W_W-1:0]  coef;
    logic [LANE_W-1:0] sym;
    logic [LANE_W-1:0] result;
    logic              sosf;
  } case_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              valid = 1'b0;
  logic              sosf_in = 1'b0;
  logic [8*W_W-1:0]  coef = '0;
  logic [LANE_W-1:0] sym = '0;
  logic              valid_out;
  logic              sosf_out;
  logic [LANE_W-1:0] sym_out;

  xpic_apply dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .valid     (valid),
    .sosf_in   (sosf_in),
    .coef      (coef),
    .sym       (sym),
    .valid_out (valid_out),
    .sosf_out  (sosf_out),
    .sym_out   (sym_out)
  );

  always #3.125 clk = !clk;

  // The cycle after edge n is cycle n, and an input in cycle n leaves in cycle n + 3
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  case_t cases [$];
  case_t in_flight [$];

  task automatic load_vectors(input string path);
    int    fd;
    int    code;
    int    sosf;
    string tag;
    case_t item;
    bit    finished = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "apply_tb: cannot open %s", path);
    end
    while (!finished) begin
      code = $fscanf(fd, "%s", tag);
      if (code != 1) begin
        $fatal(1, "apply_tb: %s ends without an end line", path);
      end
      if (tag == "end") begin
        finished = 1;
      end else if (tag == "case") begin
        code = $fscanf(fd, "%h %h %h %d", item.coef, item.sym, item.result, sosf);
        if (code != 4) begin
          $fatal(1, "apply_tb: unparsed case line");
        end
        item.sosf = sosf[0];
        cases.push_back(item);
      end else begin
        $fatal(1, "apply_tb: unknown line tag %s", tag);
      end
    end
    $fclose(fd);
    if (cases.size() == 0) begin
      $fatal(1, "apply_tb: no cases in %s", path);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int errors = 0;
  int checked = 0;
  int total = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("apply_tb: ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic observe();
    case_t item;

    if (in_flight.size() != 0 && in_flight[0].cycle + PIPELINE == edge_count) begin
      item = in_flight.pop_front();
      if (valid_out !== 1'b1) begin
        fail("valid_out missing");
      end else begin
        if (sym_out !== item.result) begin
          fail($sformatf("coef %h sym %h gives %h, expected %h", item.coef, item.sym, sym_out,
                         item.result));
        end
        if (sosf_out !== item.sosf) begin
          fail("sosf_out wrong");
        end
        checked++;
      end
    end else if (valid_out !== 1'b0) begin
      fail("valid_out without an input");
    end
  endtask

  initial begin
    string path;
    case_t item;
    int    seed;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "apply_vectors.txt";
    end
    load_vectors(path);
    total = cases.size();
    seed = 1;
    void'($urandom(seed));

    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (cases.size() != 0 || in_flight.size() != 0) begin
      @(negedge clk);
      observe();

      // idle cycles carry random values that must not reach the output
      valid = cases.size() != 0 && $urandom_range(0, 3) != 0;
      if (valid) begin
        item = cases.pop_front();
        item.cycle = edge_count;
        in_flight.push_back(item);
        coef    = item.coef;
        sym     = item.sym;
        sosf_in = item.sosf;
      end else begin
        coef    = (8*W_W)'({$urandom, $urandom, $urandom, $urandom});
        sym     = LANE_W'({$urandom, $urandom});
        sosf_in = 1'($urandom_range(0, 1));
      end
    end
    repeat (4) begin
      @(negedge clk);
      observe();
    end

    $display("apply_tb: %0d of %0d cases checked", checked, total);
    if (errors != 0 || checked != total) begin
      $fatal(1, "apply_tb: FAIL with %0d errors", errors);
    end
    $display("apply_tb: PASS");
    $finish;
  end

endmodule
