// Clock gate wrapper

module ditso_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_open;

  // Keep the clock running during reset, so that simulation from any start state
  // applies the reset to gated banks even when the reset net shows no edge
  assign gate_open = enable | ~rst_n;

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (gate_open),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
