// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v : behavioural latch-based clock gate
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
