// Register delay line

module ditso_delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stages [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        stages[stage] <= '0;
      end
    end else begin
      stages[0] <= d;
      for (int stage = 1; stage < DEPTH; stage++) begin
        stages[stage] <= stages[stage-1];
      end
    end
  end

  assign q = stages[DEPTH-1];

endmodule
