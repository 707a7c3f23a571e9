// Neighbour interpolation

module ditso_interpolator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0][11:0] raw,
  input  logic [4:0][11:0] ir,
  input  logic [1:0]       row_phase,
  input  logic [1:0]       column_phase,  // newest column, two right of the centre
  input  logic             column_first,
  input  logic             bypass,
  output logic [11:0]      value,
  output logic [9:0]       ir_scaled,
  output logic [11:0]      ir_centre
);

  logic [23:0]      upper;
  logic [23:0]      lower;
  logic [3:1][23:0] upper_history;
  logic [3:1][23:0] lower_history;
  logic [4:1][23:0] centre_history;
  logic [2:1]       first_delayed;
  logic [1:0]       centre_phase;
  logic             inner_site;
  logic             wrong_red_site;
  logic             north_east;
  logic [23:0]      pair_first;
  logic [23:0]      pair_second;
  logic [23:0]      west;
  logic [12:0]      pair_raw;
  logic [12:0]      pair_ir;
  logic [13:0]      quad_raw;
  logic [13:0]      quad_ir;
  logic [11:0]      raw_estimate;
  logic [11:0]      ir_estimate;

  // Keep the neighbour rows
  // Odd rows interpolate red from rows r-1 and r+1, even rows blue from rows r-2 and r+2.
  assign upper = row_phase[0] ? {ir[1], raw[1]} : {ir[0], raw[0]};
  assign lower = row_phase[0] ? {ir[3], raw[3]} : {ir[4], raw[4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_history <= '0;
      lower_history <= '0;
      centre_history <= '0;
      first_delayed <= '0;
    end else begin
      upper_history <= {upper_history[2:1], upper};
      lower_history <= {lower_history[2:1], lower};
      centre_history <= {centre_history[3:1], ir[2], raw[2]};
      first_delayed <= {first_delayed[1], column_first};
    end
  end

  // Classify the centre
  assign centre_phase = column_phase - 2'd2;
  assign inner_site = row_phase[0] && centre_phase[0];
  assign wrong_red_site = !row_phase[0] && !centre_phase[0] && (row_phase[1] != centre_phase[1]);
  assign north_east = row_phase[1] == centre_phase[1];

  // Average the red pair
  assign pair_first = north_east ? upper_history[1] : upper_history[3];
  assign pair_second = north_east ? lower_history[3] : lower_history[1];
  assign pair_raw = pair_first[11:0] + pair_second[11:0] + 13'd1;
  assign pair_ir = pair_first[23:12] + pair_second[23:12] + 13'd1;

  // Average the blue quadruple
  // At column 0 the column two to the left is the mirror of the one two to the right.
  assign west = first_delayed[2] ? {ir[2], raw[2]} : centre_history[4];
  assign quad_raw = upper_history[2][11:0] + lower_history[2][11:0] + west[11:0] + raw[2] + 14'd2;
  assign quad_ir = upper_history[2][23:12] + lower_history[2][23:12] + west[23:12] + ir[2] + 14'd2;

  always_comb begin
    if (inner_site) begin
      raw_estimate = pair_raw[12:1];
      ir_estimate = pair_ir[12:1];
    end else if (wrong_red_site) begin
      raw_estimate = quad_raw[13:2];
      ir_estimate = quad_ir[13:2];
    end else begin
      raw_estimate = centre_history[2][11:0];
      ir_estimate = centre_history[2][23:12];
    end
  end

  // Pass the centre in bypass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      ir_scaled <= '0;
      ir_centre <= '0;
    end else begin
      value <= bypass ? centre_history[2][11:0] : raw_estimate;
      ir_scaled <= bypass ? '0 : ir_estimate[11:2];
      ir_centre <= centre_history[2][23:12];
    end
  end

endmodule
