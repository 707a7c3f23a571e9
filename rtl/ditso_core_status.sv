// Core status

module ditso_core_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  error_event,
  input  logic        frame_start,
  output logic [2:0]  error_toggle,
  input  logic [2:0]  error_ack,
  output logic        count_req,
  output logic [15:0] count_hold,
  input  logic        count_ack
);

  logic [2:0]  error_ack_sync;
  logic [2:0]  error_pending;
  logic [2:0]  error_send;
  logic        ack_sync;
  logic        count_send;
  logic [15:0] frame_count;
  logic        count_clk;
  logic        hold_clk;

  // Send each error bit by a two-phase handshake
  // A bit toggles only after the APB side has acknowledged its previous toggle, so that no two toggles meet in the
  // synchronizer. Events that arrive in the meantime are kept until the next toggle.
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_sync_error_ack
    ditso_sync u_sync_ack (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (error_ack[bit_index]),
      .q     (error_ack_sync[bit_index])
    );
  end

  assign error_send = ~(error_toggle ^ error_ack_sync) & (error_pending | error_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_toggle  <= '0;
      error_pending <= '0;
    end else begin
      error_toggle  <= error_toggle ^ error_send;
      error_pending <= (error_pending | error_event) & ~error_send;
    end
  end

  // Count the started frames
  ditso_clock_gate u_gate_count (
    .clk       (clk),
    .enable    (frame_start),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Send a new copy once the previous one is acknowledged
  ditso_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_ack),
    .q     (ack_sync)
  );

  assign count_send = ~(count_req ^ ack_sync);

  ditso_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (count_send),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_hold <= '0;
    end else begin
      count_hold <= frame_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_req <= 1'b0;
    end else begin
      count_req <= count_req ^ count_send;
    end
  end

endmodule
