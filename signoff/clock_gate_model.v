// Simulation model of the kit's integrated clock gate: a latch open while the clock is low, then an AND.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
