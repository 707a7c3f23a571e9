// Clock gate cell for simulation

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enabled;

  // Open the latch while the clock is low
  always_latch if (!CLK) enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
