// ----------------------------------------------------------------------------
// liq_reset_sync.sv
// Reset synchronizer with active-high output
// ----------------------------------------------------------------------------

module liq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // Assertion is synchronous too and takes two clk edges, because the kit's
  // scan flops have no reset pin.
  always_ff @(posedge clk) begin
    meta_n <= rst_n_async;
    sync_n <= meta_n;
  end

  assign rst = ~sync_n;

endmodule
