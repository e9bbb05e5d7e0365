// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Simulation model of the 128 x 64 register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Registered read
  // A read of the word written at the same edge returns 'x, because the
  // macro gives no read-during-write guarantee. Valid only with rclk on wclk.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end
    else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
    else begin
      rdata_out <= 'x;
    end
  end

endmodule
