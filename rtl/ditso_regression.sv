// Regression sums per channel

module ditso_regression #(
  parameter int REG_H = 5,
  parameter int X_SUM_W = 14,
  parameter int XX_SUM_W = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [REG_H-1:0][9:0]       x,
  input  logic [REG_H-1:0][9:0]       y,
  input  logic [1:0]                  row_phase,
  input  logic [1:0]                  column_phase,  // column of x and y
  input  logic                        column_first,
  output logic [2:0][X_SUM_W-1:0]     sum_x,
  output logic [2:0][X_SUM_W-1:0]     sum_y,
  output logic [2:0][XX_SUM_W-1:0]    sum_xx,
  output logic [2:0][XX_SUM_W-1:0]    sum_xy
);

  // Channel index, shared with ditso_slope
  localparam int RED = 0;
  localparam int GREEN = 1;
  localparam int BLUE = 2;

  localparam int HALF = (REG_H - 1) / 2;

  logic [REG_H-1:0][9:0]  x_delayed;
  logic [REG_H-1:0][9:0]  y_delayed;
  logic [REG_H-1:0][14:0] square_low;
  logic [REG_H-1:0][14:0] square_high;
  logic [REG_H-1:0][14:0] cross_low;
  logic [REG_H-1:0][14:0] cross_high;
  logic [3:0][10:0]       group_x;
  logic [3:0][10:0]       group_y;
  logic [3:0][20:0]       group_xx;
  logic [3:0][20:0]       group_xy;
  logic [3:0][10:0]       group_x_sum;
  logic [3:0][10:0]       group_y_sum;
  logic [3:0][20:0]       group_xx_sum;
  logic [3:0][20:0]       group_xy_sum;
  logic [1:0]             rotation;
  logic [1:0]             group_phase;
  logic                   green_odd_groups;
  logic [1:0]             blue_group;
  logic [1:0]             red_group;
  logic                   colour_column;
  logic [2:0][11:0]       column_x;
  logic [2:0][11:0]       column_y;
  logic [2:0][21:0]       column_xx;
  logic [2:0][21:0]       column_xy;
  logic [7:1]             first_delayed;

  // Form partial products
  for (genvar row = 0; row < REG_H; row++) begin : g_product
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_delayed[row] <= '0;
        y_delayed[row] <= '0;
        square_low[row] <= '0;
        square_high[row] <= '0;
        cross_low[row] <= '0;
        cross_high[row] <= '0;
      end else begin
        x_delayed[row] <= x[row];
        y_delayed[row] <= y[row];
        square_low[row] <= x[row] * x[row][4:0];
        square_high[row] <= x[row] * x[row][9:5];
        cross_low[row] <= x[row] * y[row][4:0];
        cross_high[row] <= x[row] * y[row][9:5];
      end
    end
  end

  // Add rows of one mosaic phase
  always_comb begin
    group_x = '0;
    group_y = '0;
    group_xx = '0;
    group_xy = '0;
    for (int row = 0; row < REG_H; row++) begin
      group_x[(row + 1) % 4] += x_delayed[row];
      group_y[(row + 1) % 4] += y_delayed[row];
      group_xx[(row + 1) % 4] += square_low[row] + (square_high[row] << 5);
      group_xy[(row + 1) % 4] += cross_low[row] + (cross_high[row] << 5);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_x_sum <= '0;
      group_y_sum <= '0;
      group_xx_sum <= '0;
      group_xy_sum <= '0;
    end else begin
      group_x_sum <= group_x;
      group_y_sum <= group_y;
      group_xx_sum <= group_xx;
      group_xy_sum <= group_xy;
    end
  end

  // Map groups to channels
  // Group g holds the rows of phase (row_phase - HALF - 1 + g) mod 4. The column phase here is
  // the input phase minus two, because the phase advances by one every cycle.
  assign rotation = 2'(HALF + 1) - row_phase;
  assign group_phase = column_phase - 2'd2;
  assign green_odd_groups = rotation[0] ^ !group_phase[0];
  assign colour_column = !group_phase[0];
  assign blue_group = rotation + group_phase;
  assign red_group = rotation + group_phase + 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_x <= '0;
      column_y <= '0;
      column_xx <= '0;
      column_xy <= '0;
    end else begin
      column_x[GREEN] <= (green_odd_groups ? group_x_sum[1] : group_x_sum[0])
                       + (green_odd_groups ? group_x_sum[3] : group_x_sum[2]);
      column_y[GREEN] <= (green_odd_groups ? group_y_sum[1] : group_y_sum[0])
                       + (green_odd_groups ? group_y_sum[3] : group_y_sum[2]);
      column_xx[GREEN] <= (green_odd_groups ? group_xx_sum[1] : group_xx_sum[0])
                        + (green_odd_groups ? group_xx_sum[3] : group_xx_sum[2]);
      column_xy[GREEN] <= (green_odd_groups ? group_xy_sum[1] : group_xy_sum[0])
                        + (green_odd_groups ? group_xy_sum[3] : group_xy_sum[2]);
      column_x[BLUE] <= colour_column ? group_x_sum[blue_group] : '0;
      column_y[BLUE] <= colour_column ? group_y_sum[blue_group] : '0;
      column_xx[BLUE] <= colour_column ? group_xx_sum[blue_group] : '0;
      column_xy[BLUE] <= colour_column ? group_xy_sum[blue_group] : '0;
      column_x[RED] <= colour_column ? group_x_sum[red_group] : '0;
      column_y[RED] <= colour_column ? group_y_sum[red_group] : '0;
      column_xx[RED] <= colour_column ? group_xx_sum[red_group] : '0;
      column_xy[RED] <= colour_column ? group_xy_sum[red_group] : '0;
    end
  end

  // Mark columns 0 to 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delayed <= '0;
    end else begin
      first_delayed <= {first_delayed[6:1], column_first};
    end
  end

  // Slide over five columns
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    localparam int COLUMN_X_W = (channel == GREEN) ? 12 : 11;
    localparam int COLUMN_XX_W = (channel == GREEN) ? 22 : 21;

    ditso_sliding_sum #(.COLUMN_W(COLUMN_X_W), .SUM_W(X_SUM_W)) u_sum_x (
      .clk        (clk),
      .rst_n      (rst_n),
      .column_sum (column_x[channel][COLUMN_X_W-1:0]),
      .position   (first_delayed[7:3]),
      .sum        (sum_x[channel])
    );

    ditso_sliding_sum #(.COLUMN_W(COLUMN_X_W), .SUM_W(X_SUM_W)) u_sum_y (
      .clk        (clk),
      .rst_n      (rst_n),
      .column_sum (column_y[channel][COLUMN_X_W-1:0]),
      .position   (first_delayed[7:3]),
      .sum        (sum_y[channel])
    );

    ditso_sliding_sum #(.COLUMN_W(COLUMN_XX_W), .SUM_W(XX_SUM_W)) u_sum_xx (
      .clk        (clk),
      .rst_n      (rst_n),
      .column_sum (column_xx[channel][COLUMN_XX_W-1:0]),
      .position   (first_delayed[7:3]),
      .sum        (sum_xx[channel])
    );

    ditso_sliding_sum #(.COLUMN_W(COLUMN_XX_W), .SUM_W(XX_SUM_W)) u_sum_xy (
      .clk        (clk),
      .rst_n      (rst_n),
      .column_sum (column_xy[channel][COLUMN_XX_W-1:0]),
      .position   (first_delayed[7:3]),
      .sum        (sum_xy[channel])
    );
  end

endmodule
