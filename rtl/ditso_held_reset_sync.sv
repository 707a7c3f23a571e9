// Held bus reset synchronizer

module ditso_held_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_in_n;
  logic stage1;
  logic stage2;

  // Assert only while both reset ports are asserted
  assign rst_in_n = rst_n | presetn;

  // Assert and release on the second clock edge
  // Neither stage has an asynchronous reset, because a runt on the OR would then reach both stages at once. As a
  // data input it can upset only the first stage, which the second resolves. The clock must run during reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Bypass in test mode so that scan controls the reset
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
