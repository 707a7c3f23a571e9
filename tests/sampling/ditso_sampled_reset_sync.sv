// Sampling model of the sampled reset synchronizer

package ditso_sampling;

  realtime last_edge = -1.0;
  logic    last_sample;

endpackage

module ditso_sampled_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  localparam realtime WINDOW = 1ns;

  string       path = $sformatf("%m");
  logic        stage1;
  logic        stage2;
  logic        settled;
  logic        before_change;
  realtime     changed_at = -1.0e9;
  int unsigned state = 1;
  int          ambiguous = 0;
  int          took_old = 0;
  int          disagreements = 0;

  // Seed each instance from the seed plusarg and its own path
  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("sample_seed=%d", seed));
    state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int i = 0; i < path.len(); i++) state = (state ^ 32'(path[i])) * 32'h0100_0193;
    if (state == 0) state = 1;
  end

  // Note the value before every change of the input
  always @(rst_in_n) begin
    before_change = settled;
    settled = rst_in_n;
    changed_at = $realtime;
  end

  // Take the old or the new value at random when the input changed within the window before the edge
  // Instances on one clock that both see an ambiguous edge compare their samples through the package, so that a
  // run can show that the synchronizers resolved one edge differently.
  always @(posedge clk) begin
    logic sample;
    sample = rst_in_n;
    if ($realtime - changed_at < WINDOW && before_change !== rst_in_n && !$isunknown(before_change)) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      ambiguous++;
      if (state[7]) begin
        sample = before_change;
        took_old++;
      end
      if (ditso_sampling::last_edge == $realtime && ditso_sampling::last_sample !== sample) disagreements++;
      ditso_sampling::last_edge = $realtime;
      ditso_sampling::last_sample = sample;
      $display("sampling: %s took %0b at %.3f ns, %.3f ns after the input changed", path, sample, $realtime,
               $realtime - changed_at);
    end
    stage1 <= sample;
    stage2 <= stage1;
  end

  // Bypass in test mode as the RTL does
  assign rst_out_n = test_mode ? rst_in_n : stage2;

  final $display("sampling: %s: %0d ambiguous samples, %0d took the old value, %0d disagreed with the other synchronizer",
                 path, ambiguous, took_old, disagreements);

endmodule
