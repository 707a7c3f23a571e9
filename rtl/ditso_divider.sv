// Slope divider and clamp

module ditso_divider #(
  parameter int DEN_W = 28
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [DEN_W:0]   numerator,
  input  logic [DEN_W-1:0] denominator,
  input  logic [9:0]       limit_low,     // limits of the quotient in the clamp stage
  input  logic [9:0]       limit_high,
  output logic [9:0]       slope
);

  logic             not_positive;
  logic             take_low [11];
  logic             take_high [11];
  logic [DEN_W-1:0] remainder [11];
  logic [DEN_W-1:0] divisor [11];
  logic [9:0]       quotient [1:10];
  logic             below_low;
  logic             above_high;
  logic             limits_crossed;

  // Sort out the special cases
  assign not_positive = numerator[DEN_W] || (numerator == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_low[0] <= 1'b0;
      take_high[0] <= 1'b0;
      remainder[0] <= '0;
      divisor[0] <= '0;
    end else begin
      take_low[0] <= not_positive || (denominator == '0);
      take_high[0] <= !not_positive && (numerator[DEN_W-1:0] >= denominator);
      remainder[0] <= numerator[DEN_W-1:0];
      divisor[0] <= denominator;
    end
  end

  // Restore one bit per stage
  for (genvar stage = 1; stage <= 10; stage++) begin : g_stage
    logic [DEN_W+1:0] trial;
    logic             fits;
    logic [9:0]       quotient_before;

    if (stage == 1) begin : g_first
      assign quotient_before = '0;
    end else begin : g_next
      assign quotient_before = quotient[stage-1];
    end

    assign trial = {1'b0, remainder[stage-1], 1'b0} - {2'b00, divisor[stage-1]};
    assign fits = !trial[DEN_W+1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take_low[stage] <= 1'b0;
        take_high[stage] <= 1'b0;
        remainder[stage] <= '0;
        divisor[stage] <= '0;
        quotient[stage] <= '0;
      end else begin
        take_low[stage] <= take_low[stage-1];
        take_high[stage] <= take_high[stage-1];
        remainder[stage] <= fits ? trial[DEN_W-1:0] : {remainder[stage-1][DEN_W-2:0], 1'b0};
        divisor[stage] <= divisor[stage-1];
        quotient[stage] <= {quotient_before[8:0], fits};
      end
    end
  end

  // Clamp to the channel limits
  assign below_low = quotient[10] < limit_low;
  assign above_high = quotient[10] > limit_high;
  assign limits_crossed = limit_low > limit_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope <= '0;
    end else if (take_low[10]) begin
      slope <= limit_low;
    end else if (take_high[10]) begin
      slope <= limit_high;
    end else if (below_low) begin
      slope <= limits_crossed ? limit_high : limit_low;
    end else begin
      slope <= above_high ? limit_high : quotient[10];
    end
  end

endmodule
