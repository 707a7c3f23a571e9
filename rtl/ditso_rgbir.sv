// DITSO-RGBIR top

module ditso_rgbir #(
  parameter int REG_H = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,

  input  logic [11:0]         s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tlast,

  output logic [23:0]         m_axis_tdata,
  output logic                m_axis_tvalid,
  output logic                m_axis_tuser,
  output logic                m_axis_tlast,

  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  input  logic [3:0]          apb_pstrb,
  input  logic [2:0]          apb_pprot,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  input  logic                bist_en,
  input  logic [REG_H:0]      bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_addr,
  input  logic [63:0]         bist_din,
  input  logic [2:0]          bist_rsel,
  output logic [63:0]         bist_dout,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int BUFFERS = REG_H + 1;
  localparam int V = (REG_H + 1) / 2;

  logic core_rst_n;
  logic apb_rst_n;
  logic apb_sync_n;
  logic held_rst_in_n;
  logic held_rst_n;

  logic [11:0] in_data;
  logic        in_valid;
  logic        in_user;
  logic        in_last;

  logic        cfg_bypass;
  logic [10:0] cfg_width;
  logic [11:0] cfg_height;
  logic [9:0]  cfg_lo_r;
  logic [9:0]  cfg_hi_r;
  logic [9:0]  cfg_lo_g;
  logic [9:0]  cfg_hi_g;
  logic [9:0]  cfg_lo_b;
  logic [9:0]  cfg_hi_b;

  logic [83:0] held_bus;
  logic        update_req;
  logic        update_ack;
  logic        core_configured;
  logic        frame_active;
  logic        frame_abort;
  logic        start_allowed;
  logic [2:0]  error_toggle;
  logic [2:0]  error_ack;
  logic        config_want;
  logic        count_req;
  logic [15:0] count_hold;
  logic        count_ack;

  logic        sof_load;
  logic        frame_start;
  logic [2:0]  error_event;

  logic                             line_start;
  logic                             line_input;
  logic                             line_end;
  logic [$clog2(BUFFERS)-1:0]       row_pointer;
  logic [$clog2(BUFFERS + 1)-1:0]   row_small;
  logic [$clog2(V + 1)-1:0]         row_generated;

  logic                             step_valid;
  logic [10:0]                      step_col;
  logic                             step_gen;
  logic [(REG_H + 2)*12-1:0]        step_pix;
  logic                             step_out;
  logic [1:0]                       step_row_phase;
  logic                             step_row_first;

  logic                             bist_active;
  logic                             spine_select;
  logic [REG_H:0]                   spine_men;
  logic                             spine_wen;
  logic                             spine_ren;
  logic [7:0]                       spine_addr;
  logic [63:0]                      spine_din;
  logic [BUFFERS*64-1:0]            spine_word;

  // Tie the scan outputs low until the chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the resets
  ditso_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The APB reset asserts on pclk edges too, because the held bus, which this reset does not clear, loads from
  // registers that it does clear
  ditso_sampled_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_sync_n)
  );

  // Reset the held bus only while both reset ports are asserted
  // The core can still load the held bus for two clk edges after presetn clears the request, so presetn alone
  // must not touch it. After a core reset alone the core reloads it. The ports are ORed as active-low signals, and
  // the OR enters a synchronizer without an asynchronous reset, so that a glitch on the OR can upset only its first
  // stage. The instance keeps the name of the rst_n synchronizer that it replaced in release 1.3.
  assign held_rst_in_n = rst_n | presetn;

  ditso_sampled_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (held_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (held_rst_n)
  );

  // Reset the APB side also while the held bus is reset
  // The two synchronizers sample presetn in first stages of their own, which can resolve one late change of it
  // differently. Whenever the held bus synchronizer takes presetn as asserted, the APB side is reset with it, so the
  // held bus is never reset while the APB side is not, and no commit that completes without the APB reset is lost
  // to the held bus reset. Both inputs are active low and come from flip-flops, so the AND is low whenever either
  // is and never pulses low while both are high. In test mode it is presetn, since the held bus reset is then
  // rst_n | presetn.
  assign apb_rst_n = apb_sync_n & held_rst_n;

  // Connect the APB registers and the core side of the configuration
  ditso_apb_regs #(
    .REG_H (REG_H)
  ) u_apb_regs (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .held_rst_n      (held_rst_n),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .held_bus        (held_bus),
    .update_req      (update_req),
    .update_ack      (update_ack),
    .config_want     (config_want),
    .core_configured (core_configured),
    .frame_active    (frame_active),
    .error_toggle    (error_toggle),
    .error_ack       (error_ack),
    .count_req       (count_req),
    .count_hold      (count_hold),
    .count_ack       (count_ack)
  );

  ditso_core_config u_core_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .held_bus        (held_bus),
    .update_req      (update_req),
    .sof_load        (sof_load),
    .start_allowed   (start_allowed),
    .cfg_bypass      (cfg_bypass),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_lo_r        (cfg_lo_r),
    .cfg_hi_r        (cfg_hi_r),
    .cfg_lo_g        (cfg_lo_g),
    .cfg_hi_g        (cfg_hi_g),
    .cfg_lo_b        (cfg_lo_b),
    .cfg_hi_b        (cfg_hi_b),
    .core_configured (core_configured),
    .config_want     (config_want),
    .update_ack      (update_ack)
  );

  ditso_core_status u_core_status (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .error_event  (error_event),
    .frame_start  (frame_start),
    .error_toggle (error_toggle),
    .error_ack    (error_ack),
    .count_req    (count_req),
    .count_hold   (count_hold),
    .count_ack    (count_ack)
  );

  // Register the pixels, control the frames and buffer the lines
  ditso_input_stage u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_user       (in_user),
    .in_last       (in_last)
  );

  ditso_frame_control #(
    .REG_H (REG_H)
  ) u_frame (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_user        (in_user),
    .in_last        (in_last),
    .bist_active    (bist_active),
    .start_allowed  (start_allowed),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .sof_load       (sof_load),
    .frame_start    (frame_start),
    .error_event    (error_event),
    .frame_active   (frame_active),
    .frame_abort    (frame_abort),
    .line_start     (line_start),
    .line_input     (line_input),
    .line_end       (line_end),
    .row_pointer    (row_pointer),
    .row_small      (row_small),
    .row_generated  (row_generated),
    .step_valid     (step_valid),
    .step_col       (step_col),
    .step_gen       (step_gen),
    .step_out       (step_out),
    .step_row_phase (step_row_phase),
    .step_row_first (step_row_first)
  );

  ditso_linebuf #(
    .REG_H (REG_H)
  ) u_linebuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .line_start    (line_start),
    .line_input    (line_input),
    .line_end      (line_end),
    .row_pointer   (row_pointer),
    .row_small     (row_small),
    .row_generated (row_generated),
    .cfg_width     (cfg_width),
    .in_data       (in_data),
    .bist_select   (spine_select),
    .bist_men      (spine_men),
    .bist_wen      (spine_wen),
    .bist_ren      (spine_ren),
    .bist_addr     (spine_addr),
    .bist_din      (spine_din),
    .spine_word    (spine_word),
    .step_pix      (step_pix)
  );

  ditso_bist_port #(
    .REG_H (REG_H)
  ) u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_rsel    (bist_rsel),
    .bist_dout    (bist_dout),
    .bist_active  (bist_active),
    .spine_select (spine_select),
    .spine_men    (spine_men),
    .spine_wen    (spine_wen),
    .spine_ren    (spine_ren),
    .spine_addr   (spine_addr),
    .spine_din    (spine_din),
    .spine_word   (spine_word)
  );

  // Separate and remosaic
  ditso_datapath #(
    .REG_H (REG_H)
  ) u_datapath (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .step_valid     (step_valid),
    .step_col       (step_col),
    .step_gen       (step_gen),
    .step_pix       (step_pix),
    .step_out       (step_out),
    .step_row_phase (step_row_phase),
    .step_row_first (step_row_first),
    .frame_abort    (frame_abort),
    .cfg_width      (cfg_width),
    .cfg_bypass     (cfg_bypass),
    .cfg_lo_r       (cfg_lo_r),
    .cfg_hi_r       (cfg_hi_r),
    .cfg_lo_g       (cfg_lo_g),
    .cfg_hi_g       (cfg_hi_g),
    .cfg_lo_b       (cfg_lo_b),
    .cfg_hi_b       (cfg_hi_b),
    .m_valid        (m_axis_tvalid),
    .m_data         (m_axis_tdata),
    .m_user         (m_axis_tuser),
    .m_last         (m_axis_tlast)
  );

endmodule
