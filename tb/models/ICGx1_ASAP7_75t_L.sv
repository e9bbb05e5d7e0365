// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv
// Behavioural model of the integrated clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
