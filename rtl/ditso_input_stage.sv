// Pixel input register

module ditso_input_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [11:0] in_data,
  output logic        in_valid,
  output logic        in_user,
  output logic        in_last
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_valid <= 1'b0;
      in_user  <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_data  <= s_axis_tdata;
      in_valid <= s_axis_tvalid;
      in_user  <= s_axis_tuser;
      in_last  <= s_axis_tlast;
    end
  end

endmodule
