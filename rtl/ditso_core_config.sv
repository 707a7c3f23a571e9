// Core configuration

module ditso_core_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [83:0] held_bus,
  input  logic        update_req,
  input  logic        sof_load,
  output logic        start_allowed,
  output logic        cfg_bypass,
  output logic [10:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [9:0]  cfg_lo_r,
  output logic [9:0]  cfg_hi_r,
  output logic [9:0]  cfg_lo_g,
  output logic [9:0]  cfg_hi_g,
  output logic [9:0]  cfg_lo_b,
  output logic [9:0]  cfg_hi_b,
  output logic        core_configured,
  output logic        update_ack
);

  logic request_sync;
  logic load;
  logic cfg_clk;

  // Synchronize the update request
  ditso_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_req),
    .q     (request_sync)
  );

  // Load the held bus at a start of frame
  // The first load after reset waits for the request too, because the held bus is frozen only while it is up.
  // Until then the frame control drops every start of frame.
  assign load          = sof_load & request_sync & ~update_ack;
  assign start_allowed = core_configured | request_sync;

  ditso_clock_gate u_gate_cfg (
    .clk       (clk),
    .enable    (load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hi_b   <= 10'd1023;
      cfg_lo_b   <= 10'd0;
      cfg_hi_g   <= 10'd1023;
      cfg_lo_g   <= 10'd0;
      cfg_hi_r   <= 10'd1023;
      cfg_lo_r   <= 10'd0;
      cfg_height <= 12'd960;
      cfg_width  <= 11'd1280;
      cfg_bypass <= 1'b0;
    end else begin
      {cfg_hi_b, cfg_lo_b, cfg_hi_g, cfg_lo_g, cfg_hi_r, cfg_lo_r, cfg_height, cfg_width, cfg_bypass} <= held_bus;
    end
  end

  // Track the first load and acknowledge the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_configured <= 1'b0;
      update_ack      <= 1'b0;
    end else begin
      core_configured <= core_configured | load;
      if (load) begin
        update_ack <= 1'b1;
      end else if (!request_sync) begin
        update_ack <= 1'b0;
      end
    end
  end

endmodule
