// ----------------------------------------------------------------------------
// liq_reg_port.sv
// Register handshake front end and clock crossing
// ----------------------------------------------------------------------------

module liq_reg_port (
  input  logic        scan_en,

  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request_level;
  logic        ack_level;
  logic [31:0] read_hold;

  // ==========================================================================
  // Front end (reg_clk)
  // ==========================================================================

  logic        pending;
  logic        ack_sync;
  logic        ack_seen;
  logic        core_in_reset;
  logic        stale;
  logic        replay;
  logic        ack_fresh;
  logic        idle;
  logic        capture;
  logic        raise;
  logic        answer;
  logic        drop;
  logic        finish;
  logic        bundle_clk;
  logic        rdata_clk;

  // Core reset seen from reg_clk
  liq_reset_sync core_reset_view (
    .clk         (reg_clk),
    .rst_n_async (rst_n),
    .rst         (core_in_reset)
  );

  // An acknowledge that a core reset cuts short can still reach ack_seen
  // after the core has cleared ack_level. From the reset on, ack_seen counts
  // only once it has been seen low with the core running again.
  always_ff @(posedge reg_clk) begin
    stale <= core_in_reset | (stale & ack_seen);
  end

  assign ack_fresh = ack_seen & ~stale & ~core_in_reset;

  // Handshake steps
  // An access still open when the core reset is seen keeps its request
  // level until the core has performed it again, because the reset undid
  // any earlier write.
  assign idle    = ~pending & ~request_level & ~reg_ack;
  assign capture = ~reg_rst & idle & reg_req;
  assign raise   = pending & ~ack_seen;
  assign answer  = request_level & ~reg_ack & ack_fresh;
  assign drop    = request_level & reg_ack & ~reg_req & ~replay & ~core_in_reset;
  assign finish  = ~request_level & reg_ack & ~ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      pending       <= 1'b0;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      replay        <= 1'b0;
    end
    else begin
      pending       <= capture | (pending & ~raise);
      request_level <= raise | (request_level & ~drop);
      reg_ack       <= answer | (reg_ack & ~finish);
      replay        <= (core_in_reset & request_level) | (replay & ~ack_fresh);
    end
  end

  // Request bundle
  // The bundle has no reset and its gate stays shut during reg_rst. An
  // abandoned request may still be crossing, and the core must then perform
  // it with the original address and data.
  liq_clock_gate bundle_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    access_we    <= reg_we;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // Acknowledge crossing
  // One flop after the synchronizer keeps the held read data stable for two
  // reg_clk cycles before reg_rdata samples it.
  liq_sync ack_synchronizer (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    ack_seen <= ack_sync;
  end

  // Read data
  liq_clock_gate rdata_gate (
    .clk         (reg_clk),
    .enable      (reg_rst | answer | finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_hold & {32{answer & ~reg_rst}};
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  logic request_sync;
  logic performed;
  logic hold_clk;

  liq_sync request_synchronizer (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // Access and acknowledge
  // performed is cleared by reset, so a request still raised when the core
  // leaves reset is performed again.
  assign access_valid = request_sync & ~performed & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      performed <= 1'b0;
      ack_level <= 1'b0;
    end
    else begin
      performed <= request_sync;
      ack_level <= request_sync & performed;
    end
  end

  // Read hold
  liq_clock_gate hold_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= access_rdata;
  end

endmodule
