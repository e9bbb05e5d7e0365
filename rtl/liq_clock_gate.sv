// ----------------------------------------------------------------------------
// liq_clock_gate.sv
// Integrated clock gate for enabled registers
// ----------------------------------------------------------------------------

module liq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L icg (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
