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
  output logic        config_want,
  output logic        update_ack
);

  logic       request_sync;
  logic [1:0] settle;
  logic       armed;
  logic       arming;
  logic       load;
  logic       cfg_clk;

  // Synchronize the update request
  ditso_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_req),
    .q     (request_sync)
  );

  // Load the held bus at a start of frame, or at once while the core is not configured
  // Every load waits for the request, because the held bus is frozen only while it is up. After a reset the core
  // loads only once it has seen the request low (armed), since the acknowledge of a request that it served before
  // the reset can be lost in the reset. A request that it finds up is acknowledged without a load. Once armed, the
  // core asks for its first load with config_want until the acknowledge of that load falls, and it drops every start
  // of frame until it has loaded.
  assign arming        = armed | (settle[1] & ~request_sync);
  assign load          = request_sync & armed & ~update_ack & (sof_load | ~core_configured);
  assign start_allowed = core_configured | (request_sync & armed);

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

  // Track the first load, ask for it, and acknowledge the request
  // The request synchronizer shows its reset value for two edges, so the core arms only after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle          <= '0;
      armed           <= 1'b0;
      core_configured <= 1'b0;
      config_want     <= 1'b0;
      update_ack      <= 1'b0;
    end else begin
      settle          <= {settle[0], 1'b1};
      armed           <= arming;
      core_configured <= core_configured | load;
      config_want     <= arming & (~(core_configured | load) | (config_want & request_sync));
      update_ack      <= request_sync & (update_ack | load | (settle[1] & ~armed));
    end
  end

endmodule
