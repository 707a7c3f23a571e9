// IR crosstalk correction

module ditso_corrector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  slope,
  input  logic [11:0] value,
  input  logic [9:0]  ir_scaled,
  input  logic [11:0] ir,
  output logic [11:0] bayer,
  output logic [11:0] ir_out
);

  logic [14:0] product_low;
  logic [14:0] product_high;
  logic [11:0] value_delayed;
  logic [20:0] difference;

  // Multiply in two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      value_delayed <= '0;
      ir_out <= '0;
    end else begin
      product_low <= slope * ir_scaled[4:0];
      product_high <= slope * ir_scaled[9:5];
      value_delayed <= value;
      ir_out <= ir;
    end
  end

  // Subtract and stop at zero
  // Appending 0xff to the value makes the difference shifted by 8 equal the value minus the
  // truncated product, so the two halves are subtracted without a sum of their own.
  assign difference = {1'b0, value_delayed, 8'hff} - product_low - (product_high << 5);
  assign bayer = difference[20] ? '0 : difference[19:8];

endmodule
