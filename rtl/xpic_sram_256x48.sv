// ===========================================================================
// xpic_sram_256x48.sv : wrapper of the 256x48 single-port SRAM
// ===========================================================================

module xpic_sram_256x48 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout
);

  // Read enable is tied high, so every write is a write-through and returns
  // the written word at A_DOUT. The buffer takes that copy when the word is
  // due for its prefetch, and ignores it otherwise.
  //
  // test_mode is constant in functional operation, so the gate on A_MEN is
  // the only cell between the driving registers and the macro pins.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~test_mode),
    .A_WEN       (write),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

endmodule
