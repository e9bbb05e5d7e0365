// ----------------------------------------------------------------------------
// liq_sram_2p_128x64.sv
// Two-port 128 x 64 register file wrapper
// ----------------------------------------------------------------------------

module liq_sram_2p_128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // The bit mask is tied high because every write is a whole word.
  fakeregfile_128x64 macro (
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
