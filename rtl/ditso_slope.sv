// Slope numerator and denominator

module ditso_slope #(
  parameter int REG_H = 5,
  parameter int X_SUM_W = 14,
  parameter int XX_SUM_W = 24,
  parameter int DEN_W = 28
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0][X_SUM_W-1:0]    sum_x,
  input  logic [2:0][X_SUM_W-1:0]    sum_y,
  input  logic [2:0][XX_SUM_W-1:0]   sum_xx,
  input  logic [2:0][XX_SUM_W-1:0]   sum_xy,
  input  logic [1:0]                 row_phase,
  input  logic [1:0]                 column_phase,  // centre of the sums in the next cycle
  output logic [DEN_W:0]             numerator,
  output logic [DEN_W-1:0]           denominator
);

  // Channel index, shared with ditso_regression
  localparam int RED = 0;
  localparam int GREEN = 1;
  localparam int BLUE = 2;

  // Sites in the window by centre class
  localparam int COUNT_W = (REG_H == 7) ? 5 : 4;
  localparam int COUNT_AT_G = (REG_H == 7) ? 17 : 13;
  localparam int COUNT_AT_I = (REG_H == 7) ? 4 : 2;
  localparam int COUNT_AT_B = 5;
  localparam int COUNT_AT_W = 4;

  localparam int PART = 5;
  localparam int HIGH_W = X_SUM_W - 2 * PART;

  logic [2:0]                  channel;
  logic                        blue_site;
  logic [COUNT_W-1:0]          count;
  logic [X_SUM_W-1:0]          x;
  logic [X_SUM_W-1:0]          y;
  logic [XX_SUM_W-1:0]         xx;
  logic [XX_SUM_W-1:0]         xy;
  logic [X_SUM_W+PART-1:0]     cross_low;
  logic [X_SUM_W+PART-1:0]     cross_middle;
  logic [X_SUM_W+HIGH_W-1:0]   cross_high;
  logic [X_SUM_W+PART-1:0]     square_low;
  logic [X_SUM_W+PART-1:0]     square_middle;
  logic [X_SUM_W+HIGH_W-1:0]   square_high;
  logic [XX_SUM_W+1:0]         weighted_xy_low;
  logic [XX_SUM_W+COUNT_W-3:0] weighted_xy_high;
  logic [XX_SUM_W+1:0]         weighted_xx_low;
  logic [XX_SUM_W+COUNT_W-3:0] weighted_xx_high;
  logic [DEN_W-1:0]            cross_term;
  logic [DEN_W-1:0]            square_term;
  logic [DEN_W-1:0]            weighted_xy;
  logic [DEN_W-1:0]            weighted_xx;

  // Decode the centre class a cycle ahead
  // The one-hot select fans out to every bit of the sums, so it comes straight from a register. The site count
  // is decoded from the select and one bit for the blue classes, because a count register of its own would
  // repeat bits of the select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      blue_site <= 1'b0;
    end else if (row_phase[0] != column_phase[0]) begin
      channel <= 3'b1 << GREEN;
      blue_site <= 1'b0;
    end else if (row_phase[0]) begin
      channel <= 3'b1 << RED;
      blue_site <= 1'b0;
    end else begin
      channel <= 3'b1 << BLUE;
      blue_site <= (row_phase[1] == column_phase[1]);
    end
  end

  always_comb begin
    if (channel[GREEN]) begin
      count = COUNT_W'(COUNT_AT_G);
    end else if (channel[RED]) begin
      count = COUNT_W'(COUNT_AT_I);
    end else if (blue_site) begin
      count = COUNT_W'(COUNT_AT_B);
    end else begin
      count = COUNT_W'(COUNT_AT_W);
    end
  end

  always_comb begin
    x = '0;
    y = '0;
    xx = '0;
    xy = '0;
    for (int index = 0; index < 3; index++) begin
      x |= channel[index] ? sum_x[index] : '0;
      y |= channel[index] ? sum_y[index] : '0;
      xx |= channel[index] ? sum_xx[index] : '0;
      xy |= channel[index] ? sum_xy[index] : '0;
    end
  end

  // Form partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_low <= '0;
      cross_middle <= '0;
      cross_high <= '0;
      square_low <= '0;
      square_middle <= '0;
      square_high <= '0;
      weighted_xy_low <= '0;
      weighted_xy_high <= '0;
      weighted_xx_low <= '0;
      weighted_xx_high <= '0;
    end else begin
      cross_low <= x * y[PART-1:0];
      cross_middle <= x * y[2*PART-1:PART];
      cross_high <= x * y[X_SUM_W-1:2*PART];
      square_low <= x * x[PART-1:0];
      square_middle <= x * x[2*PART-1:PART];
      square_high <= x * x[X_SUM_W-1:2*PART];
      weighted_xy_low <= xy * count[1:0];
      weighted_xy_high <= xy * count[COUNT_W-1:2];
      weighted_xx_low <= xx * count[1:0];
      weighted_xx_high <= xx * count[COUNT_W-1:2];
    end
  end

  // Add partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_term <= '0;
      square_term <= '0;
      weighted_xy <= '0;
      weighted_xx <= '0;
    end else begin
      cross_term <= cross_low + (cross_middle << PART) + (cross_high << (2 * PART));
      square_term <= square_low + (square_middle << PART) + (square_high << (2 * PART));
      weighted_xy <= weighted_xy_low + (weighted_xy_high << 2);
      weighted_xx <= weighted_xx_low + (weighted_xx_high << 2);
    end
  end

  // Subtract
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
      denominator <= '0;
    end else begin
      numerator <= {1'b0, weighted_xy} - {1'b0, cross_term};
      denominator <= weighted_xx - square_term;
    end
  end

endmodule
