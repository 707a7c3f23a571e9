// APB register file

module ditso_apb_regs #(
  parameter int REG_H = 5
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        held_rst_n,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [83:0] held_bus,
  output logic        update_req,
  input  logic        update_ack,
  input  logic        config_want,
  input  logic        core_configured,
  input  logic        frame_active,
  input  logic [2:0]  error_toggle,
  output logic [2:0]  error_ack,
  input  logic        count_req,
  input  logic [15:0] count_hold,
  output logic        count_ack
);

  // Map the registers to word addresses
  localparam logic [9:0] WORD_ID          = 10'd0;
  localparam logic [9:0] WORD_CTRL        = 10'd1;
  localparam logic [9:0] WORD_WIDTH       = 10'd2;
  localparam logic [9:0] WORD_HEIGHT      = 10'd3;
  localparam logic [9:0] WORD_SLOPE_R     = 10'd4;
  localparam logic [9:0] WORD_SLOPE_G     = 10'd5;
  localparam logic [9:0] WORD_SLOPE_B     = 10'd6;
  localparam logic [9:0] WORD_COMMIT      = 10'd7;
  localparam logic [9:0] WORD_STATUS      = 10'd8;
  localparam logic [9:0] WORD_ERROR       = 10'd9;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'd10;

  localparam logic [31:0] ID_VALUE = {24'h444954, 8'(REG_H)};

  // List the implemented bits and reset values of the working registers, SLOPE_B down to CTRL
  localparam int WORKING = 6;

  localparam logic [32*WORKING-1:0] WORKING_MASK = {
    32'h03FF_03FF, 32'h03FF_03FF, 32'h03FF_03FF, 32'h0000_0FFF, 32'h0000_07FF, 32'h0000_0001
  };

  localparam logic [32*WORKING-1:0] WORKING_RESET = {
    32'h03FF_0000, 32'h03FF_0000, 32'h03FF_0000, 32'h0000_03C0, 32'h0000_0500, 32'h0000_0000
  };

  logic        ack_sync;
  logic        want_sync;
  logic        configured_sync;
  logic        active_sync;
  logic [2:0]  toggle_sync;
  logic        count_req_sync;
  logic [9:0]  word;
  logic        setup;
  logic        access;
  logic        decide;
  logic        write_accept;
  logic        commit_set;
  logic        commit_request;
  logic        commit_accept;
  logic        auto_raise;
  logic        reset_last;
  logic [1:0]  settle;
  logic        update_busy;
  logic        update_pending;
  logic        mapped;
  logic        read_only;
  logic        access_error;
  logic [31:0] read_data;
  logic [31:0] working [WORKING];
  logic [2:0]  error;
  logic [2:0]  error_set;
  logic [2:0]  error_clear;
  logic [2:0]  toggle_delay;
  logic [2:0]  toggle_last;
  logic        configured_last;
  logic        error_armed;
  logic [15:0] frame_count;
  logic        count_load;
  logic        count_clear;
  logic        held_clk;
  logic        count_clk;

  // Synchronize the signals from the core
  // These synchronizers and the error edge detector follow the core through an APB reset alone, so that they never
  // show a stale level or a false edge after it. Only the held bus reset, with both ports, clears them.
  ditso_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (held_rst_n),
    .d     (update_ack),
    .q     (ack_sync)
  );

  ditso_sync u_sync_want (
    .clk   (pclk),
    .rst_n (held_rst_n),
    .d     (config_want),
    .q     (want_sync)
  );

  ditso_sync u_sync_configured (
    .clk   (pclk),
    .rst_n (held_rst_n),
    .d     (core_configured),
    .q     (configured_sync)
  );

  ditso_sync u_sync_active (
    .clk   (pclk),
    .rst_n (held_rst_n),
    .d     (frame_active),
    .q     (active_sync)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_sync_error
    ditso_sync u_sync_toggle (
      .clk   (pclk),
      .rst_n (held_rst_n),
      .d     (error_toggle[bit_index]),
      .q     (toggle_sync[bit_index])
    );
  end

  ditso_sync u_sync_count_req (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (count_req),
    .q     (count_req_sync)
  );

  // Decode the access
  // The outcome of an access is decided at the edge that ends its setup phase, and also at every edge of its access
  // phase while apb_pready is 0, so that an access that meets the APB reset is decided once the reset has ended.
  // Such an access completes as if set up after the reset, but a commit is refused, since the working registers
  // then hold their reset values and not what software wrote.
  assign word   = apb_paddr[11:2];
  assign setup  = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign decide = setup | (access & ~apb_pready);

  assign commit_set     = apb_pwdata[0] & apb_pstrb[0];
  assign update_busy    = update_req | ack_sync;
  assign update_pending = update_busy | want_sync;

  // Raise the request without a commit when the core asks for its first load after a reset
  // The core asks until the acknowledge of that load has fallen, so no commit is taken while an acknowledge from
  // around a core reset can still arrive. A commit that is being decided or done takes precedence, and raises the
  // request with its own held bus.
  // The request also waits until the fourth edge after an APB reset asserts. The core can still load a request
  // that the reset cancelled, and its status shows that load here only from then on. The edges are counted in the
  // held bus reset domain, so that a long reset has passed them when it ends.
  assign commit_request = setup & apb_pwrite & (word == WORD_COMMIT) & commit_set;
  assign auto_raise     = settle[1] & ~update_busy & want_sync & ~configured_sync & ~commit_request & ~commit_accept;

  always_ff @(posedge pclk or negedge held_rst_n) begin
    if (!held_rst_n) begin
      reset_last <= 1'b0;
      settle     <= 2'b11;
    end else begin
      reset_last <= presetn;
      settle     <= (reset_last & ~presetn) ? 2'b00 : {settle[0], 1'b1};
    end
  end

  // Select the read data and classify the address
  always_comb begin
    read_data = '0;
    mapped    = 1'b1;
    read_only = 1'b0;
    case (word)
      WORD_ID: begin
        read_data = ID_VALUE;
        read_only = 1'b1;
      end
      WORD_CTRL, WORD_WIDTH, WORD_HEIGHT, WORD_SLOPE_R, WORD_SLOPE_G, WORD_SLOPE_B: begin
        read_data = working[3'(word - WORD_CTRL)];
      end
      WORD_COMMIT: begin
        read_data = '0;
      end
      WORD_STATUS: begin
        read_data[2:0] = {active_sync, configured_sync, update_pending};
        read_only      = 1'b1;
      end
      WORD_ERROR: begin
        read_data[2:0] = error;
      end
      WORD_FRAME_COUNT: begin
        read_data[15:0] = frame_count;
        read_only       = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign access_error = ~mapped
                      | (apb_pwrite & read_only)
                      | (apb_pwrite & (word == WORD_COMMIT) & commit_set & (update_pending | access));

  // Register the outcome
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready   <= 1'b0;
      apb_prdata   <= '0;
      apb_pslverr  <= 1'b0;
      write_accept <= 1'b0;
    end else begin
      apb_pready   <= 1'b1;
      apb_prdata   <= (decide & ~apb_pwrite) ? read_data : '0;
      apb_pslverr  <= decide & access_error;
      write_accept <= decide & apb_pwrite & ~access_error;
    end
  end

  // Store the working registers, one gated bank per byte lane
  for (genvar index = 0; index < WORKING; index++) begin : g_working
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      localparam logic [7:0] MASK  = WORKING_MASK[32*index + 8*lane +: 8];
      localparam logic [7:0] RESET = WORKING_RESET[32*index + 8*lane +: 8];

      if (MASK == 8'd0) begin : g_unused
        assign working[index][8*lane +: 8] = 8'd0;
      end else begin : g_bank
        logic       lane_write;
        logic       lane_clk;
        logic [7:0] value;

        assign lane_write = access & write_accept & apb_pstrb[lane] & (word == WORD_CTRL + 10'(index));

        ditso_clock_gate u_gate_lane (
          .clk       (pclk),
          .enable    (lane_write),
          .rst_n     (presetn),
          .scan_en   (scan_en),
          .gated_clk (lane_clk)
        );

        always_ff @(posedge lane_clk or negedge presetn) begin
          if (!presetn) begin
            value <= RESET;
          end else begin
            value <= apb_pwdata[8*lane +: 8] & MASK;
          end
        end

        assign working[index][8*lane +: 8] = value;
      end
    end
  end

  // Copy the working registers into the held bus at a commit
  assign commit_accept = access & write_accept & (word == WORD_COMMIT) & commit_set;

  ditso_clock_gate u_gate_held (
    .clk       (pclk),
    .enable    (commit_accept),
    .rst_n     (held_rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge held_rst_n) begin
    if (!held_rst_n) begin
      held_bus <= {10'd1023, 10'd0, 10'd1023, 10'd0, 10'd1023, 10'd0, 12'd960, 11'd1280, 1'b0};
    end else begin
      held_bus <= {working[5][25:16], working[5][9:0],
                   working[4][25:16], working[4][9:0],
                   working[3][25:16], working[3][9:0],
                   working[2][11:0], working[1][10:0], working[0][0]};
    end
  end

  // Raise and drop the update request
  // With the request down, a high acknowledge means the core has not yet seen the request drop. A core that has
  // not loaded since its reset may acknowledge without a load, and then asks for the held bus as it stands.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      update_req <= 1'b0;
    end else if (commit_accept | auto_raise) begin
      update_req <= 1'b1;
    end else if (update_req & ack_sync) begin
      update_req <= 1'b0;
    end
  end

  // Detect the error toggles, acknowledge them and keep the sticky bits
  // The toggles pass one extra register so that a core reset, which returns them to 0, is masked by the
  // synchronized CORE_CONFIGURED before its edge reaches ERROR, for one more cycle after it returns, because a core
  // reset shorter than two cycles may show as a single cycle of it. The last register is the acknowledge, after
  // which the core may toggle the bit again. An edge detected during an APB reset is acknowledged but not kept.
  assign error_ack   = toggle_last;
  assign error_armed = configured_sync & configured_last;
  assign error_set   = (toggle_delay ^ toggle_last) & {3{error_armed}};
  assign error_clear = (access & write_accept & (word == WORD_ERROR) & apb_pstrb[0]) ? apb_pwdata[2:0] : 3'b0;

  always_ff @(posedge pclk or negedge held_rst_n) begin
    if (!held_rst_n) begin
      configured_last <= 1'b0;
      toggle_delay    <= '0;
      toggle_last     <= '0;
    end else begin
      configured_last <= configured_sync;
      toggle_delay    <= toggle_sync;
      toggle_last     <= toggle_delay;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Copy the frame count
  // Clear the copy while the core is unconfigured. A core reset can find the handshake idle, and then no
  // transfer would bring the new count of 0 across until the core leaves reset.
  assign count_load  = count_req_sync ^ count_ack;
  assign count_clear = ~configured_sync;

  ditso_clock_gate u_gate_count (
    .clk       (pclk),
    .enable    (count_load | count_clear),
    .rst_n     (presetn),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge presetn) begin
    if (!presetn) begin
      frame_count <= '0;
    end else begin
      frame_count <= count_clear ? 16'd0 : count_hold;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= count_ack ^ count_load;
    end
  end

endmodule
