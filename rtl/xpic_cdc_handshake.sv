// ===========================================================================
// xpic_cdc_handshake.sv : four-phase request and acknowledge crossing
// ===========================================================================

module xpic_cdc_handshake (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_start,
  input  logic src_abort,
  output logic src_busy,
  output logic src_done,
  output logic src_lost,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_take
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic start_accept;

  // Request
  assign start_accept = src_start & ~src_busy;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_abort) begin
      request <= 1'b0;
    end else if (start_accept) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Destination side
  xpic_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign dst_take = request_sync & ~acknowledge;

  // Acknowledge back to the source
  xpic_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Source status
  // The request falls one cycle after the acknowledge is seen, so both
  // pulses last exactly one cycle. An abort wins over an acknowledge seen in
  // the same cycle, which may be one that the destination's reset has
  // already cleared, and a start that meets an abort is reported lost.
  assign src_busy = request | acknowledge_sync;
  assign src_done = request & acknowledge_sync & ~src_abort;
  assign src_lost = src_abort & (request | start_accept);

  // Protocol check
  always_ff @(posedge src_clk) begin
    if (src_rst_n && $past(src_rst_n) && $past(request && !acknowledge_sync && !src_abort)) begin
      assert (request !== 1'b0)
        else $error("request fell before the acknowledge");
    end
  end

endmodule
