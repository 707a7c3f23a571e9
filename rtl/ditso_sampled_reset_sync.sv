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
  // The reset input drives the first stage's data input, so a runt or a glitch on it can upset only the first
  // stage, which the second resolves. Neither stage has an asynchronous reset, so the registers of the domain see
  // the reset change only just after a clock edge, as they see their data. The clock must run during reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Bypass in test mode so that scan controls the reset
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
