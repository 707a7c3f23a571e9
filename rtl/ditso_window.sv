// Raw pixel window

module ditso_window #(
  parameter int REG_H = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        step_gen,
  input  logic [(REG_H+2)*12-1:0]     step_pix,
  output logic [3:0][REG_H+1:0][11:0] columns
);

  // Shift in the newest column
  // Past the right edge the column four back is repeated, which keeps the mosaic phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns <= '0;
    end else begin
      columns[0] <= step_gen ? columns[3] : step_pix;
      columns[1] <= columns[0];
      columns[2] <= columns[1];
      columns[3] <= columns[2];
    end
  end

endmodule
