// Reset edge sweep harness

`timescale 1ns / 1ps

module reset_edge_sweep_tb;

  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_WIDTH   = 12'h008;
  localparam logic [11:0] ADDR_HEIGHT  = 12'h00C;
  localparam logic [11:0] ADDR_SLOPE_R = 12'h010;
  localparam logic [11:0] ADDR_SLOPE_G = 12'h014;
  localparam logic [11:0] ADDR_SLOPE_B = 12'h018;
  localparam logic [11:0] ADDR_COMMIT  = 12'h01C;
  localparam logic [11:0] ADDR_STATUS  = 12'h020;

  // Every held bit is the inverse of its reset value, so that a reset of any one flip-flop shows
  localparam logic [31:0] CTRL   = 32'h0000_0001;
  localparam logic [31:0] WIDTH  = 32'h0000_02FF;
  localparam logic [31:0] HEIGHT = 32'h0000_0C3F;
  localparam logic [31:0] SLOPE  = 32'h0000_03FF;

  localparam real CLK_HALF = 3.367;
  localparam real PCLK_HALF = 10.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;

  wire  [23:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [63:0] bist_dout;
  wire  [7:0]  scan_out;

  wire  [83:0] held_q;
  logic [83:0] reset_state;
  logic [83:0] committed;
  wire  [83:0] held_reset_n;
  wire         core_sync_q;
  wire         apb_sync_q;

  string       offset_file;
  string       sdf_file;
  real         preset_low = 30.0;
  real         edge_time;
  real         fall_time;
  real         core_rise;
  real         apb_fall;
  bit          watching = 1'b0;
  bit          checking = 1'b0;
  bit          x_seen;
  int          pulses;
  real         widest;
  real         narrowest;

  // Run both clocks, the first pclk rise at 5 ns
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #5.0;
    pclk = 1'b1;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  ditso_rgbir dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (3'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .bist_en       (1'b0),
    .bist_men      (6'h0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'h00),
    .bist_din      (64'h0),
    .bist_rsel     (3'h0),
    .bist_dout     (bist_dout),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Probe the held bus and the timing checks, both written by the sweep script
  `include "sweep_probes.svh"

  // Track the synchronizer outputs and the reset pins while a sequence runs
  always @(posedge core_sync_q) core_rise = $realtime;
  always @(negedge apb_sync_q) apb_fall = $realtime;

  always @(held_q or held_reset_n) begin
    if (watching && ($isunknown(held_q) || $isunknown(held_reset_n))) x_seen = 1'b1;
  end

  for (genvar index = 0; index < 84; index++) begin : g_pulse
    real low_since;

    always @(negedge held_reset_n[index]) low_since = $realtime;

    always @(posedge held_reset_n[index]) begin
      if (watching) begin
        pulses++;
        if ($realtime - low_since > widest) widest = $realtime - low_since;
        if ($realtime - low_since < narrowest) narrowest = $realtime - low_since;
      end
    end
  end

  task automatic fail(input string message);
    $display("error at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

  // APB master, one transfer after another and idle on request
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slave_error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    #5.0;
    if (apb_pready !== 1'b1) fail($sformatf("apb_pready is %b in an access to %03h", apb_pready, address));
    read_data = apb_prdata;
    slave_error = apb_pslverr;
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit slave_error;
    apb_transfer(1'b1, address, data, read_data, slave_error);
    if (slave_error !== 1'b0) fail($sformatf("write of %08h to %03h answered pslverr %b", data, address, slave_error));
  endtask

  task automatic wait_status(input logic [2:0] value, input int limit);
    logic [31:0] status;
    bit slave_error;
    for (int count = 0; count < limit; count++) begin
      apb_transfer(1'b0, ADDR_STATUS, '0, status, slave_error);
      if (status[2:0] === value) begin
        apb_idle();
        return;
      end
    end
    fail($sformatf("STATUS is %08h after %0d reads, expected %03b in bits 2 to 0", status, limit, value));
  endtask

  // Load the held bus through the ports
  // After a core reset the APB side raises the request on its own, and a lone start of frame that also ends its
  // line lets the core load and acknowledge it. Only then is a commit accepted.
  task automatic commit_configuration();
    wait_status(3'b001, 40);
    repeat (4) @(posedge pclk);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tdata = 12'h5A5;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    wait_status(3'b010, 400);

    apb_write(ADDR_CTRL, CTRL);
    apb_write(ADDR_WIDTH, WIDTH);
    apb_write(ADDR_HEIGHT, HEIGHT);
    apb_write(ADDR_SLOPE_R, SLOPE);
    apb_write(ADDR_SLOPE_G, SLOPE);
    apb_write(ADDR_SLOPE_B, SLOPE);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_idle();
    repeat (2) @(posedge pclk);
    #1.0;
    committed = held_q;
    if (committed !== ~reset_state)
      fail($sformatf("held bus flip-flops are %021h after the commit and %021h in reset", committed, reset_state));
  endtask

  // Release rst_n alone, then pulse presetn at an offset from the second pclk edge after the release
  task automatic sweep_offset(input int offset_ps);
    int reset_count;
    int unknown_count;

    @(negedge pclk);
    $display("sweep offset %0d ps: start at %0.3f ns", offset_ps, $realtime);
    watching = 1'b1;
    x_seen = 1'b0;
    pulses = 0;
    widest = 0.0;
    narrowest = 1.0e9;
    core_rise = -1.0;
    apb_fall = -1.0;
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    edge_time = $realtime + PCLK_HALF + 2.0 * PCLK_HALF;
    #(edge_time - $realtime + offset_ps / 1000.0);
    fall_time = $realtime;
    presetn = 1'b0;
    #(preset_low);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    watching = 1'b0;

    reset_count = 0;
    unknown_count = 0;
    for (int index = 0; index < 84; index++) begin
      if ($isunknown(held_q[index])) unknown_count++;
      else if (held_q[index] !== committed[index]) reset_count++;
    end
    $display("result offset %0d reset %0d unknown %0d x_seen %0d pulses %0d widest %0.3f narrowest %0.3f core_rise %0.3f apb_fall %0.3f",
             offset_ps, reset_count, unknown_count, x_seen, pulses, widest, pulses ? narrowest : 0.0,
             core_rise >= edge_time - 5.0 ? core_rise - edge_time : -1.0,
             apb_fall >= fall_time ? apb_fall - fall_time : -1.0);
    $fflush();
  endtask

  // Measure one clock path so that a run without delays cannot pass unnoticed
  initial begin
    real launch;
    @(posedge pclk);
    launch = $realtime;
    @(posedge pclk_probe);
    $display("delay pclk to %s: %0.3f ns", PCLK_PROBE, $realtime - launch);
  end

  initial begin
    int handle;
    int offset_ps;
    int offsets[$];

    if (!$value$plusargs("offsets=%s", offset_file) || !$value$plusargs("sdf=%s", sdf_file)) begin
      $display("error: need +offsets and +sdf");
      $finish;
    end
    void'($value$plusargs("preset_low=%f", preset_low));
    handle = $fopen(offset_file, "r");
    if (handle == 0) fail({"cannot open ", offset_file});
    while ($fscanf(handle, "%d", offset_ps) == 1) offsets.push_back(offset_ps);
    $fclose(handle);
    if (offsets.size() == 0) fail({"no offsets in ", offset_file});

    // Annotate once for every sequence
    $sdf_annotate(sdf_file, dut);
    $display("annotated %s", sdf_file);
    $fflush();

    // Reset both sides together, as at power-up
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    reset_state = held_q;
    if ($isunknown(reset_state)) fail($sformatf("held bus flip-flops are %021h in reset", reset_state));
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    commit_configuration();
    $display("configured at %0.3f ns", $realtime);
    checking = 1'b1;

    foreach (offsets[index]) begin
      sweep_offset(offsets[index]);
      commit_configuration();
    end
    $display("sweep done, %0d offsets", offsets.size());
    $finish;
  end

endmodule

// Timing check on one or two pins of a cell
// SIDE 0 checks the data edge before the reference edge (setup, recovery), 1 after it (hold, removal), and 2 the
// width of a pulse that starts with the data edge.
// Icarus parses the timing checks of the kit's models but does not run them, so the sweep checks the cells that
// take part in the race against the limits of the SDF.
module sweep_check #(
  parameter string CELL = "",
  parameter string KIND = "",
  parameter int    SIDE = 0,
  parameter string DATA = "",
  parameter bit    DATA_RISE = 1'b1,
  parameter string REFERENCE = "",
  parameter bit    REFERENCE_RISE = 1'b1,
  parameter real   LIMIT = 0.0
) (
  input wire data,
  input wire reference
);

  real   data_time = -1.0e9;
  real   reference_time = -1.0e9;
  string pins;

  initial begin
    pins = $sformatf("%s%s", DATA_RISE ? "^" : "v", DATA);
    if (SIDE != 2) pins = $sformatf("%s,%s%s", pins, REFERENCE_RISE ? "^" : "v", REFERENCE);
  end

  task automatic report(input real measured);
    if (reset_edge_sweep_tb.checking)
      $display("violation %s %s %s at %0.3f ns: %0.3f ns, limit %0.3f ns", KIND, CELL, pins, $realtime, measured,
               LIMIT);
  endtask

  always @(data) begin
    if (data === DATA_RISE) begin
      data_time = $realtime;
      if (SIDE == 1 && $realtime - reference_time < LIMIT) report($realtime - reference_time);
    end else if (data === ~DATA_RISE && SIDE == 2 && $realtime - data_time < LIMIT) begin
      report($realtime - data_time);
    end
  end

  always @(reference) begin
    if (reference === REFERENCE_RISE && SIDE != 2) begin
      reference_time = $realtime;
      if (SIDE == 0 && $realtime - data_time < LIMIT) report($realtime - data_time);
    end
  end

endmodule
