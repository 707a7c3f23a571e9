// Datapath from column steps to output ports

module ditso_datapath #(
  parameter int REG_H = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    step_valid,
  input  logic [10:0]             step_col,
  input  logic                    step_gen,
  input  logic [(REG_H+2)*12-1:0] step_pix,
  input  logic                    step_out,
  input  logic [1:0]              step_row_phase,
  input  logic                    step_row_first,
  input  logic                    frame_abort,
  input  logic [10:0]             cfg_width,
  input  logic                    cfg_bypass,
  input  logic [9:0]              cfg_lo_r,
  input  logic [9:0]              cfg_hi_r,
  input  logic [9:0]              cfg_lo_g,
  input  logic [9:0]              cfg_hi_g,
  input  logic [9:0]              cfg_lo_b,
  input  logic [9:0]              cfg_hi_b,
  output logic                    m_valid,
  output logic [23:0]             m_data,
  output logic                    m_user,
  output logic                    m_last
);

  localparam int HALF = (REG_H - 1) / 2;
  localparam int CENTRE = HALF + 1;
  localparam int X_SUM_W = (REG_H == 7) ? 15 : 14;
  localparam int XX_SUM_W = (REG_H == 7) ? 25 : 24;
  localparam int DEN_W = (REG_H == 7) ? 29 : 28;

  // Cycles from the output of the interpolator to the corrector
  localparam int VALUE_DELAY = 19;
  // Cycles from the step of column c + 4 to the output stage, one beat ahead
  // Output pixel c leaves on the ports 24 cycles after the step of column c + 4.
  localparam int VALID_DELAY = 22;

  logic                         line_start;
  logic                         line_clk;
  logic [1:0]                   row_phase;
  logic                         row_first;
  logic [1:0]                   column_phase;
  logic [4:1]                   first_delayed;
  logic [3:0][REG_H+1:0][11:0]  window;
  logic [REG_H-1:0]             row_odd;
  logic [REG_H-1:0][11:0]       ir;
  logic [REG_H-1:0][9:0]        x;
  logic [REG_H-1:0][9:0]        y;
  logic [4:0][11:0]             neighbour_raw;
  logic [4:0][11:0]             neighbour_ir;
  logic [2:0][X_SUM_W-1:0]      sum_x;
  logic [2:0][X_SUM_W-1:0]      sum_y;
  logic [2:0][XX_SUM_W-1:0]     sum_xx;
  logic [2:0][XX_SUM_W-1:0]     sum_xy;
  logic [DEN_W:0]               numerator;
  logic [DEN_W-1:0]             denominator;
  logic [9:0]                   limit_low;
  logic [9:0]                   limit_high;
  logic [9:0]                   slope;
  logic [11:0]                  value;
  logic [9:0]                   ir_scaled;
  logic [11:0]                  ir_centre;
  logic [11:0]                  value_delayed;
  logic [9:0]                   ir_scaled_delayed;
  logic [11:0]                  ir_centre_delayed;
  logic [11:0]                  bayer;
  logic [11:0]                  ir_out;
  logic                         output_step;
  logic                         valid_ahead;

  // Hold the row controls per line
  assign line_start = step_valid && (step_col == '0);

  ditso_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_start),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_phase <= '0;
      row_first <= 1'b0;
    end else begin
      row_phase <= step_row_phase;
      row_first <= step_row_first;
    end
  end

  // Count the column phase
  // The count runs on between lines, and each stage takes its column phase from it at a fixed offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_phase <= '0;
    end else begin
      column_phase <= step_valid ? step_col[1:0] : column_phase + 2'd1;
    end
  end

  // Mark column 0 down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delayed <= '0;
    end else begin
      first_delayed <= {first_delayed[3:1], line_start};
    end
  end

  // Buffer the raw window
  ditso_window #(.REG_H(REG_H)) u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .step_gen (step_gen),
    .step_pix (step_pix),
    .columns  (window)
  );

  // Estimate IR one column behind the newest
  for (genvar row = 0; row < REG_H; row++) begin : g_estimator
    assign row_odd[row] = row_phase[0] ^ 1'((HALF + row) % 2);

    ditso_ir_estimator u_estimator (
      .clk        (clk),
      .rst_n      (rst_n),
      .up_left    (window[2][row]),
      .up         (window[1][row]),
      .up_right   (window[0][row]),
      .left       (window[2][row+1]),
      .centre     (window[1][row+1]),
      .right      (window[0][row+1]),
      .down_left  (window[2][row+2]),
      .down       (window[1][row+2]),
      .down_right (window[0][row+2]),
      .row_odd    (row_odd[row]),
      .column_odd (!column_phase[0]),
      .mirror     (first_delayed[2]),
      .ir         (ir[row])
    );

    assign x[row] = ir[row][11:2];
    assign y[row] = window[3][row+1][11:2];
  end

  // Sum the regression window
  ditso_regression #(
    .REG_H    (REG_H),
    .X_SUM_W  (X_SUM_W),
    .XX_SUM_W (XX_SUM_W)
  ) u_regression (
    .clk          (clk),
    .rst_n        (rst_n),
    .x            (x),
    .y            (y),
    .row_phase    (row_phase),
    .column_phase (column_phase + 2'd1),
    .column_first (first_delayed[4]),
    .sum_x        (sum_x),
    .sum_y        (sum_y),
    .sum_xx       (sum_xx),
    .sum_xy       (sum_xy)
  );

  ditso_slope #(
    .REG_H    (REG_H),
    .X_SUM_W  (X_SUM_W),
    .XX_SUM_W (XX_SUM_W),
    .DEN_W    (DEN_W)
  ) u_slope (
    .clk          (clk),
    .rst_n        (rst_n),
    .sum_x        (sum_x),
    .sum_y        (sum_y),
    .sum_xx       (sum_xx),
    .sum_xy       (sum_xy),
    .row_phase    (row_phase),
    .column_phase (column_phase + 2'd3),
    .numerator    (numerator),
    .denominator  (denominator)
  );

  // Select the limits at the clamp
  always_comb begin
    if (row_phase[0] != column_phase[0]) begin
      limit_low = cfg_lo_g;
      limit_high = cfg_hi_g;
    end else if (row_phase[0]) begin
      limit_low = cfg_lo_r;
      limit_high = cfg_hi_r;
    end else begin
      limit_low = cfg_lo_b;
      limit_high = cfg_hi_b;
    end
  end

  ditso_divider #(.DEN_W(DEN_W)) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .numerator   (numerator),
    .denominator (denominator),
    .limit_low   (limit_low),
    .limit_high  (limit_high),
    .slope       (slope)
  );

  // Interpolate and wait for the slope
  for (genvar row = 0; row < 5; row++) begin : g_neighbour
    assign neighbour_raw[row] = window[3][CENTRE-2+row];
    assign neighbour_ir[row] = ir[CENTRE-3+row];
  end

  ditso_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .raw          (neighbour_raw),
    .ir           (neighbour_ir),
    .row_phase    (row_phase),
    .column_phase (column_phase + 2'd1),
    .column_first (first_delayed[4]),
    .bypass       (cfg_bypass),
    .value        (value),
    .ir_scaled    (ir_scaled),
    .ir_centre    (ir_centre)
  );

  ditso_delay_line #(.WIDTH(34), .DEPTH(VALUE_DELAY)) u_value_delay (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({value, ir_scaled, ir_centre}),
    .q     ({value_delayed, ir_scaled_delayed, ir_centre_delayed})
  );

  ditso_corrector u_corrector (
    .clk       (clk),
    .rst_n     (rst_n),
    .slope     (slope),
    .value     (value_delayed),
    .ir_scaled (ir_scaled_delayed),
    .ir        (ir_centre_delayed),
    .bayer     (bayer),
    .ir_out    (ir_out)
  );

  // Time the output beats
  assign output_step = step_valid && step_out && (step_col >= 11'd4);

  ditso_delay_line #(.WIDTH(1), .DEPTH(VALID_DELAY)) u_valid_delay (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (output_step),
    .q     (valid_ahead)
  );

  ditso_output_stage u_output_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid_ahead (valid_ahead),
    .row_first   (row_first),
    .abort       (frame_abort),
    .bayer       (bayer),
    .ir          (ir_out),
    .m_valid     (m_valid),
    .m_data      (m_data),
    .m_user      (m_user),
    .m_last      (m_last)
  );

endmodule
