// Five-column sliding sum

module ditso_sliding_sum #(
  parameter int COLUMN_W = 12,
  parameter int SUM_W = 14
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [COLUMN_W-1:0] column_sum,
  input  logic [4:0]          position,
  output logic [SUM_W-1:0]    sum
);

  logic [5:1][COLUMN_W-1:0] history;
  logic [SUM_W-1:0]         newest;
  logic [SUM_W-1:0]         oldest;
  logic [SUM_W-1:0]         difference;

  // Count columns 1 and 2 twice
  // The second count stands for the mirror images at columns -1 and -2.
  assign newest = (position[1] || position[2]) ? SUM_W'(column_sum) << 1 : SUM_W'(column_sum);

  // Retire the oldest column
  always_comb begin
    if (position[0] || position[1] || position[2]) begin
      oldest = '0;
    end else if (position[3]) begin
      oldest = SUM_W'(history[1]);
    end else if (position[4]) begin
      oldest = SUM_W'(history[3]);
    end else begin
      oldest = SUM_W'(history[5]);
    end
  end

  // Update the sum
  // The change is formed a cycle early to keep the sum loop one adder deep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      difference <= '0;
      sum <= '0;
    end else begin
      history <= {history[4:1], column_sum};
      difference <= newest - oldest;
      sum <= (position[1] ? '0 : sum) + difference;
    end
  end

endmodule
