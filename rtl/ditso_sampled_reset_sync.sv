// Sampled reset synchronizer

module ditso_sampled_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Assert and release on the second clock edge
  // Neither stage has an asynchronous reset, so the reset reaches the domain's registers only on clock edges, and a
  // register of another reset that loads from them sees them change only at an edge. The reset port drives the
  // first stage's data input, which the second stage resolves. The clock must run during reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Bypass in test mode so that scan controls the reset
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
