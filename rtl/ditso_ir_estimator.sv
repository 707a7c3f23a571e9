// IR estimator for one row

module ditso_ir_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] up_left,
  input  logic [11:0] up,
  input  logic [11:0] up_right,
  input  logic [11:0] left,
  input  logic [11:0] centre,
  input  logic [11:0] right,
  input  logic [11:0] down_left,
  input  logic [11:0] down,
  input  logic [11:0] down_right,
  input  logic        row_odd,
  input  logic        column_odd,
  input  logic        mirror,  // centre is column 0
  output logic [11:0] ir
);

  logic [11:0] north_west;
  logic [11:0] west;
  logic [11:0] south_west;
  logic [11:0] operand_first;
  logic [11:0] operand_second;
  logic [12:0] north_west_minus_south_east;
  logic [12:0] south_east_minus_north_west;
  logic [12:0] north_east_minus_south_west;
  logic [12:0] south_west_minus_north_east;
  logic [11:0] gradient_first;
  logic [11:0] gradient_second;
  logic        diagonal;
  logic [12:0] first_sum;
  logic [12:0] second_sum;
  logic        use_first;
  logic        use_second;
  logic [13:0] both_sum;

  // Mirror column -1 at column 0
  assign north_west = mirror ? up_right : up_left;
  assign west = mirror ? right : left;
  assign south_west = mirror ? down_right : down_left;

  // Pick the averaged pair
  assign diagonal = !row_odd && !column_odd;

  always_comb begin
    case ({row_odd, column_odd})
      2'b00: begin
        operand_first = north_west;
        operand_second = down_right;
      end
      2'b10: begin
        operand_first = west;
        operand_second = right;
      end
      2'b01: begin
        operand_first = up;
        operand_second = down;
      end
      default: begin
        operand_first = centre;
        operand_second = centre;
      end
    endcase
  end

  // Compare the diagonal gradients
  assign north_west_minus_south_east = {1'b0, north_west} - {1'b0, down_right};
  assign south_east_minus_north_west = {1'b0, down_right} - {1'b0, north_west};
  assign north_east_minus_south_west = {1'b0, up_right} - {1'b0, south_west};
  assign south_west_minus_north_east = {1'b0, south_west} - {1'b0, up_right};

  assign gradient_first = north_west_minus_south_east[12] ? south_east_minus_north_west[11:0]
                                                          : north_west_minus_south_east[11:0];
  assign gradient_second = north_east_minus_south_west[12] ? south_west_minus_north_east[11:0]
                                                           : north_east_minus_south_west[11:0];

  // Sum the pairs with rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sum <= '0;
      second_sum <= '0;
      use_first <= 1'b0;
      use_second <= 1'b0;
    end else begin
      first_sum <= operand_first + operand_second + 13'd1;
      second_sum <= up_right + south_west + 13'd1;
      use_first <= !diagonal || (gradient_first < gradient_second);
      use_second <= diagonal && (gradient_second < gradient_first);
    end
  end

  // Average along the flatter diagonal
  assign both_sum = first_sum + second_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir <= '0;
    end else if (use_first) begin
      ir <= first_sum[12:1];
    end else if (use_second) begin
      ir <= second_sum[12:1];
    end else begin
      ir <= both_sum[13:2];
    end
  end

endmodule
