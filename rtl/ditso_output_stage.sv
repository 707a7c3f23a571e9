// Output port registers

module ditso_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_ahead,
  input  logic        row_first,
  input  logic        abort,
  input  logic [11:0] bayer,
  input  logic [11:0] ir,
  output logic        m_valid,
  output logic [23:0] m_data,
  output logic        m_user,
  output logic        m_last
);

  logic beat_valid;

  // Register the port signals
  // The first and last beats of a line are found from the valid of the beats next to them. After an abort the
  // rest of the line in progress is sent as zeros, because its pixels may come from dropped beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      m_valid <= 1'b0;
      m_data <= '0;
      m_user <= 1'b0;
      m_last <= 1'b0;
    end else begin
      beat_valid <= valid_ahead;
      m_valid <= beat_valid;
      m_data <= (beat_valid && !abort) ? {ir, bayer} : '0;
      m_user <= beat_valid && !m_valid && row_first;
      m_last <= beat_valid && !valid_ahead;
    end
  end

endmodule
