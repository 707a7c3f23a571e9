// DITSO-RGBIR top-level testbench

module ditso_rgbir_tb;

  localparam int V = 3;
  localparam int MIN_BLANKING = 64;
  localparam int LATENCY_LIMIT = 5006;
  localparam int DOCUMENTED_MARGIN = 40;
  localparam int LATENCY_MARGIN_MAX = 56;
  localparam int CYCLES_LIMIT = 49999;
  localparam int WORKLOAD_LINE_PERIOD = 1650;
  localparam int LOAD_DEPTH = 32768;
  localparam int PRINT_LIMIT = 40;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam int FIRST_LOAD_PCLK = 5;
  localparam int FIRST_LOAD_CLK = 4;
  localparam int STANDING_LOAD_PCLK = 6;
  localparam int STANDING_LOAD_CLK = 10;
  localparam int CONFIGURED_PCLK = 16;
  localparam int ERROR_FILL_DELAY = 2;
  localparam int PULSE_READS_PAST_BOUND = 6;
  localparam int PULSE_COMMIT_TRIES = 24;
  localparam int PULSE_SETTLE_READS = 10;
  localparam int PULSE_FRAME_EVERY = 29;
  localparam int PULSE_PHASE_SLOTS = 100;
  localparam int PULSE_PHASE_EDGES = 34;
  localparam int PULSE_PROBE_GAP = 8;
  localparam int PULSE_TRIAL_CYCLES = 2000;
  localparam int PULSE_PAIR_OFFSETS = 6;
  localparam realtime SAMPLE_WINDOW = 1ns;
  localparam realtime FIRST_LOAD_RELEASE = 84.7ns;
  localparam realtime FIRST_LOAD_CORE_RESET = 108ns;
  localparam realtime FIRST_LOAD_PRESETN_LEAD = 12ns;
  localparam realtime FIRST_LOAD_PRESETN_WIDTH = 17.8ns;
  localparam int FIRST_LOAD_FRAME_EVERY = 5;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_WIDTH       = 12'h008;
  localparam logic [11:0] ADDR_HEIGHT      = 12'h00C;
  localparam logic [11:0] ADDR_SLOPE_R     = 12'h010;
  localparam logic [11:0] ADDR_SLOPE_G     = 12'h014;
  localparam logic [11:0] ADDR_SLOPE_B     = 12'h018;
  localparam logic [11:0] ADDR_COMMIT      = 12'h01C;
  localparam logic [11:0] ADDR_STATUS      = 12'h020;
  localparam logic [11:0] ADDR_ERROR       = 12'h024;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4449_5405;

  localparam logic [31:0] UPDATE_PENDING  = 32'h1;
  localparam logic [31:0] CORE_CONFIGURED = 32'h2;
  localparam logic [31:0] FRAME_ACTIVE    = 32'h4;

  localparam logic [31:0] LINE_LENGTH  = 32'h1;
  localparam logic [31:0] SOF_IN_FRAME = 32'h2;
  localparam logic [31:0] LINE_COUNT   = 32'h4;

  typedef enum int {NORMAL, SHORT_LINE, LONG_LINE, CUT, EXTRA_LINE, SOF_IN_LINE} fault_t;

  // Clocks

  real clk_period_ns = 6.734;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [31:0] cycle = 0;

  realtime clk_half_period;

  // Read the clk period at run time, so this delay is not a constant
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_half_period = clk_period_ns * 0.5ns;
    // verilator lint_off ZERODLY
    forever #(clk_half_period) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // Start pclk at an odd offset so the two clocks never line up in a fixed pattern
  initial begin
    #3.1ns;
    forever #10ns pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  realtime clk_rise_time = 0;

  always @(posedge clk) clk_rise_time = $realtime;

  realtime pclk_rise_time = 0;

  always @(posedge pclk) pclk_rise_time = $realtime;

  // Design

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire  [23:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        bist_en = 1'b0;
  logic [5:0]  bist_men = '0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [2:0]  bist_rsel = '0;
  wire  [63:0] bist_dout;
  wire  [7:0]  scan_out;

  // The bench class writes the drive variables above and only these module processes write the pins. When
  // class code drives the design directly, Verilator can leave logic behind the input ports unevaluated.
  logic        rst_n_pin = '0;
  wire         presetn_pin;
  logic [11:0] s_axis_tdata_pin = '0;
  logic        s_axis_tvalid_pin = '0;
  logic        s_axis_tuser_pin = '0;
  logic        s_axis_tlast_pin = '0;
  logic [11:0] apb_paddr_pin = '0;
  logic        apb_psel_pin = '0;
  logic        apb_penable_pin = '0;
  logic        apb_pwrite_pin = '0;
  logic [31:0] apb_pwdata_pin = '0;
  logic [3:0]  apb_pstrb_pin = '0;
  logic [2:0]  apb_pprot_pin = '0;
  logic        bist_en_pin = '0;
  logic [5:0]  bist_men_pin = '0;
  logic        bist_wen_pin = '0;
  logic        bist_ren_pin = '0;
  logic [7:0]  bist_addr_pin = '0;
  logic [63:0] bist_din_pin = '0;
  logic [2:0]  bist_rsel_pin = '0;

  // Copy the drive 1 ps after the falling edge at which the bench writes it
  always @(negedge clk) begin
    #1ps;
    s_axis_tdata_pin = s_axis_tdata;
    s_axis_tvalid_pin = s_axis_tvalid;
    s_axis_tuser_pin = s_axis_tuser;
    s_axis_tlast_pin = s_axis_tlast;
    bist_en_pin = bist_en;
    bist_men_pin = bist_men;
    bist_wen_pin = bist_wen;
    bist_ren_pin = bist_ren;
    bist_addr_pin = bist_addr;
    bist_din_pin = bist_din;
    bist_rsel_pin = bist_rsel;
  end

  always @(negedge pclk) begin
    #1ps;
    apb_paddr_pin = apb_paddr;
    apb_psel_pin = apb_psel;
    apb_penable_pin = apb_penable;
    apb_pwrite_pin = apb_pwrite;
    apb_pwdata_pin = apb_pwdata;
    apb_pstrb_pin = apb_pstrb;
    apb_pprot_pin = apb_pprot;
  end

  // Resets follow the next edge of their own clock, either edge, by 1 ns unless a sweep sets another delay. The
  // time of each pin edge is noted before the pin changes, so that a process woken by the edge reads it.
  realtime rst_n_delay = 1ns;
  realtime presetn_delay = 1ns;
  realtime rst_n_rise_time = 0;
  realtime presetn_rise_time = 0;
  realtime presetn_fall_time = 0;

  always @(clk) begin
    #(rst_n_delay);
    if (rst_n && !rst_n_pin) rst_n_rise_time = $realtime;
    rst_n_pin = rst_n;
  end

  // Short rst_n pulses fall at a planned time, whatever the clk edges, so they have a drive of their own that the
  // port ANDs with rst_n_pin
  logic    rst_n_pulse = 1'b1;
  realtime pulse_fall = 0;
  realtime pulse_width = 0;
  event    pulse_start;
  wire     rst_n_port = rst_n_pin & rst_n_pulse;

  always @(pulse_start) begin
    #(pulse_fall - $realtime);
    rst_n_pulse = 1'b0;
    #(pulse_width);
    rst_n_pulse = 1'b1;
  end

  logic presetn_pclk = 1'b0;
  logic presetn_fast = 1'b1;
  logic presetn_clk = 1'b1;
  logic presetn_pulse = 1'b1;

  always @(pclk) begin
    #(presetn_delay);
    if (presetn && presetn_clk && presetn_pulse && !presetn_pclk) presetn_rise_time = $realtime;
    if (!presetn && presetn_clk && presetn_pulse && presetn_pclk) presetn_fall_time = $realtime;
    presetn_pclk = presetn;
  end

  // presetn_fast asserts the APB reset at a chosen clk edge, for races against the pixel stream
  always @(clk) begin
    #1ns;
    if (presetn_fast && presetn_pclk && presetn_pulse && !presetn_clk) presetn_rise_time = $realtime;
    if (!presetn_fast && presetn_pclk && presetn_pulse && presetn_clk) presetn_fall_time = $realtime;
    presetn_clk = presetn_fast;
  end

  // Short presetn pulses fall and rise at planned times, whatever the pclk edges
  realtime apb_pulse_fall = 0;
  realtime apb_pulse_width = 0;
  event    apb_pulse_start;

  always @(apb_pulse_start) begin
    #(apb_pulse_fall - $realtime);
    if (presetn_pclk && presetn_clk) presetn_fall_time = $realtime;
    presetn_pulse = 1'b0;
    #(apb_pulse_width);
    if (presetn_pclk && presetn_clk) presetn_rise_time = $realtime;
    presetn_pulse = 1'b1;
  end

  assign presetn_pin = presetn_pclk & presetn_clk & presetn_pulse;

  ditso_rgbir dut (
    .clk           (clk),
    .rst_n         (rst_n_port),
    .pclk          (pclk),
    .presetn       (presetn_pin),
    .s_axis_tdata  (s_axis_tdata_pin),
    .s_axis_tvalid (s_axis_tvalid_pin),
    .s_axis_tuser  (s_axis_tuser_pin),
    .s_axis_tlast  (s_axis_tlast_pin),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (apb_paddr_pin),
    .apb_psel      (apb_psel_pin),
    .apb_penable   (apb_penable_pin),
    .apb_pwrite    (apb_pwrite_pin),
    .apb_pwdata    (apb_pwdata_pin),
    .apb_pstrb     (apb_pstrb_pin),
    .apb_pprot     (apb_pprot_pin),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .bist_en       (bist_en_pin),
    .bist_men      (bist_men_pin),
    .bist_wen      (bist_wen_pin),
    .bist_ren      (bist_ren_pin),
    .bist_addr     (bist_addr_pin),
    .bist_din      (bist_din_pin),
    .bist_rsel     (bist_rsel_pin),
    .bist_dout     (bist_dout),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  ditso_rgbir_monitor monitor (
    .clk           (clk),
    .rst_n         (rst_n_port),
    .cycle         (cycle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Reporting

  int errors;
  int watchdog_limit = 100000;
  string test_name = "";

  // Count every error but print only the first ones, so a stuck output does not flood the log
  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("error: cycle %0d: %s", cycle, message);
    if (errors == PRINT_LIMIT) $display("error: further bench errors are counted but not printed");
  endfunction

  // Print a progress line for the step that ends here
  int step_errors;

  function automatic void step_done(string what);
    int total = errors + monitor.errors;
    if (total == step_errors) $display("run %s: %s ... ok", test_name, what);
    else $display("run %s: %s ... FAILED (%0d errors)", test_name, what, total - step_errors);
    step_errors = total;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  task automatic finish_bench();
    int total;
    if (monitor.line_open) fail("an output line is still open at the end of the run");
    if (monitor.pending() != 0) fail($sformatf("%0d expected frames did not come out", monitor.pending()));
    if (monitor.latency_margin >= 0 && monitor.latency_margin != DOCUMENTED_MARGIN)
      $display("note: measured D is %0d cycles, the interface description states %0d", monitor.latency_margin,
               DOCUMENTED_MARGIN);
    $display("FIGURE stall_cycles %0d", monitor.stall_cycles);
    if (monitor.stall_cycles != 0) fail($sformatf("%0d stall cycles inside output lines", monitor.stall_cycles));
    total = errors + monitor.errors;
    if (total == 0) begin
      $display("run %s: done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("error: watchdog: run %s still going after %0d cycles", test_name, watchdog_limit);
      foreach (monitor.entries[i])
        if (!monitor.done(i)) $display("error: frame %s has %0d of its output lines", monitor.entries[i].name,
                                       monitor.entries[i].rows_out);
      $display("FIGURE stall_cycles %0d", monitor.stall_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Case files

  typedef struct {
    string       name;
    int          width;
    int          height;
    logic [31:0] width_word;
    logic [31:0] height_word;
    logic [31:0] ctrl;
    logic [31:0] slope_r;
    logic [31:0] slope_g;
    logic [31:0] slope_b;
    int          input_base;
    int          expected_base;
  } frame_t;

  frame_t      frames[$];
  logic [11:0] pixels[$];
  string       case_dir = "tests/cases";

  logic [31:0] load_config [0:31];
  logic [15:0] load_input [0:LOAD_DEPTH-1];
  logic [31:0] load_expected [0:LOAD_DEPTH-1];

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Load one case; returns the index of its first frame in frames, or -1
  function automatic int load_case(string name);
    string prefix = {case_dir, "/", name};
    int    count;
    int    total = 0;
    int    first = frames.size();
    int    input_base = pixels.size();
    int    expected_base = monitor.expected.size();

    foreach (load_config[i]) load_config[i] = '1;
    foreach (load_input[i]) load_input[i] = '1;
    foreach (load_expected[i]) load_expected[i] = '1;

    if (!file_exists({prefix, ".cfg.hex"}) || !file_exists({prefix, ".in.hex"}) || !file_exists({prefix, ".exp.hex"})) begin
      fail($sformatf("case %s: a file is missing in %s", name, case_dir));
      return -1;
    end
    $readmemh({prefix, ".cfg.hex"}, load_config);
    $readmemh({prefix, ".in.hex"}, load_input);
    $readmemh({prefix, ".exp.hex"}, load_expected);

    // check the frame list
    count = load_config[0];
    if (count < 1 || count > 4 || load_config[1 + 6 * count - 1] === '1 || load_config[1 + 6 * count] !== '1) begin
      fail($sformatf("case %s: configuration file does not hold 1 to 4 frames of six words", name));
      return -1;
    end
    for (int f = 0; f < count; f++) begin
      frame_t frame;
      frame.name = $sformatf("%s.%0d", name, f);
      frame.width_word = load_config[1 + 6 * f];
      frame.height_word = load_config[2 + 6 * f];
      frame.ctrl = load_config[3 + 6 * f];
      frame.slope_r = load_config[4 + 6 * f];
      frame.slope_g = load_config[5 + 6 * f];
      frame.slope_b = load_config[6 + 6 * f];
      frame.width = frame.width_word;
      frame.height = frame.height_word;
      frame.input_base = input_base + total;
      frame.expected_base = expected_base + total;
      if (frame.width < 8 || frame.width > 1280 || frame.width % 2 != 0 || frame.height < 8 || frame.height > 4094 ||
          frame.height % 2 != 0) begin
        fail($sformatf("case %s: frame %0d has an unsupported size %0d x %0d", name, f, frame.width, frame.height));
        return -1;
      end
      total += frame.width * frame.height;
      frames.push_back(frame);
    end

    // check the beat count of both data files
    if (total >= LOAD_DEPTH || load_input[total - 1] === '1 || load_input[total] !== '1 ||
        load_expected[total - 1] === '1 || load_expected[total] !== '1) begin
      fail($sformatf("case %s: input or expected file does not hold %0d beats", name, total));
      return -1;
    end
    for (int i = 0; i < total; i++) begin
      if (load_input[i][15:12] != 0 || load_expected[i][31:24] != 0) begin
        fail($sformatf("case %s: line %0d of a data file is out of range", name, i));
        return -1;
      end
      pixels.push_back(load_input[i][11:0]);
      void'(monitor.add_expected(load_expected[i][23:0]));
    end
    $display("case %s: %0d frames, %0d beats", name, count, total);
    return first;
  endfunction

  // Add the bypass variant of frame f. Its Bayer output is the raw pixel, and its IR output does not depend on
  // the configuration, so it comes from the expected file of frame f.
  function automatic int bypass_variant(int f);
    frame_t frame = frames[f];
    frame.name = {frame.name, ".bypass"};
    frame.ctrl = frame.ctrl | 32'h1;
    frame.expected_base = monitor.expected.size();
    for (int i = 0; i < frame.width * frame.height; i++)
      void'(monitor.add_expected({monitor.expected_at(frames[f].expected_base + i)[23:12], pixels[frame.input_base + i]}));
    frames.push_back(frame);
    return frames.size() - 1;
  endfunction

  // APB output check

  // Follow the sampled APB reset. The APB side is in reset just after a rising pclk edge when the edge before it
  // sampled presetn low, and apb_pready is 1 just after an edge only when the two edges before it sampled presetn
  // high. apb_release_edge is the first rising edge that samples presetn high after a low sample, P1.
  //
  // Run presetn_sample sets sample_window, because a sampling model of the synchronizers' first stages can take a
  // presetn edge that falls within that time before a rising edge either way. apb_pready is then not checked
  // against such a sample, and the working registers are taken as reset whenever apb_pready is 0.
  logic [2:0] presetn_samples = '0;
  logic [2:0] presetn_unsure = '0;
  int         pclk_edges = 0;
  realtime    apb_release_edge = 0;
  realtime    sample_window = 0;
  bit         apb_reset_seen;

  always @(posedge pclk) begin
    if (presetn_pin && !presetn_samples[0]) apb_release_edge = $realtime;
    presetn_samples = {presetn_samples[1:0], presetn_pin};
    presetn_unsure = {presetn_unsure[1:0], $realtime - presetn_fall_time < sample_window ||
                                           $realtime - presetn_rise_time < sample_window};
    if (pclk_edges < 3) pclk_edges++;
  end

  // Predict ID, COMMIT and the working registers, the registers whose value software knows
  logic [31:0] working_model [6];

  function automatic logic [31:0] working_mask(int index);
    case (index)
      0:       return 32'h0000_0001;
      1:       return 32'h0000_07FF;
      2:       return 32'h0000_0FFF;
      default: return 32'h03FF_03FF;
    endcase
  endfunction

  function automatic logic [31:0] working_reset(int index);
    case (index)
      0:       return 32'h0000_0000;
      1:       return 32'h0000_0500;
      2:       return 32'h0000_03C0;
      default: return 32'h03FF_0000;
    endcase
  endfunction

  // Check an access that completes at the next rising edge. One that completes with apb_pslverr 0 must have been
  // done, and an error case must answer apb_pslverr 1. A commit may answer either.
  function automatic void check_completion();
    logic [9:0]  word = apb_paddr_pin[11:2];
    bit          commit = apb_pwrite_pin && word == 10'd7 && apb_pwdata_pin[0] && apb_pstrb_pin[0];
    bit          error_case = word > 10'd10 || (apb_pwrite_pin && (word == 10'd0 || word == 10'd8 || word == 10'd10));
    logic [31:0] lanes = {{8{apb_pstrb_pin[3]}}, {8{apb_pstrb_pin[2]}}, {8{apb_pstrb_pin[1]}}, {8{apb_pstrb_pin[0]}}};
    logic [31:0] want;
    string       kind = apb_pwrite_pin ? "write" : "read";

    if (!commit && apb_pslverr != error_case)
      fail($sformatf("%s of %03h completed with pslverr %0d, expected %0d", kind, apb_paddr_pin, apb_pslverr,
                     error_case));
    if (apb_pslverr) return;
    if (apb_pwrite_pin) begin
      if (word >= 10'd1 && word <= 10'd6)
        working_model[word - 1] = (working_model[word - 1] & ~lanes) |
                                  (apb_pwdata_pin & lanes & working_mask(word - 1));
    end else if (word <= 10'd7) begin
      want = word == 10'd0 ? ID_VALUE : word == 10'd7 ? 32'h0 : working_model[word - 1];
      if (apb_prdata != want)
        fail($sformatf("read of %03h completed with pslverr 0 and %08h, the register holds %08h", apb_paddr_pin,
                       apb_prdata, want));
    end
  endfunction

  // Sample late in every pclk cycle, when the drive of the falling edge has settled
  always @(negedge pclk) begin
    #5ns;
    if (pclk_edges >= 3 && presetn_unsure[2:1] == 0 && apb_pready !== (presetn_samples[1] & presetn_samples[2]))
      fail($sformatf("apb_pready is %0d, the last rising pclk edges sampled presetn %03b", apb_pready,
                     presetn_samples));
    if (!(apb_psel_pin && apb_penable_pin && !apb_pwrite_pin) && apb_prdata != 0)
      fail($sformatf("apb_prdata is %08h outside the access phase of a read", apb_prdata));
    if (pclk_edges >= 3 && !apb_pready) apb_reset_seen = 1;

    // clear the prediction once the reset has taken effect, then check the access that completes next
    if (sample_window > 0 ? !apb_pready : !presetn_samples[1])
      foreach (working_model[i]) working_model[i] = working_reset(i);
    if (apb_psel_pin && apb_penable_pin && apb_pready) check_completion();
  end

  // BIST read-back check

  logic [63:0] bist_memory [0:5][0:255];
  typedef struct {
    int          slot;
    logic [63:0] data;
  } bist_read_t;
  bist_read_t  bist_reads[$];
  logic [63:0] bist_expected;
  bit          bist_known;
  logic        bist_en_sampled;
  int          bist_low_cycles;

  always @(posedge clk) bist_en_sampled <= bist_en_pin;

  // A read sampled at edge n shows after edge n + 5 and holds until the next one. bist_en reaches the
  // output through registers, so bist_dout must be 0 only once bist_en has been low for 8 cycles.
  always @(negedge clk) begin
    while (bist_reads.size() > 0 && bist_reads[0].slot + 5 <= cycle) begin
      bist_expected = bist_reads[0].data;
      bist_known = 1;
      void'(bist_reads.pop_front());
    end
    if (!rst_n_pin) bist_known = 0;
    if (!bist_en_sampled) begin
      bist_known = 0;
      if (bist_low_cycles < 1000) bist_low_cycles++;
    end else begin
      bist_low_cycles = 0;
    end
    if (bist_low_cycles >= 8 && bist_dout != 0) fail($sformatf("bist_dout is %016h while bist_en is 0", bist_dout));
    if (bist_known && bist_dout != bist_expected)
      fail($sformatf("bist_dout is %016h, expected %016h", bist_dout, bist_expected));
  end

  // Procedures are class methods because Verilator compiles a method once but inlines a module task at
  // every call, which makes the bench slow to build.
  class bench;

    int sof_sent;
    int next_sof_slot;
    int last_line_slot;
    int commit_cycle;
    bit apb_release_bus;
    realtime decided_at;
    realtime completed_at;
    int played[$];

    // APB master

    // A transfer follows the previous one after an idle cycle, or straight from its access phase with
    // back_to_back set. With immediate set, the caller is at a falling edge of an idle bus.
    task apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                    output logic [31:0] read_data, output bit slave_error, output int wait_states,
                    input bit back_to_back = 0, input bit immediate = 0);
      apb_release_bus = 0;
      if (apb_psel && !back_to_back) begin
        @(negedge pclk);
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 0;
      end
      if (!immediate) @(negedge pclk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : 32'hA5C3_0F96;
      apb_pstrb = write ? strobe : 4'h0;
      apb_pprot = apb_pprot + 3'd1;
      @(negedge pclk);
      decided_at = pclk_rise_time;
      apb_penable = 1;
      wait_states = 0;
      #5ns;
      while (!apb_pready && wait_states < 64) begin
        wait_states++;
        @(negedge pclk);
        #5ns;
      end
      read_data = apb_prdata;
      slave_error = apb_pslverr;
      completed_at = $realtime + PCLK_PERIOD / 4;

      // return the bus to idle at the next falling edge unless another transfer claims it first
      apb_release_bus = 1;
      fork
        begin
          @(negedge pclk);
          if (apb_release_bus) begin
            apb_psel = 0;
            apb_penable = 0;
            apb_pwrite = 0;
            apb_release_bus = 0;
          end
        end
      join_none
    endtask

    task apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, bit expect_error = 0,
                   bit back_to_back = 0);
      logic [31:0] read_data;
      bit slave_error;
      int wait_states;
      apb_access(1, address, data, strobe, read_data, slave_error, wait_states, back_to_back);
      check(wait_states == 0, $sformatf("write of %03h took %0d wait states", address, wait_states));
      check(slave_error == expect_error, $sformatf("write of %08h to %03h: pslverr %0d, expected %0d", data, address,
                                                   slave_error, expect_error));
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                  input bit back_to_back = 0);
      bit slave_error;
      int wait_states;
      apb_access(0, address, 0, 0, data, slave_error, wait_states, back_to_back);
      check(wait_states == 0, $sformatf("read of %03h took %0d wait states", address, wait_states));
      check(slave_error == expect_error, $sformatf("read of %03h: pslverr %0d, expected %0d", address, slave_error,
                                                   expect_error));
    endtask

    task apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1, string what = "",
                    bit back_to_back = 0);
      logic [31:0] data;
      apb_read(address, data, 0, back_to_back);
      check((data & mask) == (value & mask), $sformatf("read of %03h%s: %08h, expected %08h (mask %08h)", address,
                                                        what, data, value, mask));
    endtask

    task read_status(output logic [31:0] status);
      apb_read(ADDR_STATUS, status);
    endtask

    // Poll STATUS for the masked bits
    task wait_status(logic [31:0] mask, logic [31:0] value, int limit, output bit reached,
                     output logic [31:0] status);
      reached = 0;
      for (int i = 0; i < limit && !reached; i++) begin
        read_status(status);
        reached = (status & mask) == value;
      end
    endtask

    task expect_status_within(logic [31:0] mask, logic [31:0] value, int limit, string what);
      bit reached;
      logic [31:0] status;
      wait_status(mask, value, limit, reached, status);
      check(reached, $sformatf("STATUS is %08h, bits %08h did not reach %08h (%s)", status, mask, value, what));
    endtask

    task clear_errors(logic [31:0] expected_bits, logic [31:0] mask = 32'h7, string what = "");
      apb_expect(ADDR_ERROR, expected_bits, mask, what);
      apb_write(ADDR_ERROR, 32'h7);
      apb_expect(ADDR_ERROR, 0, '1, " after clearing");
    endtask

    // Configuration

    task write_config(int f, bit back_to_back = 0);
      apb_write(ADDR_WIDTH, frames[f].width_word);
      apb_write(ADDR_HEIGHT, frames[f].height_word, 4'hF, 0, back_to_back);
      apb_write(ADDR_CTRL, frames[f].ctrl, 4'hF, 0, back_to_back);
      apb_write(ADDR_SLOPE_R, frames[f].slope_r, 4'hF, 0, back_to_back);
      apb_write(ADDR_SLOPE_G, frames[f].slope_g, 4'hF, 0, back_to_back);
      apb_write(ADDR_SLOPE_B, frames[f].slope_b, 4'hF, 0, back_to_back);
    endtask

    // Commit, then read UPDATE_PENDING
    task commit_config(bit back_to_back = 0);
      logic [31:0] status;
      apb_write(ADDR_COMMIT, 32'h1);
      commit_cycle = cycle;
      apb_read(ADDR_STATUS, status, 0, back_to_back);
      check(status[0], "UPDATE_PENDING is not 1 in the transfer after a commit");
    endtask

    // Pixel stream

    task stream_idle();
      s_axis_tvalid = 0;
      s_axis_tdata = 0;
      s_axis_tuser = 0;
      s_axis_tlast = 0;
    endtask

    // Go to the falling edge before edge slot
    task wait_slot(int slot);
      @(negedge clk);
      if (cycle + 1 > slot) fail($sformatf("stream is late for slot %0d", slot));
      while (cycle + 1 < slot) @(negedge clk);
    endtask

    task send_line(int f, int row, int beats, int last_beat, bit start_of_frame);
      int width = frames[f].width;
      int source_row = row < frames[f].height ? row : frames[f].height - 1;
      for (int c = 0; c < beats; c++) begin
        s_axis_tvalid = 1;
        s_axis_tdata = pixels[frames[f].input_base + source_row * width + (c < width ? c : width - 1)];
        s_axis_tuser = start_of_frame && c == 0;
        s_axis_tlast = c == last_beat;
        if (start_of_frame && c == 0) sof_sent++;
        @(negedge clk);
      end
      stream_idle();
    endtask

    // Send frame f, with a fault at fault_row. A short line ends at fault_column, and a start of frame inside a
    // line comes at fault_column.
    task send_frame(int f, int lp, int sof_slot, int entry, fault_t fault = NORMAL, int fault_row = 0,
                    int fault_column = -1);
      int width = frames[f].width;
      int rows = frames[f].height;
      if (fault == CUT) rows = fault_row;
      if (fault == SOF_IN_LINE) rows = fault_row + 1;
      if (fault == EXTRA_LINE) rows = frames[f].height + 1;
      for (int row = 0; row < rows; row++) begin
        int slot = sof_slot + row * lp;
        int beats = width;
        if (fault == SHORT_LINE && row == fault_row) beats = fault_column >= 0 ? fault_column + 1 : width - 2;
        if (fault == LONG_LINE && row == fault_row) beats = width + 2;
        wait_slot(slot);
        monitor.note_line(entry, row, slot);
        if (row == fault_row) begin
          if (fault == SHORT_LINE) monitor.note_fault(entry, slot + beats - 1);
          if (fault == LONG_LINE) monitor.note_fault(entry, slot + width - 1);
          if (fault == SOF_IN_LINE) monitor.note_fault(entry, slot + fault_column);
        end
        if (fault == SOF_IN_LINE && row == fault_row) begin
          send_line(f, row, fault_column, -1, row == 0);
          send_line(f, 0, width, width - 1, 1);
        end else begin
          send_line(f, row, beats, beats - 1, row == 0);
        end
        last_line_slot = slot;
      end
      next_sof_slot = last_line_slot + (V + 1) * lp;
    endtask

    // Send a lone beat
    task send_beat(int slot, bit start_of_frame, bit end_of_line);
      wait_slot(slot);
      s_axis_tvalid = 1;
      s_axis_tdata = 12'h5A5;
      s_axis_tuser = start_of_frame;
      s_axis_tlast = end_of_line;
      @(negedge clk);
      stream_idle();
    endtask

    function int line_period_of(int f, int lp);
      return lp > 0 ? lp : frames[f].width + MIN_BLANKING;
    endfunction

    function int slot_after(int lead);
      int soonest = cycle + lead;
      return soonest > next_sof_slot ? soonest : next_sof_slot;
    endfunction

    // Middle of the output line of line_slot
    function int mid_output(int line_slot, int width);
      return line_slot + (monitor.latency_margin >= 0 ? monitor.latency_margin : 40) + width / 2;
    endfunction

    function int expect_good(int f, int lp, int alternative = -1);
      int alternative_base = alternative >= 0 ? frames[alternative].expected_base : -1;
      return monitor.expect_frame(frames[f].name, frames[f].width, frames[f].height, lp, frames[f].expected_base,
                                  alternative_base, frames[f].height);
    endfunction

    function int expect_abandoned(int f, int lp, int max_rows, string what);
      return monitor.expect_frame({frames[f].name, " ", what}, frames[f].width, frames[f].height, lp, -1, -1,
                                  max_rows);
    endfunction

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // Wait for the last output line
    task wait_until_done(int entry);
      int deadline = cycle + (V + 1) * monitor.entries[entry].line_period + monitor.entries[entry].width + 200;
      while (!monitor.done(entry) && cycle < deadline) @(negedge clk);
      check(monitor.done(entry), $sformatf("frame %s did not finish: %0d of %0d output lines",
                                           monitor.entries[entry].name, monitor.rows_out(entry),
                                           monitor.entries[entry].height));
    endtask

    // Give FRAME_ACTIVE time to cross into the pclk domain first, so a frame that has just started is not
    // taken for an idle block
    task wait_idle(string what);
      repeat (6) @(posedge pclk);
      expect_status_within(FRAME_ACTIVE, 0, 400, {"frame control back to idle ", what});
    endtask

    // Play frames back to back. Frame i + 1 starts (V + 1) line periods plus blank_extra cycles after the
    // last line of frame i, and its configuration is written and committed during frame i, once the commit
    // of frame i has been served.
    task play(int list[$], int lp = 0, int blank_extra = 0, int lead = 40, bit configure_first = 1);
      int count = list.size();
      int configured = 0;
      int commit_cycles[$];
      int sof_base;

      played.delete();
      if (configure_first) begin
        expect_status_within(UPDATE_PENDING, 0, 200, "before configuring");
        write_config(list[0]);
        commit_config();
      end
      configured = 1;
      sof_base = sof_sent;

      fork
        begin : stream
          for (int i = 0; i < count; i++) begin
            int f = list[i];
            int period = line_period_of(f, lp);
            int slot = i == 0 ? slot_after(lead) : next_sof_slot + blank_extra;
            int entry;
            while (configured <= i && cycle + 2 < slot) @(negedge clk);
            if (configured <= i) begin
              fail($sformatf("configuration of frame %s was not committed before its start of frame", frames[f].name));
              while (configured <= i) @(negedge clk);
              slot = cycle + 8;
            end else if (i > 0 && slot - commit_cycles[i - 1] < 60) begin
              fail($sformatf("configuration of frame %s committed only %0d cycles before its start of frame",
                             frames[f].name, slot - commit_cycles[i - 1]));
            end
            entry = expect_good(f, period);
            played.push_back(entry);
            $display("stream: frame %s, %0d x %0d, Lp %0d, start of frame at cycle %0d", frames[f].name,
                     frames[f].width, frames[f].height, period, slot);
            send_frame(f, period, slot, entry);
          end
        end
        begin : configuration
          for (int i = 1; i < count; i++) begin
            while (sof_sent < sof_base + i) @(negedge pclk);
            expect_status_within(UPDATE_PENDING, 0, 200, {"commit served by ", frames[list[i - 1]].name});
            write_config(list[i]);
            commit_config();
            commit_cycles.push_back(commit_cycle);
            configured++;
          end
        end
      join
      foreach (played[i]) wait_until_done(played[i]);
    endtask

    // Resets

    task reset_all();
      rst_n = 0;
      presetn = 0;
      repeat (8) @(posedge pclk);
      #2ns;
      presetn = 1;
      rst_n = 1;
      repeat (6) @(posedge pclk);
    endtask

    // Check the working registers against the configuration of frame f, STATUS apart
    task expect_working(int f, string what);
      apb_expect(ADDR_ID, ID_VALUE);
      apb_expect(ADDR_CTRL, frames[f].ctrl, '1, what);
      apb_expect(ADDR_WIDTH, frames[f].width_word, '1, what);
      apb_expect(ADDR_HEIGHT, frames[f].height_word, '1, what);
      apb_expect(ADDR_SLOPE_R, frames[f].slope_r, '1, what);
      apb_expect(ADDR_SLOPE_G, frames[f].slope_g, '1, what);
      apb_expect(ADDR_SLOPE_B, frames[f].slope_b, '1, what);
      apb_expect(ADDR_COMMIT, 32'h0);
      apb_expect(ADDR_ERROR, 32'h0);
    endtask

    // Check reset values, STATUS apart
    task expect_reset_values();
      apb_expect(ADDR_ID, ID_VALUE);
      apb_expect(ADDR_CTRL, 32'h0);
      apb_expect(ADDR_WIDTH, 32'h500);
      apb_expect(ADDR_HEIGHT, 32'h3C0);
      apb_expect(ADDR_SLOPE_R, 32'h03FF_0000);
      apb_expect(ADDR_SLOPE_G, 32'h03FF_0000);
      apb_expect(ADDR_SLOPE_B, 32'h03FF_0000);
      apb_expect(ADDR_COMMIT, 32'h0);
      apb_expect(ADDR_ERROR, 32'h0);
    endtask

    function realtime later_release();
      return rst_n_rise_time > presetn_rise_time ? rst_n_rise_time : presetn_rise_time;
    endfunction

    // Read STATUS back to back until the core reads configured with no update pending. A read decided
    // CONFIGURED_PCLK cycles or more after the later reset release must show it.
    task expect_configured(string what);
      logic [31:0] status;
      realtime bound = later_release() + CONFIGURED_PCLK * PCLK_PERIOD;
      int reads = 0;
      do begin
        apb_read(ADDR_STATUS, status, 0, reads > 0);
        reads++;
      end while ((status & 32'h7) != CORE_CONFIGURED && decided_at < bound);
      check((status & 32'h7) == CORE_CONFIGURED, $sformatf(
            "STATUS is %08h at %.1f pclk cycles after the later reset release, expected %08h (%s)", status,
            (decided_at - later_release()) / PCLK_PERIOD, CORE_CONFIGURED, what));
    endtask

    // The first load after a core reset raises UPDATE_PENDING for a short time. Catch it with STATUS reads back to
    // back, refuse a commit in it, and expect the core configured on the held bus without a start of frame.
    task refuse_commit_in_first_load(string what);
      logic [31:0] status;
      int reads = 0;
      do begin
        apb_read(ADDR_STATUS, status, 0, reads > 0);
        reads++;
      end while (!status[0] && !status[1] && reads < 20);
      check(status[0], $sformatf("STATUS is %08h, UPDATE_PENDING did not read 1 in the first load %s", status, what));
      if (status[0]) apb_write(ADDR_COMMIT, 32'h1, 4'hF, 1, 1);
      expect_configured({"first load ", what});
    endtask

    // After the resets the core asks for the held bus and loads it at once, with no start of frame. A lone beat
    // that is both start of frame and end of line is then counted and aborts at once on LINE_LENGTH.
    task prime_core();
      expect_configured("before any start of frame");
      apb_expect(ADDR_FRAME_COUNT, 0, '1, " before the first start of frame");
      apb_expect(ADDR_ERROR, 0, '1, " before the first start of frame");
      send_beat(slot_after(8), 1, 1);
      wait_idle("after the one-beat frame");
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the one-beat frame");
      clear_errors(LINE_LENGTH, '1, " after the one-beat frame");
      apb_expect(ADDR_FRAME_COUNT, 1, '1, " after the one-beat frame");
      next_sof_slot = cycle + 4;
      step_done("core configured without a frame, one-beat frame counted");
    endtask

    task start_run(string name, int limit);
      test_name = name;
      watchdog_limit = cycle + limit;
      step_errors = errors + monitor.errors;
      $display("run %s: start", name);
      reset_all();
    endtask

    // Run workload

    task run_workload();
      int f;
      int first_in;
      int last_out;
      int latency;
      start_run("workload", 60000);
      f = load_case("workload");
      if (f < 0) return;
      prime_core();
      play('{f}, WORKLOAD_LINE_PERIOD);
      if (monitor.latency_margin < 0 || monitor.last_out_slot(played[0]) < 0) begin
        fail("workload produced no output, so no figures");
        return;
      end
      first_in = monitor.line_slots[monitor.entries[played[0]].line_base];
      last_out = monitor.last_out_slot(played[0]);
      latency = V * WORKLOAD_LINE_PERIOD + monitor.latency_margin;
      $display("FIGURE cycles %0d", last_out - first_in + 1);
      $display("FIGURE latency_cycles %0d", latency);
      check(last_out - first_in + 1 <= CYCLES_LIMIT, $sformatf("workload takes %0d cycles", last_out - first_in + 1));
      check(latency <= LATENCY_LIMIT, $sformatf("latency %0d is above %0d", latency, LATENCY_LIMIT));
      step_done("1280 x 24");
    endtask

    // Run frames

    task run_frames();
      int borders;
      int change;
      start_run("frames", 20000);
      borders = load_case("borders");
      change = load_case("change");
      if (borders < 0 || change < 0) return;
      prime_core();
      play('{borders, borders + 1, borders + 2, borders + 3, change, change + 1, change + 2});
      wait_idle("after the frames");
      apb_expect(ADDR_ERROR, 0);
      apb_expect(ADDR_FRAME_COUNT, 8);
      step_done("borders and change at minimum blanking");
    endtask

    // Run clamp_bypass

    task run_clamp_bypass();
      int clamp;
      int bypass;
      start_run("clamp_bypass", 16000);
      clamp = load_case("clamp");
      bypass = load_case("bypass");
      if (clamp < 0 || bypass < 0) return;
      prime_core();
      play('{clamp, clamp + 1});
      step_done("clamp");
      play('{bypass}, 150, 0, 37);
      wait_idle("after bypass");
      apb_expect(ADDR_ERROR, 0);
      step_done("bypass");
    endtask

    // Run saturate

    task run_saturate();
      int saturate;
      bit has_zero;
      bit has_full;
      start_run("saturate", 12000);
      saturate = load_case("saturate");
      if (saturate < 0) return;
      for (int f = saturate; f < saturate + 2; f++)
        for (int i = 0; i < frames[f].width * frames[f].height; i++) begin
          logic [23:0] beat = monitor.expected_at(frames[f].expected_base + i);
          if (beat[11:0] == 12'd0) has_zero = 1;
          if (beat[11:0] == 12'd4095) has_full = 1;
        end
      check(has_zero && has_full, $sformatf("saturate case: Bayer 0 present %0d, 4095 present %0d", has_zero, has_full));
      prime_core();
      play('{saturate, saturate + 1}, 0, 25);
      wait_idle("after saturate");
      apb_expect(ADDR_ERROR, 0);
      step_done("outputs 0 and 4095");
    endtask

    // Run apb

    task walk_register(logic [11:0] address, logic [31:0] mask, string name, output logic [31:0] value);
      logic [31:0] lanes;
      logic [31:0] data;
      apb_write(address, 32'hFFFF_FFFF);
      apb_expect(address, mask, '1, {" ", name, " all ones"});
      apb_write(address, 32'h0);
      apb_expect(address, 32'h0, '1, {" ", name, " all zeros"});
      value = 0;
      for (int strobe = 0; strobe < 16; strobe++) begin
        lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        data = 32'hA5C3_5A3C ^ (32'h1357_9BDF * 32'(strobe + 1));
        apb_write(address, data, 4'(strobe));
        value = ((value & ~lanes) | (data & lanes)) & mask;
        apb_expect(address, value, '1, $sformatf(" %s after pstrb %04b", name, strobe[3:0]));
      end
    endtask

    // The new count passes two synchronizer stages before the APB copy can load it, one edge later, so a read
    // decided at the third rising pclk edge after the start of frame still returns the old count.
    task expect_count_held(int slot);
      logic [31:0] old_count;
      logic [31:0] data;
      bit slave_error;
      int wait_states;
      apb_read(ADDR_FRAME_COUNT, old_count);
      fork
        send_beat(slot, 1, 1);
        begin
          wait_slot(slot);
          @(posedge clk);
          repeat (2) @(posedge pclk);
          @(negedge pclk);
          apb_access(0, ADDR_FRAME_COUNT, 0, 0, data, slave_error, wait_states, 0, 1);
          check(data == old_count && !slave_error, $sformatf(
                "FRAME_COUNT read at the third pclk edge after a start of frame: %08h, expected %08h", data,
                old_count));
        end
      join
      wait_idle("after a one-beat frame");
      apb_expect(ADDR_FRAME_COUNT, old_count + 1, '1, " after a one-beat frame");
      clear_errors(LINE_LENGTH, '1, " after a one-beat frame");
    endtask

    task run_apb();
      logic [31:0] data;
      int small_case;
      int clamp;
      int clamp_bypass;
      int lp;
      int entry;
      logic [11:0] unmapped[$] = '{12'h02C, 12'h030, 12'h03C, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
      logic [11:0] working[6] = '{ADDR_CTRL, ADDR_WIDTH, ADDR_HEIGHT, ADDR_SLOPE_R, ADDR_SLOPE_G, ADDR_SLOPE_B};
      logic [31:0] shadow[6];

      start_run("apb", 25000);
      small_case = load_case("small");
      clamp = load_case("clamp");
      if (small_case < 0 || clamp < 0) return;
      clamp_bypass = bypass_variant(clamp);

      // refuse a commit while the first load after reset is pending
      refuse_commit_in_first_load("after reset");
      step_done("commit refused while the first load is pending");

      // check reset values
      expect_reset_values();
      apb_expect(ADDR_FRAME_COUNT, 0);
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the first load");
      apb_expect(ADDR_ID + 12'h3, ID_VALUE, '1, " with address bits 1 and 0 set");
      step_done("reset values");

      prime_core();
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7);

      // walk every strobe pattern
      walk_register(ADDR_CTRL, 32'h0000_0001, "CTRL", shadow[0]);
      walk_register(ADDR_WIDTH, 32'h0000_07FF, "WIDTH", shadow[1]);
      walk_register(ADDR_HEIGHT, 32'h0000_0FFF, "HEIGHT", shadow[2]);
      walk_register(ADDR_SLOPE_R, 32'h03FF_03FF, "SLOPE_R", shadow[3]);
      walk_register(ADDR_SLOPE_G, 32'h03FF_03FF, "SLOPE_G", shadow[4]);
      walk_register(ADDR_SLOPE_B, 32'h03FF_03FF, "SLOPE_B", shadow[5]);
      apb_write(ADDR_WIDTH + 12'h1, 32'h0000_0123);
      shadow[1] = 32'h0000_0123;
      apb_expect(ADDR_WIDTH + 12'h2, 32'h0000_0123, '1, " WIDTH through address bits 1 and 0");
      step_done("working registers, strobes and unused bits");

      // answer errors and change nothing
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], data, 1);
        apb_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1);
      end
      apb_write(ADDR_ID, 32'h0, 4'hF, 1);
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1);
      apb_write(ADDR_FRAME_COUNT, 32'h0, 4'hF, 1);
      apb_expect(ADDR_ID, ID_VALUE);
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after writes to read-only registers");
      apb_expect(ADDR_FRAME_COUNT, 1);
      foreach (shadow[i]) apb_expect(working[i], shadow[i], '1, " after the refused writes");
      step_done("pslverr on unmapped addresses and read-only registers");

      // run transfers back to back
      apb_expect(ADDR_ID, ID_VALUE);
      foreach (shadow[i]) apb_expect(working[i], shadow[i], '1, " back to back", 1);
      apb_write(ADDR_CTRL, ~shadow[0], 4'hF, 0, 1);
      apb_expect(ADDR_CTRL, ~shadow[0] & 32'h1, '1, " back to back after its write", 1);
      apb_read(12'h030, data, 1, 1);
      apb_expect(ADDR_ID, ID_VALUE, '1, " back to back after an error response", 1);
      apb_write(ADDR_CTRL, shadow[0], 4'hF, 0, 1);
      apb_expect(ADDR_ERROR, 0, '1, " back to back", 1);
      step_done("back-to-back transfers");

      // ignore commits of nothing
      apb_write(ADDR_COMMIT, 32'h1, 4'hE);
      apb_expect(ADDR_STATUS, 0, UPDATE_PENDING, " after a commit with pstrb[0] clear");
      apb_write(ADDR_COMMIT, 32'hFFFF_FFFE);
      apb_expect(ADDR_STATUS, 0, UPDATE_PENDING, " after a commit of 0");
      wait_cycles(40);
      apb_expect(ADDR_STATUS, 0, UPDATE_PENDING, " a while after the commits of nothing");
      step_done("COMMIT with pstrb[0] = 0 or bit 0 = 0 does nothing");

      // follow STATUS and FRAME_COUNT through a frame
      write_config(small_case);
      commit_config(1);
      apb_write(ADDR_COMMIT, 32'h1, 4'hF, 1);
      apb_expect(ADDR_STATUS, UPDATE_PENDING | CORE_CONFIGURED, 32'h7, " with a commit pending");
      lp = line_period_of(small_case, 0);
      entry = expect_good(small_case, lp);
      fork
        send_frame(small_case, lp, slot_after(40), entry);
        begin
          while (monitor.line_slots[monitor.entries[entry].line_base + 4] < 0) @(negedge clk);
          expect_status_within(32'h7, CORE_CONFIGURED | FRAME_ACTIVE, 20, "mid-frame, commit served");
          apb_expect(ADDR_FRAME_COUNT, 2, '1, " during the second frame");
        end
      join
      wait_cycles(lp + 40);
      apb_expect(ADDR_STATUS, CORE_CONFIGURED | FRAME_ACTIVE, 32'h7, " during the generated lines");
      wait_until_done(entry);
      wait_idle("after the small frame");
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the frame");
      step_done("STATUS bits and FRAME_COUNT across a frame");

      // clear ERROR bits by writing 1
      send_beat(slot_after(8), 1, 1);
      wait_idle("after a short line");
      apb_expect(ADDR_FRAME_COUNT, 3);
      apb_expect(ADDR_ERROR, LINE_LENGTH);
      apb_write(ADDR_ERROR, 32'hFFFF_FFFE);
      apb_expect(ADDR_ERROR, LINE_LENGTH, '1, " after writing 0 to bit 0");
      apb_write(ADDR_ERROR, 32'h1, 4'hE);
      apb_expect(ADDR_ERROR, LINE_LENGTH, '1, " after writing 1 with pstrb[0] clear");
      apb_write(ADDR_ERROR, 32'h1);
      apb_expect(ADDR_ERROR, 0, '1, " after writing 1 to bit 0");
      step_done("ERROR write-1-to-clear");

      // hold FRAME_COUNT until the new count has crossed, at several clock phases
      for (int phase = 0; phase < 6; phase++) expect_count_held(slot_after(20) + phase);
      step_done("FRAME_COUNT unchanged for three pclk edges after a start of frame");

      // keep a write after a commit for the next commit
      play('{clamp});
      apb_write(ADDR_CTRL, frames[clamp].ctrl | 32'h1);
      commit_config();
      apb_write(ADDR_CTRL, frames[clamp].ctrl);
      apb_write(ADDR_WIDTH, 32'h10);
      apb_write(ADDR_SLOPE_G, 32'h0020_0020);
      apb_write(ADDR_COMMIT, 32'h1, 4'hF, 1);
      play('{clamp_bypass}, 0, 0, 40, 0);
      wait_idle("after the committed frame");
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the committed frame");
      apb_expect(ADDR_CTRL, frames[clamp].ctrl);
      apb_expect(ADDR_WIDTH, 32'h10);
      apb_expect(ADDR_SLOPE_G, 32'h0020_0020);
      step_done("frame runs on the committed value, not on the later write");

      // race a commit against a start of frame. The frame may run on either configuration, never on the write
      // that follows the commit.
      write_config(clamp);
      entry = expect_good(clamp_bypass, line_period_of(clamp, 0), clamp);
      fork
        begin
          apb_write(ADDR_COMMIT, 32'h1);
          apb_write(ADDR_COMMIT, 32'h1, 4'hF, 1);
          apb_write(ADDR_SLOPE_R, 32'h0010_0010);
          apb_write(ADDR_SLOPE_G, 32'h0010_0010);
          apb_write(ADDR_SLOPE_B, 32'h0010_0010);
        end
        begin
          // start the frame a few cycles into the access phase of the commit
          while (!(apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDR_COMMIT)) @(negedge clk);
          send_frame(clamp, line_period_of(clamp, 0), cycle + 3, entry);
        end
      join
      wait_until_done(entry);
      play('{clamp}, 0, 0, 40, 0);
      wait_idle("after the racing commit");
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the racing commit was served");
      apb_expect(ADDR_FRAME_COUNT, 13);
      step_done("commit racing a start of frame");
    endtask

    // Run bist

    function logic [63:0] bist_pattern(int buffer, int address, int seed);
      logic [63:0] word;
      word = {8'(buffer), 8'(address), 8'(seed), 8'(~address), 32'h0};
      word[31:0] = word[63:32] ^ 32'h9E37_79B9 * (buffer + 1) + 32'(address * 7919 + seed);
      return word;
    endfunction

    // Pack five pixels of a row into a line buffer word
    function logic [63:0] buffer_word(int f, int row, int word);
      logic [63:0] value = '0;
      for (int lane = 0; lane < 5; lane++)
        value[12 * lane +: 12] = pixels[frames[f].input_base + row * frames[f].width + 5 * word + lane];
      return value;
    endfunction

    // Row s stays in buffer s mod 6 until the next start of frame, as generated lines write nothing. Only the
    // words that lie wholly inside the line are compared.
    task expect_last_rows(int f);
      int height = frames[f].height;
      int words = frames[f].width / 5;
      bist_en = 1;
      wait_cycles(4);
      for (int row = height - 6; row < height; row++)
        for (int word = 0; word < words; word++) bist_memory[row % 6][word] = buffer_word(f, row, word);
      for (int b = 0; b < 6; b++) begin
        for (int word = 0; word < words; word++) bist_request(0, 1, 6'h3F, 8'(word), 0, 3'(b));
        bist_drain();
      end
      bist_en = 0;
      bist_men = 0;
    endtask

    // Drive one request at the next falling edge
    task bist_request(bit write, bit read, logic [5:0] men, logic [7:0] address, logic [63:0] data,
                      logic [2:0] rsel, bit dropped = 0);
      @(negedge clk);
      bist_wen = write;
      bist_ren = read;
      bist_men = men;
      bist_addr = address;
      bist_din = data;
      bist_rsel = rsel;
      if (!dropped) begin
        if (write) begin
          for (int b = 0; b < 6; b++) if (men[b]) bist_memory[b][address] = data;
        end else if (read) begin
          bist_reads.push_back('{cycle + 1, (rsel < 6 && men[rsel]) ? bist_memory[rsel][address] : 64'h0});
        end
      end
    endtask

    task bist_nop();
      @(negedge clk);
      bist_wen = 0;
      bist_ren = 0;
      bist_din = '0;
    endtask

    task bist_drain();
      bist_nop();
      wait_cycles(8);
    endtask

    task run_bist();
      int small_case;
      int entry;
      int lp;
      int sof;
      start_run("bist", 15000);
      small_case = load_case("small");
      if (small_case < 0) return;

      // write through all selects, then one at a time
      bist_en = 1;
      wait_cycles(4);
      for (int a = 0; a < 256; a++) bist_request(1, 0, 6'h3F, 8'(a), bist_pattern(7, a, 1), 0);
      for (int b = 0; b < 6; b++)
        for (int a = 0; a < 192; a++) bist_request(1, a % 3 == 0, 6'(1 << b), 8'(a), bist_pattern(b, a, 2), 0);
      bist_drain();
      step_done("writes with bist_men one-hot and all");

      // read every buffer back, a word a cycle
      for (int b = 0; b < 8; b++) begin
        bist_request(0, 0, 6'h3F, 0, 0, 3'(b));
        wait_cycles(8);
        for (int a = 0; a < 256; a++) bist_request(0, 1, 6'h3F, 8'(a), 0, 3'(b));
        bist_drain();
      end
      for (int b = 0; b < 6; b++) begin
        for (int a = 0; a < 4; a++) bist_request(0, 1, 6'h3F, 8'(a * 61), 0, 3'(b));
        for (int a = 0; a < 4; a++) bist_request(0, 1, 6'h3F & ~6'(1 << b), 8'(a * 61), 0, 3'(b));
        for (int a = 0; a < 4; a++) bist_request(0, 1, 6'(1 << b), 8'(a * 61 + 1), 0, 3'(b));
        bist_drain();
      end
      step_done("read-back at latency 5, rsel 6 and 7, unselected buffers");

      // drop writes during a core reset
      @(posedge clk);
      #1ns;
      rst_n = 0;
      for (int a = 0; a < 4; a++) bist_request(1, 0, 6'h3F, 8'(a), 64'hFFFF_0000_FFFF_0000, 0, 1);
      bist_nop();
      wait_cycles(30);
      @(posedge clk);
      #1ns;
      rst_n = 1;
      wait_cycles(10);
      for (int b = 0; b < 6; b++) for (int a = 0; a < 4; a++) bist_request(0, 1, 6'h3F, 8'(a), 0, 3'(b));
      bist_drain();
      bist_en = 0;
      bist_men = 0;
      wait_cycles(20);
      step_done("writes during a core reset dropped");

      // raise BIST in the middle of an output line
      prime_core();
      write_config(small_case);
      commit_config();
      lp = line_period_of(small_case, 0);
      sof = slot_after(40);
      entry = expect_abandoned(small_case, lp, 4 - V + 1, "under BIST");
      fork
        send_frame(small_case, lp, sof, entry);
        begin
          while (cycle + 1 < mid_output(sof + 4 * lp, frames[small_case].width)) @(negedge clk);
          bist_en = 1;
          wait_cycles(3);
          for (int a = 0; a < 32; a++) bist_request(1, 0, 6'h3F, 8'(a * 8), bist_pattern(9, a, 3), 0);
          for (int b = 0; b < 6; b++) begin
            for (int a = 0; a < 32; a += 6) bist_request(0, 1, 6'h3F, 8'(a * 8), 0, 3'(b));
            bist_drain();
          end
          bist_en = 0;
        end
      join
      wait_idle("after the frame under BIST");
      apb_expect(ADDR_ERROR, 0, '1, " after BIST in mid-frame");
      monitor.close_frame(entry);
      play('{small_case}, 0, 0, 40, 0);
      step_done("BIST in mid-frame, next frame bit-exact");

      // read back the last rows of the second of two frames
      play('{small_case, small_case}, 0, 0, 40, 0);
      expect_last_rows(small_case);
      wait_idle("after reading the line buffers");
      apb_expect(ADDR_ERROR, 0, '1, " after reading the line buffers");
      step_done("line buffers hold the last six input rows after two frames");
    endtask

    // Run errors

    task faulty_frame(int f, int lp, fault_t fault, int fault_row, int max_rows, logic [31:0] error_bit,
                      string what);
      int entry = expect_abandoned(f, lp, max_rows, what);
      int sof = slot_after(40);
      send_frame(f, lp, sof, entry, fault, fault_row);
      wait_idle(what);
      clear_errors(error_bit, 32'h7, {" after ", what});
      monitor.close_frame(entry);
    endtask

    task run_errors();
      int small_case;
      int lp;
      int entry;
      int sof;
      start_run("errors", 40000);
      small_case = load_case("small");
      if (small_case < 0) return;
      // leave room in the last line period of the tail for a start of frame after the last output line
      lp = frames[small_case].width + 84;
      prime_core();
      play('{small_case}, lp);

      // cut a line short, then stretch one
      faulty_frame(small_case, lp, SHORT_LINE, 5, 5 - V + 1, LINE_LENGTH, "short line");
      play('{small_case}, lp, 0, 40, 0);
      step_done("short line");

      faulty_frame(small_case, lp, LONG_LINE, 4, 4 - V + 1, LINE_LENGTH, "long line");
      play('{small_case}, lp, 0, 40, 0);
      step_done("long line");

      // start a new frame while output row 0 leaves
      entry = expect_abandoned(small_case, lp, 4 - V, "cut by a start of frame");
      sof = slot_after(40);
      send_frame(small_case, lp, sof, entry, CUT, 4);
      send_frame(small_case, lp, mid_output(sof + 3 * lp, frames[small_case].width), -1);
      wait_idle("after a start of frame in a frame");
      clear_errors(SOF_IN_FRAME, 32'h7, " after a start of frame in a frame");
      monitor.close_frame(entry);
      play('{small_case}, lp, 0, 40, 0);
      step_done("start of frame inside a frame");

      // detect missing lines after 2 Lp, not before
      entry = expect_abandoned(small_case, lp, 6 - V, "missing lines");
      sof = slot_after(40);
      send_frame(small_case, lp, sof, entry, CUT, 6);
      while (cycle < last_line_slot + lp * 3 / 2) @(negedge clk);
      apb_expect(ADDR_ERROR, 0, '1, " 1.5 Lp after the last line");
      while (cycle < last_line_slot + 2 * lp + 60) @(negedge clk);
      apb_expect(ADDR_ERROR, LINE_COUNT, '1, " 2 Lp after the last line");
      wait_idle("after missing lines");
      clear_errors(LINE_COUNT, 32'h7, " after missing lines");
      monitor.close_frame(entry);
      play('{small_case}, lp, 0, 40, 0);
      step_done("missing lines");

      // add a line during the tail
      faulty_frame(small_case, lp, EXTRA_LINE, 0, frames[small_case].height - V + 1, LINE_COUNT, "extra line");
      play('{small_case}, lp, 0, 40, 0);
      step_done("extra line during the tail");

      // send a lone start of frame with tlast in Abort, which drops it and sets SOF_IN_FRAME alone
      entry = expect_abandoned(small_case, lp, frames[small_case].height - V + 1,
                               "extra line, then a start of frame in Abort");
      sof = slot_after(40);
      send_frame(small_case, lp, sof, entry, EXTRA_LINE, 0);
      send_beat(last_line_slot + frames[small_case].width + 10, 1, 1);
      wait_idle("after a start of frame with tlast in Abort");
      clear_errors(LINE_COUNT | SOF_IN_FRAME, 32'h7, " after a start of frame with tlast in Abort");
      monitor.close_frame(entry);
      play('{small_case}, lp, 0, 40, 0);
      step_done("start of frame with tlast in Abort");

      // send a lone start of frame during the generated lines, without and with tlast. It starts no line, so it
      // sets SOF_IN_FRAME alone.
      for (int last = 0; last < 2; last++) begin
        string what = last ? string'(" after a start of frame with tlast in the tail") :
                             string'(" after a start of frame in the tail");
        entry = expect_good(small_case, lp);
        sof = slot_after(40);
        fork
          send_frame(small_case, lp, sof, entry);
          send_beat(sof + (frames[small_case].height - 1) * lp + lp + 6, 1, last);
        join
        wait_until_done(entry);
        wait_idle(what);
        clear_errors(SOF_IN_FRAME, 32'h7, what);
      end

      // send a whole frame below the minimum vertical blanking, after the last output line
      entry = expect_good(small_case, lp);
      sof = slot_after(40);
      send_frame(small_case, lp, sof, entry);
      send_frame(small_case, lp, last_line_slot + V * lp + LATENCY_MARGIN_MAX + frames[small_case].width + 12, -1);
      wait_until_done(entry);
      wait_idle("after a frame below the minimum blanking");
      clear_errors(SOF_IN_FRAME, SOF_IN_FRAME, " after a frame below the minimum blanking");
      play('{small_case}, lp, 0, 40, 0);
      step_done("start of frame below the minimum vertical blanking");

      // count frame starts only
      wait_idle("at the end");
      apb_expect(ADDR_FRAME_COUNT, 18, '1, " after 18 frame starts and 5 dropped ones");
      step_done("FRAME_COUNT counts frame starts only");
    endtask

    // Run core_reset

    // The first read is decided 4 pclk cycles after the reset asserts and the second 9 cycles after it. The APB
    // side raises no request of its own while the core is in reset, so UPDATE_PENDING shows only a commit.
    task core_reset_reads(logic [31:0] pending);
      repeat (4) @(posedge pclk);
      apb_expect(ADDR_STATUS, 0, CORE_CONFIGURED | FRAME_ACTIVE, " during the core reset");
      repeat (3) @(posedge pclk);
      apb_expect(ADDR_FRAME_COUNT, 0, '1, " during the core reset");
      apb_expect(ADDR_STATUS, pending, 32'h7, " late in the core reset");
    endtask

    // Set rst_n late in a low clk phase, so its pin falls 1 ns after the next rising edge while that edge's beat
    // is still on the outputs. The monitor checks that they are idle 1 ns later.
    task reset_core_between_edges();
      #2ns;
      rst_n = 0;
      @(posedge clk);
      #0.5ns;
      check(m_axis_tvalid && m_axis_tdata != 0, $sformatf(
            "no beat with non-zero data leaving as the core reset asserts (tvalid %0d, tdata %06h)", m_axis_tvalid,
            m_axis_tdata));
      @(negedge rst_n_pin);
      #1ns;
    endtask

    // Go to the falling edge before a start-of-frame slot whose next pclk rising edge comes 1.5 ns or more after the
    // clk edge that follows the slot, and before the one after that. The core loads at the edge that follows the
    // slot, because the input stage registers the beat. Given a reference edge, take the first slot whose edge lies
    // a whole number of 100 pclk periods after it instead. The clocks are then back at the reference's phases within
    // a few ps, so the trial repeats the timing of the one that set the reference.
    task wait_load_slot(inout realtime reference, output int slot);
      realtime edge_time;
      realtime pclk_next;
      realtime offset;
      forever begin
        @(negedge clk);
        edge_time = $realtime + clk_half_period;
        if (reference > 0) begin
          offset = edge_time - reference;
          offset -= 100 * PCLK_PERIOD * $floor(offset / (100 * PCLK_PERIOD) + 0.5);
          if (magnitude(offset) < 0.1ns) break;
        end else begin
          pclk_next = pclk_rise_time + PCLK_PERIOD;
          while (pclk_next <= edge_time) pclk_next += PCLK_PERIOD;
          if (pclk_next > edge_time + 2 * clk_half_period + 1.5ns && pclk_next < edge_time + 4 * clk_half_period - 0.5ns)
            break;
        end
      end
      if (reference == 0) reference = edge_time;
      slot = cycle + 1;
    endtask

    // Load the committed configuration with a lone start of frame and assert rst_n 1 ns after the next clk edge,
    // before any pclk edge can have sampled the acknowledge. The request stays up through the reset. After the
    // release the core acknowledges it without a load and then asks for the held bus, which still holds the commit.
    // UPDATE_PENDING may read 0 for one pclk cycle between the two, while CORE_CONFIGURED reads 0, so of the reads,
    // two cycles apart, none in the reset and at most one after it may show both bits 0. Phase selects the cycles
    // in which the transfers are decided, and trials with the same reference repeat the same clock phases, so that
    // the two phases together see every cycle.
    //
    // Without probe, STATUS is read back to back through the reset until two cycles past the configured bound,
    // and the frame at the first-load bound must run on the held configuration. With probe, the working registers
    // hold the configuration loaded before, and commits follow back to back from the reset on until one is
    // accepted. Each must be refused while the request stands and accepted from the configured bound on, and the
    // next frame must run on the accepted one, wherever in the first load it came.
    task reset_after_load(int loaded, int held, int phase, bit probe, inout realtime reference, output int zero_after);
      int lp = line_period_of(held, 0);
      int slot;
      int sof;
      int entry;
      int reads = 0;
      int zero_in_reset = 0;
      int commits = 0;
      bit accepted = 0;
      bit sent = 0;
      realtime accepted_at = 0;
      realtime released = 0;

      zero_after = 0;
      write_config(held);
      commit_config();
      if (probe) write_config(loaded);
      wait_load_slot(reference, slot);
      s_axis_tvalid = 1;
      s_axis_tdata = 12'h5A5;
      s_axis_tuser = 1;
      s_axis_tlast = 0;
      sof_sent++;
      @(negedge clk);
      stream_idle();
      #2ns;
      rst_n = 0;
      @(negedge rst_n_pin);
      $display("run core_reset: start of frame at cycle %0d, rst_n asserted in cycle %0d, %s at phase %0d", slot, cycle,
               probe ? string'("commits") : string'("STATUS reads"), phase);

      fork
        begin
          logic [31:0] status;
          logic [31:0] data;
          bit slave_error;
          int wait_states;
          @(posedge pclk);
          repeat (phase) @(negedge pclk);

          // read STATUS back to back until the frame has started and the configured bound has passed
          while (!probe && reads < 60 && (!sent || released == 0 ||
                                          decided_at < released + (CONFIGURED_PCLK + 2) * PCLK_PERIOD)) begin
            apb_read(ADDR_STATUS, status, 0, 1);
            reads++;
            if (released == 0 || decided_at < released) begin
              if (status[1:0] == 2'b00) zero_in_reset++;
            end else begin
              if (status[1:0] == 2'b00) zero_after++;
              if (decided_at - released > CONFIGURED_PCLK * PCLK_PERIOD - 1ps)
                check(status[1:0] == 2'b10, $sformatf("STATUS is %08h %.1f pclk cycles after the core reset release",
                                                      status, (decided_at - released) / PCLK_PERIOD));
            end
          end

          // commit back to back until a commit is accepted
          while (probe && !accepted && commits < 60) begin
            apb_access(1, ADDR_COMMIT, 32'h1, 4'hF, data, slave_error, wait_states, 1);
            commits++;
            accepted = !slave_error;
            if (accepted) accepted_at = decided_at;
            if (released == 0 || decided_at < released)
              check(slave_error, "commit accepted during a core reset with the request up");
            else if (decided_at - released > CONFIGURED_PCLK * PCLK_PERIOD - 1ps)
              check(!slave_error, $sformatf("commit refused %.1f pclk cycles after the core reset release",
                                            (decided_at - released) / PCLK_PERIOD));
          end
          if (probe) begin
            check(accepted, $sformatf("no commit accepted in %0d commits after the core reset", commits));
            apb_read(ADDR_STATUS, status, 0, 1);
            check(status[0], $sformatf("STATUS is %08h in the transfer after the accepted commit", status));
          end
        end
        begin
          repeat (6) @(posedge pclk);
          @(posedge clk);
          #1ns;
          rst_n = 1;
          @(posedge rst_n_pin);
          released = $realtime;

          // send the frame at the bound, or on the accepted commit after it
          if (probe) begin
            while (!accepted && commits < 60) @(negedge clk);
            lp = line_period_of(loaded, 0);
            sof = slot_after(40);
            entry = expect_good(loaded, lp);
            $display("stream: frame %s at cycle %0d, after the commit accepted %.1f pclk cycles after rst_n",
                     frames[loaded].name, sof, (accepted_at - released) / PCLK_PERIOD);
            send_frame(loaded, lp, sof, entry);
          end else begin
            wait_first_load_bound(released, 1, sof);
            entry = expect_good(held, lp);
            sent = 1;
            $display("stream: frame %s at cycle %0d, the bound after rst_n", frames[held].name, sof);
            send_frame(held, lp, sof, entry);
          end
        end
      join
      check(zero_in_reset == 0 && zero_after <= 1, $sformatf(
            "UPDATE_PENDING read 0 with CORE_CONFIGURED 0 in %0d STATUS reads in the core reset and %0d after it, %s",
            zero_in_reset, zero_after, "at most one after it allowed"));
      wait_until_done(entry);
      wait_idle("after the reset that followed a load");
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the reset that followed a load");
      apb_expect(ADDR_ERROR, 0, '1, " after the reset that followed a load");
      apb_expect(ADDR_FRAME_COUNT, 1, '1, " after the reset that followed a load");
      if (probe)
        step_done($sformatf("reset one cycle after loading %s, %0d commits at phase %0d, the last accepted %.1f %s",
                            frames[held].name, commits, phase, (accepted_at - released) / PCLK_PERIOD,
                            "pclk cycles after the release, next frame on it"));
      else
        step_done($sformatf("reset one cycle after loading %s over %s, %0d STATUS reads at phase %0d, %0d %s",
                            frames[held].name, frames[loaded].name, reads, phase, zero_after,
                            "with both bits 0, next frame on it"));
    endtask

    task run_core_reset();
      int small_case;
      int bypass;
      int lp_small;
      int lp_bypass;
      int entry;
      int sof;
      int release_slot;
      int zero_reads[2];
      bit accepted;
      realtime reference = 0;
      start_run("core_reset", 30000);
      small_case = load_case("small");
      bypass = load_case("bypass");
      if (small_case < 0 || bypass < 0) return;
      lp_small = line_period_of(small_case, 0);
      lp_bypass = line_period_of(bypass, 0);
      prime_core();
      play('{small_case});

      // reset the core in an output line after one commit, with the stream going on
      entry = expect_good(small_case, lp_small);
      sof = slot_after(40);
      fork
        send_frame(small_case, lp_small, sof, entry);
        begin
          while (cycle + 1 < mid_output(sof + 5 * lp_small, frames[small_case].width)) @(negedge clk);
          reset_core_between_edges();
          core_reset_reads(0);
          write_config(bypass);
          repeat (6) @(posedge pclk);
          @(posedge clk);
          #1ns;
          rst_n = 1;
          @(posedge rst_n_pin);
          refuse_commit_in_first_load("after the core reset");
        end
      join
      play('{small_case}, 0, 0, 40, 0);
      wait_idle("after the first frame after the reset");
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the first frame after the reset");
      apb_expect(ADDR_ERROR, 0);
      apb_expect(ADDR_FRAME_COUNT, 1);
      step_done("reset in mid-frame after one commit, next frame on the held configuration");

      // reset the core with a second commit still pending
      entry = expect_good(small_case, lp_small);
      sof = slot_after(40);
      fork
        send_frame(small_case, lp_small, sof, entry, CUT, 6);
        begin
          while (cycle < sof + 20) @(negedge clk);
          commit_config();
          while (cycle + 1 < sof + 5 * lp_small + 3) @(negedge clk);
          @(posedge clk);
          #1ns;
          rst_n = 0;
          core_reset_reads(UPDATE_PENDING);
        end
      join
      write_config(small_case);
      repeat (2) @(posedge pclk);

      // release with a start of frame and an APB transfer in the first cycle after it
      @(posedge clk);
      #1ns;
      rst_n = 1;
      release_slot = cycle + 1;
      entry = expect_good(bypass, lp_bypass);
      fork
        send_frame(bypass, lp_bypass, release_slot, entry);
        begin
          logic [31:0] status;
          bit slave_error;
          int wait_states;
          apb_access(0, ADDR_STATUS, 0, 0, status, slave_error, wait_states);
          check(!slave_error && wait_states == 0 && status[0], $sformatf(
                "STATUS read in the first cycle after the core reset: %08h pslverr %0d", status, slave_error));
        end
      join
      while (cycle < release_slot + V * lp_bypass + 60) @(negedge clk);
      accepted = monitor.resolve_optional(entry);
      wait_until_done(entry);
      if (accepted) $display("run core_reset: start of frame in the first cycle after the reset accepted");
      else $display("run core_reset: start of frame in the first cycle after the reset dropped with no error");
      play('{bypass}, 0, 0, 40, 0);
      wait_idle("after the frames after the second reset");
      apb_expect(ADDR_ERROR, 0);
      apb_expect(ADDR_FRAME_COUNT, accepted ? 2 : 1);
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the second reset");
      step_done("reset with a second commit pending, next frame on it");

      // reset the core just after it loads a commit, at both read phases with the same clock phases
      reset_after_load(bypass, small_case, 0, 0, reference, zero_reads[0]);
      reset_after_load(small_case, bypass, 1, 0, reference, zero_reads[1]);
      check(zero_reads[0] + zero_reads[1] <= 1, $sformatf("%s in %0d pclk cycles after the core reset, %s",
            "UPDATE_PENDING read 0 with CORE_CONFIGURED 0", zero_reads[0] + zero_reads[1], "at most one allowed"));
      step_done($sformatf("UPDATE_PENDING read 0 with CORE_CONFIGURED 0 in %0d pclk cycles after the core reset",
                          zero_reads[0] + zero_reads[1]));

      // commit back to back through the same reset, at both phases
      reset_after_load(bypass, small_case, 0, 1, reference, zero_reads[0]);
      reset_after_load(bypass, small_case, 1, 1, reference, zero_reads[1]);
    endtask

    // Run apb_reset

    task run_apb_reset();
      int clamp;
      int clamp_bypass;
      int lp;
      int entry;
      int sof;
      start_run("apb_reset", 20000);
      clamp = load_case("clamp");
      if (clamp < 0) return;
      clamp_bypass = bypass_variant(clamp);
      lp = line_period_of(clamp, 0);
      prime_core();
      play('{clamp});

      entry = expect_good(clamp, lp);
      sof = slot_after(40);
      fork
        send_frame(clamp, lp, sof, entry);
        begin
          while (cycle < sof + 3 * lp) @(negedge clk);
          write_config(clamp_bypass);
          commit_config();
          while (cycle < sof + 6 * lp + 10) @(negedge clk);

          // reset the APB side in mid-frame against a held transfer
          @(posedge pclk);
          #3ns;
          presetn = 0;
          @(negedge pclk);
          apb_psel = 1;
          apb_paddr = ADDR_ID;
          @(negedge pclk);
          apb_penable = 1;
          repeat (4) begin
            @(negedge pclk);
            #5ns;
            check(!apb_pready, "apb_pready is 1 during the APB reset");
          end
          @(negedge pclk);
          apb_psel = 0;
          apb_penable = 0;
          repeat (3) @(posedge pclk);
          #3ns;
          presetn = 1;

          // read ID in the first cycle out of reset
          do @(negedge pclk); while (!apb_pready);
          begin
            logic [31:0] id;
            bit slave_error;
            int wait_states;
            apb_access(0, ADDR_ID, 0, 0, id, slave_error, wait_states, 0, 1);
            check(id == ID_VALUE && !slave_error && wait_states == 0, $sformatf(
                  "ID read in the first cycle after the APB reset: %08h pslverr %0d, %0d wait states", id, slave_error,
                  wait_states));
          end
          expect_reset_values();
          repeat (6) @(posedge pclk);
          apb_expect(ADDR_STATUS, CORE_CONFIGURED | FRAME_ACTIVE, 32'h7, " after the APB reset, frame in flight");
        end
      join
      wait_until_done(entry);
      step_done("registers back to reset values, frame in flight bit-exact");

      // keep the loaded configuration, the pending commit being cancelled
      play('{clamp}, 0, 0, 40, 0);
      apb_expect(ADDR_FRAME_COUNT, 4);
      wait_idle("after the APB reset");
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7);
      play('{clamp_bypass, clamp + 1});
      apb_expect(ADDR_ERROR, 0);
      step_done("pending commit cancelled, new commit served");
    endtask

    // Run cfg_first_load

    // Give the first-load bound after the later reset release, the longer one if an update request stood through
    // the core reset
    function realtime first_load_time(bit standing);
      return standing ? STANDING_LOAD_PCLK * PCLK_PERIOD + STANDING_LOAD_CLK * 2 * clk_half_period :
                        FIRST_LOAD_PCLK * PCLK_PERIOD + FIRST_LOAD_CLK * 2 * clk_half_period;
    endfunction

    // Give the first slot whose clk edge comes at least the first-load bound after a reset release
    task wait_first_load_bound(realtime released, bit standing, output int slot);
      realtime bound = released + first_load_time(standing);
      @(negedge clk);
      while ($realtime + 3 * clk_half_period < bound) @(negedge clk);
      slot = cycle + 2;
    endtask

    task expect_early_drop(string what);
      apb_expect(ADDR_FRAME_COUNT, 1, '1, {" after the frame ", what});
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, {" after the frame ", what});
    endtask

    // Reset both sides, release rst_n six pclk cycles before presetn and start a frame in between. Then commit in
    // the first cycle out of the APB reset, with CTRL.BYPASS written just before if write_first is set. wide.0 has
    // the reset configuration apart from HEIGHT, so its first five output rows are those of a frame of 960 lines,
    // which stops on LINE_COUNT after them.
    task both_resets(int wide, int wide_bypass, bit write_first);
      int lp = line_period_of(wide, 0);
      int rows = frames[wide].height - V;
      int early_slot;
      int sof;
      int entry;
      bit commit_error;
      bit later_error;
      logic [31:0] status;
      realtime released;

      // release rst_n first
      rst_n = 0;
      presetn = 0;
      repeat (8) @(posedge pclk);
      @(posedge clk);
      #1ns;
      rst_n = 1;
      @(posedge rst_n_pin);
      early_slot = cycle + 5;
      send_beat(early_slot, 1, 1);
      check(!presetn_pin, "presetn released before the early start of frame");
      $display("run cfg_first_load: start of frame at cycle %0d, 4 cycles after rst_n, presetn still low", early_slot);
      repeat (6) @(posedge pclk);
      #3ns;
      presetn = 1;
      @(posedge presetn_pin);
      released = $realtime;

      // commit at once, and send a frame at the bound
      entry = monitor.expect_frame({frames[wide].name, write_first ? " on the reset or the committed configuration" :
                                    " on the reset configuration"}, frames[wide].width, frames[wide].height, lp,
                                   frames[wide].expected_base, write_first ? frames[wide_bypass].expected_base : -1,
                                   rows);
      fork
        begin
          logic [31:0] data;
          int wait_states;
          do @(negedge pclk); while (!apb_pready);
          if (write_first) begin
            apb_access(1, ADDR_CTRL, 32'h1, 4'hF, data, later_error, wait_states, 0, 1);
            check(!later_error, "write of CTRL in the first cycle after presetn answered pslverr");
            apb_access(1, ADDR_COMMIT, 32'h1, 4'hF, data, commit_error, wait_states, 1);
          end else begin
            apb_access(1, ADDR_COMMIT, 32'h1, 4'hF, data, commit_error, wait_states, 0, 1);
          end
          $display("run cfg_first_load: commit %0s in the first cycles after presetn, pslverr %0d",
                   write_first ? "after a CTRL write" : "alone", commit_error);

          // expect the request pending. A refused commit met the first load, which may have ended by this read.
          read_status(status);
          if (!commit_error) check(status[0], "UPDATE_PENDING is 0 after an accepted first commit after both resets");
          else check(status[0] || status[1], $sformatf("STATUS is %08h after a refused first commit %s", status,
                                                       "after both resets, neither pending nor configured"));

          // change the working registers, which must reach no frame
          apb_write(ADDR_CTRL, write_first ? 32'h0 : 32'h1, 4'hF, 0, 1);
          apb_write(ADDR_SLOPE_R, 32'h0020_0020, 4'hF, 0, 1);
          apb_write(ADDR_SLOPE_G, 32'h0020_0020, 4'hF, 0, 1);
          apb_write(ADDR_SLOPE_B, 32'h0020_0020, 4'hF, 0, 1);
        end
        begin
          wait_first_load_bound(released, 0, sof);
          $display("stream: frame %s at cycle %0d, the bound after presetn", frames[wide].name, sof);
          send_frame(wide, lp, sof, entry);
        end
      join
      wait_idle("after the frame on the reset configuration");
      check(monitor.rows_out(entry) == rows, $sformatf("%0d output lines before LINE_COUNT, expected %0d",
                                                        monitor.rows_out(entry), rows));
      if (write_first && monitor.rows_out(entry) == rows) begin
        bit on_bypass = monitor.entries[entry].match_alternative && !monitor.entries[entry].match_main;
        string loaded = on_bypass ? "committed" : "reset";
        $display("run cfg_first_load: frame ran on the %s configuration", loaded);
        check(monitor.entries[entry].match_main || on_bypass, "frame ran on neither configuration");
        check(on_bypass == !commit_error, $sformatf("frame ran on the %s configuration, the commit had pslverr %0d",
                                                    on_bypass ? "committed" : "reset", commit_error));
      end
      monitor.close_frame(entry);
      clear_errors(LINE_COUNT, 32'h7, " after the frame on the reset configuration");
      expect_early_drop("after both resets");
    endtask

    task run_cfg_first_load();
      int small_case;
      int wide;
      int wide_bypass;
      int pending;
      int lp;
      int entry;
      int early_slot;
      int sof;
      bit commit_error;
      realtime released;
      start_run("cfg_first_load", 60000);
      small_case = load_case("small");
      wide = load_case("wide");
      pending = load_case("pending");
      if (small_case < 0 || wide < 0 || pending < 0) return;
      wide_bypass = bypass_variant(wide);

      both_resets(wide, wide_bypass, 0);
      play('{small_case});
      step_done("both resets, commit in the first cycle, frame after the bound on the reset configuration");

      both_resets(wide, wide_bypass, 1);
      play('{small_case});
      step_done("both resets, CTRL written in the first cycle and committed, frame after the bound on one configuration");

      // reset the core alone for 5 pclk periods, with B in the working registers and A loaded and held
      play('{pending});
      write_config(pending + 1);
      @(posedge clk);
      #1ns;
      rst_n = 0;
      repeat (5) @(posedge pclk);
      @(posedge clk);
      #1ns;
      rst_n = 1;
      @(posedge rst_n_pin);
      released = $realtime;
      early_slot = cycle + 2;
      lp = line_period_of(pending, 0);
      fork
        send_beat(early_slot, 1, 1);
        begin
          logic [31:0] data;
          int wait_states;
          @(negedge pclk);
          apb_access(1, ADDR_COMMIT, 32'h1, 4'hF, data, commit_error, wait_states, 0, 1);
          $display("run cfg_first_load: commit in the first pclk cycle after rst_n, pslverr %0d", commit_error);
          check(!commit_error, "commit in the first pclk cycle after a core reset was refused");
        end
        begin
          wait_first_load_bound(released, 0, sof);
          if (sof <= early_slot) sof = early_slot + 1;
          entry = expect_good(pending, lp, pending + 1);
          $display("stream: frame %s at cycle %0d, the bound after rst_n", frames[pending].name, sof);
          send_frame(pending, lp, sof, entry);
        end
      join
      wait_until_done(entry);
      if (!monitor.done(entry)) monitor.close_frame(entry);
      else check(monitor.entries[entry].match_main == commit_error, $sformatf(
                 "frame after the core reset ran on %s, the commit had pslverr %0d",
                 monitor.entries[entry].match_main ? "the held configuration" : "the committed one", commit_error));
      wait_idle("after the core reset alone");
      apb_expect(ADDR_ERROR, 0, '1, " after the core reset alone");
      expect_early_drop("after the core reset alone");
      play('{pending + 1});
      step_done("core reset alone, commit accepted before the first load, first frame after the bound on it");
    endtask

    // Run apb_reset_pending

    function int differing_beats(int first, int second);
      int count = 0;
      for (int i = 0; i < frames[first].width * frames[first].height; i++)
        if (monitor.expected_at(frames[first].expected_base + i) != monitor.expected_at(frames[second].expected_base + i))
          count++;
      return count;
    endfunction

    task run_apb_reset_pending();
      int a;
      int b;
      int r;
      int lp;
      int entry;
      int sof;
      bit on_b;
      string loaded;
      start_run("apb_reset_pending", 40000);
      a = load_case("pending");
      if (a < 0) return;
      b = a + 1;
      r = a + 2;
      lp = line_period_of(a, 0);
      $display("run apb_reset_pending: A and B differ in %0d beats, A and reset slopes in %0d, B and reset slopes in %0d",
               differing_beats(a, b), differing_beats(a, r), differing_beats(b, r));
      check(differing_beats(a, b) > 0 && differing_beats(a, r) > 0 && differing_beats(b, r) > 0,
            "configurations A, B and the reset slopes are not told apart by the case");
      prime_core();

      for (int offset = 0; offset < 4; offset++) begin

        // load A, then leave B pending
        play('{a}, lp);
        write_config(b);
        commit_config();

        // assert presetn alone offset cycles before the next start of frame
        sof = slot_after(80);
        entry = expect_good(a, lp, b);
        fork
          send_frame(a, lp, sof, entry);
          begin
            while (cycle + 1 < sof - offset) @(negedge clk);
            presetn_fast = 0;
            presetn = 0;
            repeat (6) @(posedge pclk);
            presetn_fast = 1;
            #3ns;
            presetn = 1;
            do @(negedge pclk); while (!apb_pready);
          end
        join
        wait_until_done(entry);
        on_b = !monitor.entries[entry].match_main && monitor.entries[entry].match_alternative;
        loaded = !monitor.done(entry) ? "no complete configuration" : monitor.entries[entry].match_main ? "A" :
                 on_b ? "B" : "neither";
        if (!monitor.done(entry)) monitor.close_frame(entry);
        $display("run apb_reset_pending: presetn %0d cycles before the start of frame, frame ran on %s", offset, loaded);

        // run one more frame on whatever was loaded
        wait_idle("after the frame under presetn");
        apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the frame under presetn");
        entry = expect_good(on_b ? b : a, lp);
        send_frame(a, lp, slot_after(40), entry);
        wait_until_done(entry);
        if (!monitor.done(entry)) monitor.close_frame(entry);
        wait_idle("after the frame that follows");
        apb_expect(ADDR_ERROR, 0, '1, " after the frames under presetn");
        step_done($sformatf("presetn %0d cycles before a start of frame with B pending", offset));
      end
    endtask

    // Run steep_slope

    task run_steep_slope();
      int steep;
      logic [31:0] count [0:1];
      start_run("steep_slope", 12000);
      steep = load_case("steep");
      if (steep < 0) return;
      count[0] = '1;
      if (file_exists({case_dir, "/steep.count.hex"})) $readmemh({case_dir, "/steep.count.hex"}, count);
      $display("run steep_slope: the model has %0d output pixels with num >= den > 0", count[0]);
      check(count[0] !== '1 && count[0] > 0, "the steep case has no pixel with num >= den > 0");
      $display("run steep_slope: SLOPE_R %08h SLOPE_G %08h SLOPE_B %08h", frames[steep].slope_r, frames[steep].slope_g,
               frames[steep].slope_b);
      prime_core();
      play('{steep, steep + 1});
      wait_idle("after the steep case");
      apb_expect(ADDR_ERROR, 0);
      step_done("num >= den gives HI below 1023");
    endtask

    // Run error_fill

    task fill_frame(int f, int lp, fault_t fault, int fault_row, int fault_column, logic [31:0] error_bit,
                    string what);
      int rows = fault_row - V + 1;
      int filled_before = monitor.filled_beats;
      int entry = monitor.expect_frame({frames[f].name, " ", what}, frames[f].width, frames[f].height, lp,
                                       frames[f].expected_base, -1, rows);
      send_frame(f, lp, slot_after(40), entry, fault, fault_row, fault_column);
      wait_idle(what);
      check(monitor.rows_out(entry) == rows, $sformatf("%s: %0d output lines, expected %0d", what,
                                                        monitor.rows_out(entry), rows));
      $display("run error_fill: %s: %0d output lines, %0d beats of the last one filled with 0", what,
               monitor.rows_out(entry), monitor.filled_beats - filled_before);
      check(monitor.filled_beats > filled_before, {what, ": no beat of the output line in progress left after the fill point"});
      monitor.close_frame(entry);
      clear_errors(error_bit, 32'h7, {" after the ", what});
      play('{f}, lp, 0, 40, 0);
    endtask

    task run_error_fill();
      int wide;
      int f;
      int lp;
      start_run("error_fill", 150000);
      wide = load_case("wide");
      if (wide < 0) return;
      f = wide + 1;
      lp = line_period_of(f, 0);
      monitor.fill_delay = ERROR_FILL_DELAY;
      $display("run error_fill: beats leaving %0d or more cycles after the offending beat must be 0", ERROR_FILL_DELAY);
      prime_core();
      play('{f}, lp);
      step_done("clean frame");

      fill_frame(f, lp, SHORT_LINE, 5, 599, LINE_LENGTH, "short line, tlast on beat 600");
      step_done("short line, then a clean frame");

      fill_frame(f, lp, LONG_LINE, 4, 0, LINE_LENGTH, "long line, no tlast on beat 1280");
      step_done("long line, then a clean frame");

      fill_frame(f, lp, SOF_IN_LINE, 6, 700, SOF_IN_FRAME, "start of frame on beat 701");
      step_done("start of frame inside a line, then a clean frame");
    endtask

    // Run held_keep_after_core, held_keep_before_core, held_keep_short_overlap and held_reset_overlap

    typedef enum int {CORE_THEN_APB, APB_THEN_CORE, APB_PULSE_IN_CORE} held_order_t;

    function string config_text(int f);
      return $sformatf("CTRL %08h WIDTH %0d HEIGHT %0d SLOPE_R %08h SLOPE_G %08h SLOPE_B %08h", frames[f].ctrl,
                       frames[f].width, frames[f].height, frames[f].slope_r, frames[f].slope_g, frames[f].slope_b);
    endfunction

    // Assert rst_n alone and release it, then assert presetn one clk half period after the rst_n pin rises
    task reset_core_then_apb(output realtime released);
      realtime core_released;
      @(posedge clk);
      #1ns;
      rst_n = 0;
      repeat (5) @(posedge pclk);
      @(posedge clk);
      #1ns;
      rst_n = 1;
      @(posedge rst_n_pin);
      core_released = $realtime;

      // step off the pin update, so presetn follows at the next clk edge and not at this one
      #0.5ns;
      presetn_fast = 0;
      presetn = 0;
      @(negedge presetn_pin);
      $display("run %s: presetn asserted %.2f ns after rst_n was released, pclk running", test_name,
               ($realtime - core_released) / 1ns);
      check($realtime > core_released && $realtime - core_released < 5ns,
            "presetn did not assert within 5 ns after the release of rst_n");
      repeat (6) @(posedge pclk);
      presetn_fast = 1;
      #3ns;
      presetn = 1;
      @(posedge presetn_pin);
      released = $realtime;
    endtask

    // Assert presetn alone and release it, then assert rst_n just after the presetn pin rises
    task reset_apb_then_core(output realtime released);
      realtime apb_released;
      @(posedge pclk);
      #3ns;
      presetn = 0;
      repeat (6) @(posedge pclk);
      #3ns;
      presetn = 1;
      @(posedge presetn_pin);
      apb_released = $realtime;

      #0.5ns;
      rst_n = 0;
      @(negedge rst_n_pin);
      $display("run %s: rst_n asserted %.2f ns after presetn was released, pclk running", test_name,
               ($realtime - apb_released) / 1ns);
      check($realtime > apb_released && $realtime - apb_released < 5ns,
            "rst_n did not assert within 5 ns after the release of presetn");
      repeat (5) @(posedge pclk);
      @(posedge clk);
      #1ns;
      rst_n = 1;
      @(posedge rst_n_pin);
      released = $realtime;
    endtask

    // Hold rst_n for several pclk periods and pulse presetn inside it, placed between two rising pclk edges so that
    // no edge sees both ports asserted. The pulse lasts one clk half period, the shortest that presetn_fast gives.
    task pulse_apb_in_core(output realtime released);
      realtime core_asserted;
      realtime pclk_rise;
      realtime pulse_start;
      realtime pulse_end;
      realtime margin_before;
      realtime margin_after;
      @(posedge clk);
      #1ns;
      rst_n = 0;
      @(negedge rst_n_pin);
      core_asserted = $realtime;
      repeat (3) @(posedge pclk);
      pclk_rise = $realtime;

      // centre the pulse within half a clk period on the middle of this pclk period
      do @(clk); while ($realtime + 1ns < pclk_rise + PCLK_PERIOD / 2 - clk_half_period);
      #0.5ns;
      presetn_fast = 0;
      @(negedge presetn_pin);
      pulse_start = $realtime;
      presetn_fast = 1;
      @(posedge presetn_pin);
      pulse_end = $realtime;
      margin_before = pulse_start - pclk_rise;
      margin_after = pclk_rise + PCLK_PERIOD - pulse_end;
      $display("run %s: presetn low for %.2f ns inside rst_n, from %.2f ns after a rising pclk edge to %.2f ns %s",
               test_name, (pulse_end - pulse_start) / 1ns, margin_before / 1ns, margin_after / 1ns,
               "before the next, pclk running");
      check(pclk_rise_time == pclk_rise && margin_before >= 2ns && margin_after >= 2ns,
            "the presetn pulse was not at least 2 ns clear of both rising pclk edges");
      check(!rst_n_pin, "rst_n released before the end of the presetn pulse");

      repeat (3) @(posedge pclk);
      @(posedge clk);
      #1ns;
      rst_n = 1;
      @(posedge rst_n_pin);
      released = $realtime;
      $display("run %s: rst_n asserted for %.2f ns, %.1f pclk periods, pclk running", test_name,
               (released - core_asserted) / 1ns, (released - core_asserted) / PCLK_PERIOD);
    endtask

    // Send frame reset_like, whose configuration is the reset one apart from HEIGHT. At HEIGHT 960 the core sends
    // its first five output rows and then stops on LINE_COUNT. Kept at 8, HEIGHT would give all eight rows.
    task reset_config_frame(int reset_like, int sof, string what, output bit on_reset);
      int lp = line_period_of(reset_like, 0);
      int rows = frames[reset_like].height - V;
      int entry = monitor.expect_frame({frames[reset_like].name, " on the reset configuration"},
                                       frames[reset_like].width, frames[reset_like].height, lp,
                                       frames[reset_like].expected_base, -1, rows);
      $display("stream: frame %s at cycle %0d, %s", frames[reset_like].name, sof, what);
      send_frame(reset_like, lp, sof, entry);
      wait_idle(what);
      on_reset = monitor.rows_out(entry) == rows && monitor.entries[entry].mismatches == 0;
      check(monitor.rows_out(entry) == rows, $sformatf("%s: %0d output lines before LINE_COUNT, expected %0d", what,
                                                        monitor.rows_out(entry), rows));
      monitor.close_frame(entry);
      clear_errors(LINE_COUNT, 32'h7, {" after the frame ", what});
    endtask

    // Commit and run frame f, take both resets through the sequence, and run f again at the first-load bound. The
    // working registers must read their reset values and the frame must run on the committed configuration. If it
    // does not, one more frame shows whether the core then runs on the reset values.
    task held_keep_pass(int f, int reset_like, held_order_t order);
      int lp = line_period_of(f, 0);
      int entry;
      int sof;
      bit kept;
      bit on_reset;
      logic [31:0] error_bits;
      realtime released;

      play('{f});
      $display("run %s: committed and loaded %s", test_name, config_text(f));
      case (order)
        CORE_THEN_APB: reset_core_then_apb(released);
        APB_THEN_CORE: reset_apb_then_core(released);
        default:       pulse_apb_in_core(released);
      endcase

      // check the APB side after the later release. No rising pclk edge samples a presetn pulse inside rst_n, so
      // the APB side keeps its working registers then.
      do @(negedge pclk); while (!apb_pready);
      if (order == APB_PULSE_IN_CORE) expect_working(f, " after a presetn pulse that no pclk edge sampled");
      else expect_reset_values();
      expect_configured("after both resets, without a start of frame");

      // run the committed frame
      wait_first_load_bound(released, 0, sof);
      entry = expect_good(f, lp);
      $display("stream: frame %s at cycle %0d, after both resets", frames[f].name, sof);
      send_frame(f, lp, sof, entry);
      wait_until_done(entry);
      kept = monitor.done(entry) && monitor.entries[entry].mismatches == 0;
      if (!monitor.done(entry)) monitor.close_frame(entry);
      wait_idle("after the frame on the held bus");
      apb_read(ADDR_ERROR, error_bits);
      check(kept && error_bits == 0, $sformatf(
            "frame %s after both resets: %0d of %0d output lines, %0d mismatching beats, ERROR %08h", frames[f].name,
            monitor.rows_out(entry), frames[f].height, monitor.entries[entry].mismatches, error_bits));
      if (!kept) begin
        apb_write(ADDR_ERROR, 32'h7);
        reset_config_frame(reset_like, slot_after(40), "on the configuration that the core loaded", on_reset);
        $display("run %s: the core %s", test_name, on_reset ? "runs on the reset values, so the held bus was reset" :
                 "runs on neither the committed nor the reset values");
      end
      apb_expect(ADDR_ERROR, 0, '1, " at the end of the pass");
    endtask

    task run_held_keep(held_order_t order);
      int steep;
      int wide;
      int kept;
      int kept_bypass;
      string name;
      string order_text;
      string step_text;
      case (order)
        CORE_THEN_APB: begin
          name = "held_keep_after_core";
          order_text = "presetn asserted a few ns after rst_n is released";
          step_text = "presetn asserted just after rst_n released";
        end
        APB_THEN_CORE: begin
          name = "held_keep_before_core";
          order_text = "rst_n asserted a few ns after presetn is released";
          step_text = "rst_n asserted just after presetn released";
        end
        default: begin
          name = "held_keep_short_overlap";
          order_text = "a presetn pulse inside rst_n that no rising pclk edge sees";
          step_text = "presetn pulsed between rising pclk edges inside rst_n";
        end
      endcase
      start_run(name, 60000);
      $display("run %s: %s must keep the held bus, pclk running", test_name, order_text);
      steep = load_case("steep");
      wide = load_case("wide");
      if (steep < 0 || wide < 0) return;

      // steep.1 differs from the reset values in WIDTH, HEIGHT and all six slope limits, each of which alone
      // changes its output. Its bypass variant adds CTRL.BYPASS.
      kept = steep + 1;
      kept_bypass = bypass_variant(kept);
      prime_core();

      held_keep_pass(kept, wide, order);
      step_done({step_text, ", held bus kept with the slope limits"});
      held_keep_pass(kept_bypass, wide, order);
      step_done({step_text, ", held bus kept with BYPASS"});
    endtask

    task run_held_reset_overlap();
      int steep;
      int wide;
      int sof;
      bit on_reset;
      frame_t committed;
      realtime asserted;
      realtime overlap;
      realtime released;
      start_run("held_reset_overlap", 40000);
      $display("run held_reset_overlap: %s", {"both resets asserted together for three pclk periods must reset ",
                                                  "all of the held bus, pclk running"});
      steep = load_case("steep");
      wide = load_case("wide");
      if (steep < 0 || wide < 0) return;
      prime_core();

      // commit values that differ from the reset values in every field, each of which alone changes wide.0
      committed = frames[steep + 1];
      committed.name = "committed";
      committed.ctrl = 32'h1;
      committed.height = 8;
      committed.height_word = 32'd8;
      frames.push_back(committed);
      write_config(frames.size() - 1);
      commit_config();
      $display("run held_reset_overlap: committed %s", config_text(frames.size() - 1));

      // assert presetn inside rst_n for exactly three pclk periods
      @(posedge clk);
      #1ns;
      rst_n = 0;
      @(negedge rst_n_pin);
      repeat (2) @(posedge pclk);
      #3ns;
      presetn = 0;
      @(negedge presetn_pin);
      asserted = $realtime;
      #(3 * PCLK_PERIOD - 5ns);
      presetn = 1;
      @(posedge presetn_pin);
      overlap = $realtime - asserted;
      $display("run held_reset_overlap: both resets asserted together for %.2f ns, pclk running", overlap / 1ns);
      check(overlap > 3 * PCLK_PERIOD - 0.1ns && overlap < 3 * PCLK_PERIOD + 0.1ns,
            "the resets did not overlap for three pclk periods");
      repeat (2) @(posedge pclk);
      @(posedge clk);
      #1ns;
      rst_n = 1;
      @(posedge rst_n_pin);
      released = $realtime;

      // expect the reset values in the working registers and the held bus
      do @(negedge pclk); while (!apb_pready);
      expect_reset_values();
      wait_first_load_bound(released, 0, sof);
      reset_config_frame(wide, sof, "after the overlap", on_reset);
      apb_expect(ADDR_FRAME_COUNT, 1, '1, " after the frame on the reset configuration");
      step_done("resets overlapping for three pclk periods, every held field back to its reset value");
    endtask

    // Timing of slots, pclk edges and reset releases

    // Time of the rising clk edge that samples the beat of a slot
    function realtime slot_time(int slot);
      int ahead = slot - cycle;
      return clk_rise_time + ahead * 2 * clk_half_period;
    endfunction

    // First slot whose beat is sampled at or after time t
    function int slot_at(realtime t);
      int slot = cycle + 1;
      while (slot_time(slot) < t - 1ps) slot++;
      return slot;
    endfunction

    // Time from t to the first rising pclk edge after it, in (0, PCLK_PERIOD]
    function realtime to_next_pclk(realtime t);
      realtime next = pclk_rise_time;
      while (next <= t + 1ps) next += PCLK_PERIOD;
      return next - t;
    endfunction

    // Time from t to the first rising clk edge after it
    function realtime to_next_clk(realtime t);
      realtime next = clk_rise_time;
      while (next <= t + 1ps) next += 2 * clk_half_period;
      return next - t;
    endfunction

    function realtime magnitude(realtime value);
      return value < 0 ? -value : value;
    endfunction

    // Last edge of a clock, either edge, that comes at least 50 ps before t. The pin of a reset follows such an
    // edge after its delay, which must stay below half a period.
    function realtime edge_before(realtime t, realtime rise, realtime half_period);
      realtime last = rise + half_period * $floor((t - rise) / half_period);
      if (t - last < 0.05ns) last -= half_period;
      return last;
    endfunction

    // Release presetn at t_apb and rst_n at t_core, each through the delay of its pin after an edge of its clock.
    // A release that would fall within 50 ps after an edge comes 50 ps later instead.
    task release_resets_at(realtime t_apb, realtime t_core);
      realtime apb_edge = edge_before(t_apb, pclk_rise_time, PCLK_PERIOD / 2);
      realtime core_edge = edge_before(t_core, clk_rise_time, clk_half_period);
      presetn_delay = t_apb - apb_edge < PCLK_PERIOD / 2 ? t_apb - apb_edge : 0.05ns;
      rst_n_delay = t_core - core_edge < clk_half_period ? t_core - core_edge : 0.05ns;
      if (t_apb - apb_edge >= PCLK_PERIOD / 2) apb_edge += PCLK_PERIOD / 2;
      if (t_core - core_edge >= clk_half_period) core_edge += clk_half_period;
      fork
        begin
          while ($realtime < apb_edge - 1ps) @(pclk);
          presetn = 1;
        end
        begin
          while ($realtime < core_edge - 1ps) @(clk);
          rst_n = 1;
        end
      join
      wait (presetn_pin && rst_n_pin);
    endtask

    // Run apb_reset_access

    // Hold presetn low with the bus idle and return at the falling edge 1 ns before it rises, so that the next
    // rising edge is the first that samples it high (P1)
    task apb_reset_release(int cycles = 4);
      @(negedge pclk);
      presetn = 0;
      repeat (cycles) @(negedge pclk);
      presetn = 1;
    endtask

    // Make an access from this falling edge, and check its outcome and the rising edge, counted from P1 of the
    // latest release, at which it completes. A want_edge of 0 asks for no wait state.
    task reset_access(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] want, bit want_error,
                      int want_edge, string what);
      logic [31:0] read_data;
      bit slave_error;
      int wait_states;
      int completed;
      apb_access(write, address, data, 4'hF, read_data, slave_error, wait_states, 0, 1);
      completed = $rtoi((completed_at - apb_release_edge) / PCLK_PERIOD + 1.5);
      $display("run %s: %s: %s %08h, pslverr %0d, %0d wait states%s", test_name, what, write ? "wrote" : "read",
               write ? data : read_data, slave_error, wait_states,
               want_edge > 0 ? $sformatf(", completed at P%0d", completed) : "");
      check(slave_error == want_error && (write || slave_error || read_data == want), $sformatf(
            "%s: %s of %03h answered %08h with pslverr %0d, expected %08h with pslverr %0d", what,
            write ? "write" : "read", address, read_data, slave_error, want, want_error));
      if (want_edge > 0) check(completed == want_edge, $sformatf("%s: completed at P%0d, expected P%0d", what,
                                                                 completed, want_edge));
      else check(wait_states == 0, $sformatf("%s: %0d wait states, expected none", what, wait_states));
    endtask

    // Assert presetn at this falling edge and start an access at the next one, whose setup phase ends at the
    // edge after which the reset takes effect, then release presetn while the access waits
    task access_in_flight(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] want, bit want_error,
                          string what);
      presetn = 0;
      @(negedge pclk);
      fork
        reset_access(write, address, data, want, want_error, 4, what);
        begin
          repeat (4) @(negedge pclk);
          presetn = 1;
        end
      join
    endtask

    // Start an access at the fourth falling edge after presetn asserts, with the APB side in reset, and release
    // presetn three cycles later
    task access_in_reset(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] want, bit want_error,
                         string what);
      @(negedge pclk);
      presetn = 0;
      repeat (4) @(negedge pclk);
      check(!apb_pready, {what, ": apb_pready is 1 when the access is set up"});
      fork
        reset_access(write, address, data, want, want_error, 4, what);
        begin
          repeat (3) @(negedge pclk);
          presetn = 1;
        end
      join
    endtask

    // A refused commit leaves nothing pending, and the next frame runs on the configuration in force
    task expect_nothing_committed(int f, string what);
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, UPDATE_PENDING | CORE_CONFIGURED, {" after the ", what}, 1);
      play('{f}, 0, 0, 40, 0);
      step_done({what, " refused with pslverr, nothing committed, next frame on the configuration in force"});
    endtask

    task run_apb_reset_access();
      int small_case;
      int wide;
      bit on_reset;
      start_run("apb_reset_access", 60000);
      small_case = load_case("small");
      wide = load_case("wide");
      if (small_case < 0 || wide < 0) return;
      prime_core();
      play('{small_case});

      // read SLOPE_G set up at P1
      apb_write(ADDR_SLOPE_G, 32'h0010_0020);
      apb_reset_release();
      reset_access(0, ADDR_SLOPE_G, 0, 32'h03FF_0000, 0, 4, "read of SLOPE_G set up at P1");
      apb_expect(ADDR_SLOPE_G, 32'h03FF_0000, '1, " after the read set up at P1");
      step_done("read set up at P1 waits and returns the reset value at P4");

      // write WIDTH set up at P1, then at P2
      apb_reset_release();
      reset_access(1, ADDR_WIDTH, 32'h280, 0, 0, 4, "write of WIDTH set up at P1");
      apb_expect(ADDR_WIDTH, 32'h280, '1, " after the write set up at P1");
      apb_reset_release();
      @(negedge pclk);
      reset_access(1, ADDR_WIDTH, 32'h280, 0, 0, 4, "write of WIDTH set up at P2");
      apb_expect(ADDR_WIDTH, 32'h280, '1, " after the write set up at P2");
      step_done("writes set up at P1 and P2 wait and take effect at P4");

      // set up accesses while the APB side is in reset
      apb_write(ADDR_CTRL, 32'h1);
      access_in_reset(0, ADDR_CTRL, 0, 32'h0, 0, "read of CTRL set up in reset");
      access_in_reset(1, ADDR_HEIGHT, 32'h10, 0, 0, "write of HEIGHT set up in reset");
      apb_expect(ADDR_HEIGHT, 32'h10, '1, " after the write set up in reset");
      step_done("accesses set up while presetn is low wait and are done after the reset");

      // keep accesses in flight when the reset takes effect
      @(negedge pclk);
      access_in_flight(0, ADDR_ID, 0, ID_VALUE, 0, "read of ID in flight");
      @(negedge pclk);
      access_in_flight(1, ADDR_WIDTH, 32'h280, 0, 0, "write of WIDTH in flight");
      apb_expect(ADDR_WIDTH, 32'h280, '1, " after the write in flight");
      repeat (2) @(negedge pclk);
      presetn = 0;
      reset_access(0, ADDR_ID, 0, ID_VALUE, 0, 0, "read of ID completing as the reset takes effect");
      check(!presetn_pin && magnitude(completed_at - (presetn_fall_time + to_next_pclk(presetn_fall_time) +
            PCLK_PERIOD)) < 0.01ns, "the read of ID did not complete at the second edge that samples presetn low");
      repeat (4) @(negedge pclk);
      presetn = 1;
      do @(negedge pclk); while (!apb_pready);
      step_done("accesses in flight wait and are done after the reset, one completing first is done at once");

      // refuse commits that meet the reset
      apb_reset_release();
      reset_access(1, ADDR_COMMIT, 32'h1, 0, 1, 4, "commit set up at P1");
      expect_nothing_committed(small_case, "commit set up at P1");
      apb_reset_release();
      @(negedge pclk);
      reset_access(1, ADDR_COMMIT, 32'h1, 0, 1, 4, "commit set up at P2");
      expect_nothing_committed(small_case, "commit set up at P2");
      access_in_reset(1, ADDR_COMMIT, 32'h1, 0, 1, "commit set up in reset");
      expect_nothing_committed(small_case, "commit set up in reset");
      @(negedge pclk);
      access_in_flight(1, ADDR_COMMIT, 32'h1, 0, 1, "commit in flight");
      expect_nothing_committed(small_case, "commit in flight");

      // accept commits set up at the edge at which apb_pready rises, or later
      apb_reset_release();
      repeat (2) @(negedge pclk);
      reset_access(1, ADDR_COMMIT, 32'h1, 0, 0, 4, "commit set up at P3");
      apb_expect(ADDR_STATUS, UPDATE_PENDING | CORE_CONFIGURED, UPDATE_PENDING | CORE_CONFIGURED,
                 " after the commit set up at P3", 1);
      reset_config_frame(wide, slot_after(40), "after the commit set up at P3", on_reset);
      step_done("commit set up at P3 accepted, next frame on the reset configuration that it committed");
      apb_reset_release();
      repeat (3) @(negedge pclk);
      reset_access(1, ADDR_COMMIT, 32'h1, 0, 0, 5, "commit set up at P4");
      apb_expect(ADDR_STATUS, UPDATE_PENDING | CORE_CONFIGURED, UPDATE_PENDING | CORE_CONFIGURED,
                 " after the commit set up at P4", 1);
      send_beat(slot_after(8), 1, 1);
      wait_idle("after the one-beat frame that serves the commit");
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the commit set up at P4 was served");
      clear_errors(LINE_LENGTH, '1, " after the one-beat frame");
      play('{small_case});
      step_done("commit set up at P4 accepted and served, then a new commit");
    endtask

    // Run config_first_frame

    // Send frame f as the first frame after a reset, at slot sof, and expect it on its own configuration
    task first_frame(int f, int sof, string what);
      int lp = 128;
      int entry = expect_good(f, lp);
      $display("stream: frame %s, %0d x %0d, Lp %0d, start of frame at cycle %0d, %s", frames[f].name,
               frames[f].width, frames[f].height, lp, sof, what);
      send_frame(f, lp, sof, entry);
      wait_until_done(entry);
      wait_idle(what);
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, {" ", what});
      apb_expect(ADDR_FRAME_COUNT, 1, '1, {" ", what});
      apb_expect(ADDR_ERROR, 0, '1, {" ", what});
    endtask

    // Wait for the first-load bound after the later reset release
    task wait_first_load_time();
      realtime bound = later_release() + first_load_time(0);
      while ($realtime < bound) @(negedge pclk);
    endtask

    // Reset the core alone for 5 pclk periods
    task core_reset_pulse();
      @(posedge clk);
      #1ns;
      rst_n = 0;
      repeat (5) @(posedge pclk);
      @(posedge clk);
      #1ns;
      rst_n = 1;
      @(posedge rst_n_pin);
    endtask

    task run_config_first_frame();
      int first;
      int sof;
      int entry;
      bit accepted;
      start_run("config_first_frame", 40000);
      first = load_case("first");
      if (first < 0) return;

      // configure after both resets, then start the sensor
      wait_first_load_time();
      write_config(first);
      commit_config();
      first_frame(first, slot_after(40), "after both resets");
      step_done("both resets, configured and committed after the bound, first frame on it");

      // configure after a core reset alone
      core_reset_pulse();
      wait_first_load_time();
      write_config(first + 1);
      commit_config();
      first_frame(first + 1, slot_after(40), "after a core reset");
      step_done("core reset alone, configured and committed after the bound, first frame on it");

      // commit while the core is in reset, and start the sensor at the first-load bound
      @(posedge clk);
      #1ns;
      rst_n = 0;
      repeat (4) @(posedge pclk);
      write_config(first);
      commit_config();
      apb_expect(ADDR_STATUS, UPDATE_PENDING, 32'h7, " after a commit in the core reset");
      @(posedge clk);
      #1ns;
      rst_n = 1;
      @(posedge rst_n_pin);
      wait_first_load_bound(rst_n_rise_time, 1, sof);
      entry = expect_good(first, 128);
      $display("stream: frame %s, start of frame at cycle %0d, the first-load bound after the release of rst_n",
               frames[first].name, sof);
      send_frame(first, 128, sof, entry);
      while (cycle < sof + V * 128 + LATENCY_MARGIN_MAX + 20) @(negedge clk);
      accepted = monitor.resolve_optional(entry);
      check(accepted, $sformatf("start of frame at the first-load bound, %.2f ns after the release of rst_n, %s",
                                (slot_time(sof) - rst_n_rise_time) / 1ns, "dropped after a commit in the core reset"));

      // show whether the commit reaches the first frame that is accepted
      if (accepted) begin
        wait_until_done(entry);
        wait_idle("after the frame at the first-load bound");
        apb_expect(ADDR_FRAME_COUNT, 1, '1, " after the frame at the first-load bound");
        apb_expect(ADDR_ERROR, 0, '1, " after the frame at the first-load bound");
      end else begin
        wait_idle("after the dropped frame");
        apb_expect(ADDR_FRAME_COUNT, 0, '1, " after the dropped frame");
        apb_expect(ADDR_ERROR, 0, '1, " after the dropped frame");
        first_frame(first, slot_after(40), "as the first frame accepted after a commit in the core reset");
      end
      step_done("commit while rst_n is low accepted, first frame after the release on it");
    endtask

    // Run first_load_bound

    typedef enum int {RESET_BOTH, RESET_CORE, RESET_CORE_COMMIT, RESET_CORE_STANDING} reset_kind_t;

    // Run one trial of a release case. Both resets, or rst_n alone, assert at base, a rising pclk edge, and are
    // released 10 pclk periods later at the case's offsets. RESET_CORE_COMMIT commits while rst_n is low, and
    // RESET_CORE_STANDING commits 8 pclk periods before base, so that the request stands through the reset. With
    // sof_edge set, a one-beat start of frame goes at that rising clk edge after the later release, and STATUS is
    // read back to back from P3 on the given parity. With sof_edge 0, STATUS is read until UPDATE_PENDING shows,
    // and commits then follow back to back until one is accepted.
    task release_trial(reset_kind_t kind, realtime base, realtime apb_offset, realtime core_offset, int sof_edge,
                       int parity, ref bit pending_at[40], ref bit zero_at[40], output bit accepted,
                       output int refused_last,
                       output int accepted_at);
      realtime t_apb = base + 10 * PCLK_PERIOD + apb_offset;
      realtime t_core = base + 10 * PCLK_PERIOD + core_offset;
      realtime later;
      realtime first_edge;
      logic [31:0] count;
      logic [31:0] error_bits;

      if (kind == RESET_CORE_STANDING) begin
        while ($realtime < base - 8 * PCLK_PERIOD - 1ps) @(posedge pclk);
        apb_write(ADDR_COMMIT, 32'h1);
        apb_expect(ADDR_STATUS, UPDATE_PENDING | CORE_CONFIGURED, 32'h7, " after the commit before the core reset");
      end
      while ($realtime < base - 1ps) @(posedge pclk);
      rst_n = 0;
      if (kind == RESET_BOTH) begin
        presetn = 0;
        release_resets_at(t_apb, t_core);
      end else begin
        if (kind == RESET_CORE_COMMIT) begin
          repeat (4) @(posedge pclk);
          apb_write(ADDR_COMMIT, 32'h1);
        end
        release_resets_at(presetn_rise_time, t_core);
      end
      later = later_release();
      first_edge = later + to_next_pclk(later);
      check((kind != RESET_BOTH || magnitude(presetn_rise_time - t_apb) < 0.1ns) &&
            magnitude(rst_n_rise_time - t_core) < 0.1ns, "a reset pin did not rise at its planned time");
      accepted = 0;
      refused_last = 0;
      accepted_at = 0;

      fork
        begin
          if (sof_edge > 0) send_beat(slot_at(later + 1ps) + sof_edge - 1, 1, 1);
        end
        begin
          logic [31:0] status;
          int reads = 0;
          int index;
          while ($realtime < first_edge + (0.5 + parity) * PCLK_PERIOD - 1ps) @(negedge pclk);
          do begin
            apb_read(ADDR_STATUS, status, 0, reads > 0);
            reads++;
            index = $rtoi((decided_at - first_edge) / PCLK_PERIOD + 1.5);
            if (index < 40 && status[0]) pending_at[index] = 1;
            if (index < 40 && status[1:0] == 2'b00) zero_at[index] = 1;

            // expect the first load over from CONFIGURED_PCLK cycles after the release
            if (decided_at - later > CONFIGURED_PCLK * PCLK_PERIOD - 1ps)
              check(status[1:0] == 2'b10, $sformatf("STATUS is %08h at P%0d, %0d pclk cycles or more after the %s",
                                                    status, index, CONFIGURED_PCLK, "later reset release"));
          end while (sof_edge > 0 ? decided_at < later + (CONFIGURED_PCLK + 2) * PCLK_PERIOD :
                     !status[0] && reads < 20);

          // refuse commits while the first load runs, and accept the first one after it
          if (sof_edge == 0) begin
            logic [31:0] data;
            bit slave_error = 1;
            int wait_states;
            int commits = 0;
            check(status[0], "UPDATE_PENDING did not read 1 after the reset release");
            while (slave_error && commits < 16) begin
              apb_access(1, ADDR_COMMIT, 32'h1, 4'hF, data, slave_error, wait_states, 1);
              commits++;
              index = $rtoi((decided_at - first_edge) / PCLK_PERIOD + 1.5);
              if (slave_error) refused_last = index;
              else accepted_at = index;
            end
            check(!slave_error && refused_last > 0, $sformatf("%0d commits after UPDATE_PENDING read 1, %s", commits,
                                                              slave_error ? "none accepted" : "none refused"));
            check(first_edge + (refused_last - 1) * PCLK_PERIOD - later < CONFIGURED_PCLK * PCLK_PERIOD, $sformatf(
                  "commit refused at P%0d, %0d pclk cycles or more after the later reset release", refused_last,
                  CONFIGURED_PCLK));
            apb_expect(ADDR_STATUS, UPDATE_PENDING, UPDATE_PENDING, " after the accepted commit", 1);

            // serve the commit with a one-beat frame, so that no request stands through the next reset
            send_beat(slot_after(8), 1, 1);
            repeat (30) @(negedge pclk);
            apb_expect(ADDR_STATUS, CORE_CONFIGURED, UPDATE_PENDING | CORE_CONFIGURED, " after the commit was served");
            clear_errors(LINE_LENGTH, '1, " after the one-beat frame that served the commit");
          end
        end
      join

      // a start of frame is counted and sets LINE_LENGTH, or is dropped with neither
      if (sof_edge > 0) begin
        apb_read(ADDR_FRAME_COUNT, count);
        apb_read(ADDR_ERROR, error_bits, 0, 1);
        accepted = count == 1;
        check(count <= 1 && error_bits == (accepted ? LINE_LENGTH : 0), $sformatf(
              "start of frame at clk edge %0d after the release: FRAME_COUNT %0d, ERROR %08h", sof_edge, count,
              error_bits));
        if (accepted) apb_write(ADDR_ERROR, 32'h7);
      end
    endtask

    function string sof_text(int edge_index, realtime sof_time, int bound_edge);
      return $sformatf("first start of frame accepted at clk edge %0d, %.2f ns after the release (bound edge %0d)",
                       edge_index, sof_time / 1ns, bound_edge);
    endfunction

    task run_first_load_bound();
      reset_kind_t kinds[22] = '{RESET_CORE, RESET_CORE, RESET_CORE_COMMIT, RESET_CORE_COMMIT, RESET_BOTH, RESET_BOTH,
                                 RESET_BOTH, RESET_BOTH, RESET_BOTH, RESET_BOTH, RESET_BOTH, RESET_BOTH, RESET_BOTH,
                                 RESET_BOTH, RESET_BOTH, RESET_BOTH, RESET_CORE_COMMIT, RESET_CORE_COMMIT,
                                 RESET_CORE_STANDING, RESET_CORE_STANDING, RESET_CORE_STANDING, RESET_CORE_STANDING};
      realtime apb_offsets[22] = '{-200ns, -200ns, -200ns, -200ns, 0.2ns, 5.2ns, 10.2ns, 15.2ns, 0.2ns, 10.2ns,
                                   0.2ns, 10.2ns, -2.8ns, 7.2ns, -119.8ns, -109.8ns, -200ns, -200ns, -200ns, -200ns,
                                   -200ns, -200ns};
      realtime core_offsets[22] = '{0.2ns, 10.2ns, 0.2ns, 10.2ns, 0.2ns, 5.2ns, 10.2ns, 15.2ns, -2.8ns, 7.2ns,
                                    -119.8ns, -109.8ns, 0.2ns, 10.2ns, 0.2ns, 10.2ns, 5.2ns, 15.2ns, 0.2ns, 5.2ns,
                                    10.2ns, 15.2ns};
      realtime clk_phases[22] = '{0.3ns, 3.5ns, 0.3ns, 3.5ns, 0.3ns, 1.9ns, 3.5ns, 5.1ns, 0.3ns, 3.5ns, 0.3ns, 3.5ns,
                                  0.3ns, 3.5ns, 0.3ns, 3.5ns, 1.9ns, 5.1ns, 0.3ns, 1.9ns, 3.5ns, 5.1ns};
      realtime worst_sof[2] = '{0, 0};
      realtime first_pending = 1e9;
      realtime last_pending = 0;
      realtime last_refused = 0;
      realtime first_free = 0;
      start_run("first_load_bound", 110000);
      $display("run first_load_bound: first accepted start of frame and first load after the resets, bound %.2f ns, %s",
               first_load_time(0) / 1ns, $sformatf("%.2f ns with a request standing through the core reset",
                                                   first_load_time(1) / 1ns));

      foreach (apb_offsets[c]) begin
        bit pending_at[40];
        bit zero_at[40];
        int zero_cycles = 0;
        realtime base;
        realtime later;
        realtime sof_time;
        realtime pclk_gap;
        realtime clk_gap;
        int trial = 0;
        int bound_edge;
        int low;
        int high;
        int pending_first = 0;
        int pending_last = 0;
        int refused_last;
        int accepted_at;
        int commit_refused = 0;
        int commit_free = 0;
        bit accepted;
        bit standing = kinds[c] inside {RESET_CORE_COMMIT, RESET_CORE_STANDING};
        string order;

        // pick a base edge at the case's clk phase. The clocks come back to nearly the same phases every 100 pclk
        // periods, 297 clk periods, 2 ps apart, so every trial of a case starts 100 pclk periods after the last.
        foreach (pending_at[i]) pending_at[i] = 0;
        foreach (zero_at[i]) zero_at[i] = 0;
        base = pclk_rise_time + (kinds[c] == RESET_CORE_STANDING ? 12 : 4) * PCLK_PERIOD;
        while (magnitude(base - edge_before(base, clk_rise_time, 2 * clk_half_period) - clk_phases[c]) > 0.15ns)
          base += PCLK_PERIOD;
        later = base + 10 * PCLK_PERIOD + (apb_offsets[c] > core_offsets[c] ? apb_offsets[c] : core_offsets[c]);
        pclk_gap = to_next_pclk(later);
        clk_gap = to_next_clk(later);
        order = kinds[c] == RESET_CORE ? "rst_n alone" : kinds[c] == RESET_CORE_COMMIT ?
                "rst_n alone, commit in the reset" : kinds[c] == RESET_CORE_STANDING ?
                "rst_n alone, commit before the reset" : apb_offsets[c] == core_offsets[c] ? "together" :
                apb_offsets[c] > core_offsets[c] ?
                $sformatf("presetn %.1f ns later", (apb_offsets[c] - core_offsets[c]) / 1ns) :
                $sformatf("rst_n %.1f ns later", (core_offsets[c] - apb_offsets[c]) / 1ns);

        // send a start of frame at the bound, which must be accepted
        bound_edge = 1;
        while (clk_gap + (bound_edge - 1) * 2 * clk_half_period < first_load_time(standing) - 1ps) bound_edge++;
        release_trial(kinds[c], base, apb_offsets[c], core_offsets[c], bound_edge, 0, pending_at, zero_at,
                      accepted, refused_last, accepted_at);
        check(accepted, $sformatf("release case %0d (%s): start of frame at the bound, clk edge %0d, dropped", c,
                                  order, bound_edge));

        // search for the first accepted start of frame, past the bound if the bound failed
        low = 1;
        high = bound_edge;
        while (!accepted && high < bound_edge + 64) begin
          low = high;
          high += 8;
          trial++;
          release_trial(kinds[c], base + trial * 100 * PCLK_PERIOD, apb_offsets[c], core_offsets[c], high,
                        trial % 2, pending_at, zero_at, accepted, refused_last, accepted_at);
        end
        check(accepted, $sformatf("release case %0d: no start of frame accepted up to clk edge %0d", c, high));
        while (high - low > 1) begin
          int middle = (low + high) / 2;
          trial++;
          release_trial(kinds[c], base + trial * 100 * PCLK_PERIOD, apb_offsets[c], core_offsets[c], middle,
                        trial % 2, pending_at, zero_at, accepted, refused_last, accepted_at);
          if (accepted) high = middle;
          else low = middle;
        end
        sof_time = clk_gap + (high - 1) * 2 * clk_half_period;
        if (sof_time > worst_sof[standing]) worst_sof[standing] = sof_time;

        // refuse commits during the first load, on both parities, and accept them from the configured bound
        commit_free = 40;
        for (int parity = 0; parity < 2; parity++) begin
          trial++;
          release_trial(kinds[c], base + trial * 100 * PCLK_PERIOD, apb_offsets[c], core_offsets[c], 0, parity,
                      pending_at, zero_at, accepted, refused_last, accepted_at);
          if (refused_last > commit_refused) commit_refused = refused_last;
          if (accepted_at < commit_free) commit_free = accepted_at;
        end

        // note the first-load handshake from the STATUS reads
        for (int i = 39; i > 0; i--) if (pending_at[i]) pending_first = i;
        for (int i = 1; i < 40; i++) if (pending_at[i]) pending_last = i;

        // allow one pclk cycle without UPDATE_PENDING between the acknowledge of the standing request and the
        // core's request for its first load. The trials repeat the same clock phases at both read parities.
        foreach (zero_at[i]) if (zero_at[i]) zero_cycles++;
        if (standing)
          check(zero_cycles <= 1, $sformatf("release case %0d: UPDATE_PENDING read 0 with CORE_CONFIGURED 0 at %0d %s",
                                            c, zero_cycles, "pclk edges after a commit that stood through the core reset"));
        if (!standing && pclk_gap + (pending_first - 1) * PCLK_PERIOD < first_pending)
          first_pending = pclk_gap + (pending_first - 1) * PCLK_PERIOD;
        if (pclk_gap + (pending_last - 1) * PCLK_PERIOD > last_pending)
          last_pending = pclk_gap + (pending_last - 1) * PCLK_PERIOD;
        if (pclk_gap + (commit_refused - 1) * PCLK_PERIOD > last_refused)
          last_refused = pclk_gap + (commit_refused - 1) * PCLK_PERIOD;
        if (pclk_gap + (commit_free - 1) * PCLK_PERIOD > first_free)
          first_free = pclk_gap + (commit_free - 1) * PCLK_PERIOD;
        $display("run first_load_bound: case %0d, %s, %.1f ns after a pclk edge: %s, %s", c, order,
                 (PCLK_PERIOD - pclk_gap) / 1ns, sof_text(high, sof_time, bound_edge),
                 $sformatf("UPDATE_PENDING read 1 from %s to P%0d, last commit refused at P%0d, first accepted at P%0d%s",
                           standing ? "the reset" : $sformatf("P%0d", pending_first), pending_last,
                           commit_refused, commit_free, standing ?
                           $sformatf(", STATUS 0 at %0d pclk edges", zero_cycles) : ""));
        step_done($sformatf("release case %0d, %s", c, order));
      end
      presetn_delay = 1ns;
      rst_n_delay = 1ns;
      $display("run first_load_bound: worst first accepted start of frame %.2f ns after the later release, bound %.2f ns",
               worst_sof[0] / 1ns, first_load_time(0) / 1ns);
      $display("run first_load_bound: worst first accepted start of frame %.2f ns after a request stood through %s",
               worst_sof[1] / 1ns, $sformatf("the core reset, bound %.2f ns", first_load_time(1) / 1ns));
      $display("run first_load_bound: UPDATE_PENDING read 1 from %.2f ns %s to %.2f ns after the later release, %s",
               first_pending / 1ns, "with no request standing", last_pending / 1ns,
               $sformatf("the last commit refused %.2f ns after it, commits accepted from %.2f ns at the latest",
                         last_refused / 1ns, first_free / 1ns));
    endtask

    // Run error_crossing

    typedef enum int {READ_LATE, READ_FIRST, CLEAR_BETWEEN} error_check_t;

    // First frame start slot, at least 40 cycles ahead, whose beat in the given column is sampled the given time
    // before a rising pclk edge
    function int start_for_phase(int column, realtime before_pclk);
      int slot = slot_after(40);
      while (magnitude(to_next_pclk(slot_time(slot + column)) - before_pclk) > 0.6ns) slot++;
      return slot;
    endfunction

    // Send row 0 of frame f, a start of frame, with tuser also on each listed column
    task send_starts(int f, int slot, int columns[$]);
      wait_slot(slot);
      for (int c = 0; c < frames[f].width; c++) begin
        s_axis_tvalid = 1;
        s_axis_tdata = pixels[frames[f].input_base + c];
        s_axis_tuser = c == 0;
        foreach (columns[i]) if (columns[i] == c) s_axis_tuser = 1;
        s_axis_tlast = c == frames[f].width - 1;
        if (c == 0) sof_sent++;
        @(negedge clk);
      end
      stream_idle();
    endtask

    function string offsets_text(int pattern[$]);
      string text = "E";
      foreach (pattern[i]) if (pattern[i] > 0) text = {text, $sformatf(", E + %0d", pattern[i])};
      return text;
    endfunction

    // Start a frame and send starts of frame in Active and Abort at the pattern's offsets after edge E, column 4,
    // which lies before_pclk before a rising pclk edge. READ_LATE reads ERROR 600 cycles after E, and READ_FIRST
    // reads it back to back from E and gives the delay to the first read that shows the bit. CLEAR_BETWEEN clears
    // the bit at the first pclk edge 100 ns or more after E, once the first event has set it and before a later one
    // can, and gives the delay from the last event to the read that shows the bit again. The delay is 0 when no read
    // shows the bit, which fails the trial.
    task error_trial(int f, int pattern[$], realtime before_pclk, error_check_t how, int parity,
                     output realtime delay);
      int column = 4;
      int start = start_for_phase(column, before_pclk);
      int columns[$];
      realtime event_time = slot_time(start + column);
      realtime last_time = slot_time(start + column + pattern[pattern.size() - 1]);
      foreach (pattern[i]) columns.push_back(column + pattern[i]);
      delay = 0;
      fork
        send_starts(f, start, columns);
        begin
          logic [31:0] data;
          int reads = 0;
          case (how)
            READ_LATE: begin
              while (cycle < start + column + 600) @(negedge clk);
              apb_read(ADDR_ERROR, data);
              check(data == SOF_IN_FRAME, $sformatf("ERROR is %08h 600 cycles after starts of frame at %s, %.1f ns %s",
                                                    data, offsets_text(pattern), before_pclk / 1ns,
                                                    "before a pclk edge"));
            end
            READ_FIRST: begin
              while ($realtime < event_time) @(negedge pclk);
              repeat (parity) @(negedge pclk);
              do begin
                apb_read(ADDR_ERROR, data, 0, reads > 0);
                reads++;
              end while (!data[1] && reads < 40);
              delay = data[1] ? decided_at - event_time : 0;
              check(data == SOF_IN_FRAME, $sformatf("ERROR is %08h after %0d reads from a start of frame in Active",
                                                    data, reads));
            end
            default: begin
              bit slave_error;
              int wait_states;
              realtime clear_edge = event_time + 100ns + to_next_pclk(event_time + 100ns - 1ps);
              while ($realtime < clear_edge - 1.5 * PCLK_PERIOD - 1ps) @(negedge pclk);
              apb_access(1, ADDR_ERROR, SOF_IN_FRAME, 4'hF, data, slave_error, wait_states, 0, 1);
              check(!slave_error && magnitude(completed_at - clear_edge) < 0.01ns, "clear of ERROR not at its edge");
              repeat (parity) @(negedge pclk);
              do begin
                apb_read(ADDR_ERROR, data, 0, reads > 0);
                reads++;
              end while (!data[1] && reads < 40);
              delay = data[1] ? decided_at - last_time : 0;
              check(data == SOF_IN_FRAME, $sformatf("ERROR is %08h after %0d reads, %s %s, %.1f ns before a pclk edge",
                                                    data, reads, "the bit cleared between the starts of frame at",
                                                    offsets_text(pattern), before_pclk / 1ns));
            end
          endcase
        end
      join
      clear_errors(SOF_IN_FRAME, 32'h7, " after the starts of frame in a frame");

      // leave Abort, which lasts 128 cycles after the line sequence of row 0, before the next frame start
      next_sof_slot = start + frames[f].width + 200;
    endtask

    // The delays are measured from the clk edge that samples the event to the first read, with reads two pclk cycles
    // apart at both parities, so the bit was set at the edge one pclk cycle before that read, and they are checked
    // from the second clk edge after the sampling edge to that setting edge.
    function realtime setting_delay(realtime read_delay);
      return read_delay - PCLK_PERIOD - 4 * clk_half_period;
    endfunction

    task run_error_crossing();
      realtime phases[7] = '{1ns, 4ns, 7ns, 10ns, 13ns, 16ns, 19ns};
      int patterns[3][$] = '{'{0, 1}, '{0, 2}, '{0, 1, 2, 3}};
      string pattern_text[3] = '{"E and E + 1", "E and E + 2", "four in a row"};
      int small_case;
      int lp;
      int starts = 0;
      realtime delay;
      realtime isolated_low = 1e9;
      realtime isolated_high = 0;
      realtime following = 0;
      start_run("error_crossing", 100000);
      small_case = load_case("small");
      if (small_case < 0) return;
      lp = line_period_of(small_case, 0);
      prime_core();
      play('{small_case}, lp);

      // set the bit for an isolated event, and again after the acknowledged event and a clear
      foreach (phases[p]) begin
        realtime shortest = 1e9;
        for (int parity = 0; parity < 2; parity++) begin
          error_trial(small_case, '{0}, phases[p], READ_FIRST, parity, delay);
          starts++;
          if (delay > 0 && delay < shortest) shortest = delay;
        end
        if (shortest == 1e9) continue;
        $display("run error_crossing: isolated event %.1f ns before a pclk edge set its bit %.2f ns after E + 2",
                 phases[p] / 1ns, setting_delay(shortest) / 1ns);
        check(setting_delay(shortest) > 3 * PCLK_PERIOD - 0.01ns && setting_delay(shortest) < 4 * PCLK_PERIOD + 0.01ns,
              $sformatf("isolated event %.1f ns before a pclk edge set its bit %.2f pclk cycles after E + 2, %s",
                        phases[p] / 1ns, setting_delay(shortest) / PCLK_PERIOD, "expected 3 to 4"));
        if (setting_delay(shortest) < isolated_low) isolated_low = setting_delay(shortest);
        if (setting_delay(shortest) > isolated_high) isolated_high = setting_delay(shortest);
      end
      $display("run error_crossing: an isolated event sets its bit %.2f ns to %.2f ns after the clk edge E + 2",
               isolated_low / 1ns, isolated_high / 1ns);
      step_done({"isolated events set the bit 3 to 4 pclk cycles after E + 2, again after the acknowledged event ",
                 "and a clear"});

      // keep every event of close patterns at several pclk phases, and time the last of them after a clear
      foreach (patterns[k]) begin
        foreach (phases[p]) begin
          realtime shortest = 1e9;
          int last = patterns[k][patterns[k].size() - 1];
          error_trial(small_case, patterns[k], phases[p], READ_LATE, 0, delay);
          starts++;
          for (int parity = 0; parity < 2; parity++) begin
            error_trial(small_case, patterns[k], phases[p], CLEAR_BETWEEN, parity, delay);
            starts++;
            if (delay > 0 && delay < shortest) shortest = delay;
          end
          if (shortest == 1e9) continue;
          check(setting_delay(shortest) < 10 * PCLK_PERIOD + 0.01ns, $sformatf(
                "event at E + %0d after starts of frame at %s, %.1f ns before a pclk edge, set its bit %.2f %s", last,
                offsets_text(patterns[k]), phases[p] / 1ns, setting_delay(shortest) / PCLK_PERIOD,
                "pclk cycles after its own E + 2, expected at most 10"));
          if (setting_delay(shortest) > following) following = setting_delay(shortest);
        end
        step_done($sformatf("starts of frame at %s, at %0d pclk phases, %s", pattern_text[k], $size(phases),
                            "read 600 cycles later and after a clear between them"));
      end
      $display("run error_crossing: %s at most %.2f ns after the second clk edge after its sampling edge",
               "an event that follows another of the same bit by 1 to 3 clk cycles sets it again", following / 1ns);

      // count the frame starts only
      wait_idle("after the starts of frame in a frame");
      apb_expect(ADDR_FRAME_COUNT, 2 + starts, '1, " after the frames with starts of frame inside");
      step_done("FRAME_COUNT counts the frame starts only");
    endtask

    // Run held_commit_apb_reset

    // Commit new_config over held, which the core runs and the held bus holds, with presetn asserting before_access
    // before the edge that ends the commit's access phase, or after it if negative. Then run a frame, which must be
    // on held, reset the core alone so that it loads the held bus, and run a frame on what the held bus must hold.
    task commit_under_apb_reset(int held, int new_config, realtime before_access, bit done);
      int expected = done ? new_config : held;
      realtime access_edge;
      realtime fall;
      realtime apb_edge;
      logic [31:0] data;
      bit slave_error;
      int wait_states;
      string when = before_access < 0 ? $sformatf("%.1f ns after", -before_access / 1ns) :
                    $sformatf("%.1f ns before", before_access / 1ns);

      write_config(new_config);
      @(negedge pclk);
      access_edge = $realtime + 5.5 * PCLK_PERIOD;
      fall = access_edge - before_access;
      apb_edge = edge_before(fall, pclk_rise_time, PCLK_PERIOD / 2);
      presetn_delay = fall - apb_edge;
      fork
        begin
          repeat (4) @(negedge pclk);
          apb_access(1, ADDR_COMMIT, 32'h1, 4'hF, data, slave_error, wait_states, 0, 1);
        end
        begin
          while ($realtime < apb_edge - 1ps) @(pclk);
          presetn = 0;
          @(negedge presetn_pin);
          check(magnitude($realtime - fall) < 0.01ns, "presetn did not assert at its planned time");
          repeat (5) @(posedge pclk);
          presetn = 1;
          @(posedge presetn_pin);
        end
      join
      $display("run %s: presetn asserted %s the commit's access edge: pslverr %0d, %0d wait states, %s %s", test_name,
               when, slave_error, wait_states, "the held bus must hold", frames[expected].name);
      check(slave_error == !done, $sformatf("commit with presetn asserted %s its access edge: %s %0d, expected %0d",
                                            when, "pslverr", slave_error, !done));
      if (done) check(magnitude(completed_at - access_edge) < 0.01ns, "commit did not complete at its access edge");
      repeat (2) @(posedge pclk);
      presetn_delay = 1ns;

      // run a frame on the configuration in force, the request being cancelled
      do @(negedge pclk); while (!apb_pready);
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the APB reset");
      play('{held}, 0, 0, 40, 0);

      // load the held bus with a core reset alone and run a frame on it
      core_reset_pulse();
      expect_configured("held bus loaded after the core reset");
      play('{expected}, 0, 0, 40, 0);
      step_done($sformatf("commit of %s over %s, presetn %s its access edge, held bus holds %s",
                          frames[new_config].name, frames[held].name, when, frames[expected].name));
    endtask

    task run_held_commit_apb_reset();
      realtime offsets[7] = '{3ns, PCLK_PERIOD - 0.2ns, PCLK_PERIOD + 0.2ns, 2 * PCLK_PERIOD - 0.2ns,
                              2 * PCLK_PERIOD + 0.2ns, 3 * PCLK_PERIOD + 3ns, -3ns};
      bit done[7] = '{1, 1, 1, 1, 0, 0, 1};
      int swap;
      int in_force;
      start_run("held_commit_apb_reset", 120000);
      $display("run held_commit_apb_reset: %s %s, %s", "a commit that completes by the edge at which the APB reset",
               "takes effect is done whole", "one that the reset reaches is refused");
      swap = load_case("swap");
      if (swap < 0) return;

      // swap.0 and swap.1 differ in every field, and every field of swap.1 alone changes the output of swap.0
      prime_core();
      play('{swap + 1});
      in_force = swap + 1;
      foreach (offsets[i]) begin
        for (int pass = 0; pass < 2; pass++) begin
          int held = swap + 1 - pass;
          int new_config = swap + pass;
          if (in_force != held) play('{held});
          commit_under_apb_reset(held, new_config, offsets[i], done[i]);
          in_force = done[i] ? new_config : held;
        end
      end
    endtask

    // Run core_reset_pulse

    string   trial_text;
    realtime trial_fall;
    realtime trial_release;
    realtime latest_busy;
    realtime latest_refused;

    // Last rising pclk edge at or before t
    function realtime pclk_rise_before(realtime t);
      return pclk_rise_time + PCLK_PERIOD * $floor((t - pclk_rise_time) / PCLK_PERIOD);
    endfunction

    // Distance of two phases within period
    function realtime phase_miss(realtime value, realtime target, realtime period);
      realtime miss = value - target;
      miss -= period * $floor(miss / period);
      return miss > period / 2 ? period - miss : miss;
    endfunction

    // Go to the falling pclk edge at time t
    task wait_pclk_fall(realtime t);
      while ($realtime < t - 0.01ns) @(negedge pclk);
      check(magnitude($realtime - t) < 0.01ns, $sformatf("%s: the falling pclk edge of %.3f ns reached at %.3f ns",
                                                          trial_text, t / 1ns, $realtime / 1ns));
    endtask

    // Lower rst_n at fall for width, through the pulse drive
    task plan_pulse(realtime fall, realtime width);
      check(fall > $realtime, $sformatf("%s: pulse planned at %.3f ns, in the past", trial_text, fall / 1ns));
      trial_fall = fall;
      trial_release = fall + width;
      pulse_fall = fall;
      pulse_width = width;
      -> pulse_start;
    endtask

    // Pick the start-of-frame slot, lead cycles ahead or later, whose load edge has the next rising pclk edge closest
    // to phase after it, modulo the clk period. The core loads at the edge one clk period after the slot. Three clk
    // periods exceed a pclk period by 0.202 ns, so the next 100 slots give every phase within about 0.04 ns.
    task pick_load_slot(int lead, realtime phase, output int slot, output realtime load_edge);
      realtime clk_period = 2 * clk_half_period;
      realtime best = clk_period;
      int first;
      @(negedge clk);
      first = slot_after(lead);
      for (int candidate = first; candidate < first + PULSE_PHASE_SLOTS; candidate++) begin
        realtime candidate_load = $realtime + clk_half_period + clk_period * (candidate - cycle);
        realtime miss = phase_miss(pclk_rise_before(candidate_load) + PCLK_PERIOD - candidate_load, phase, clk_period);
        if (miss < best) begin
          best = miss;
          slot = candidate;
          load_edge = candidate_load;
        end
      end
    endtask

    // Pick a rising pclk edge, two or more cycles ahead, whose next rising clk edge comes closest to phase after it
    task pick_pulse_edge(realtime phase, output realtime edge_time);
      realtime clk_period = 2 * clk_half_period;
      realtime best = clk_period;
      @(negedge pclk);
      for (int ahead = 2; ahead < 2 + PULSE_PHASE_EDGES; ahead++) begin
        realtime rise = pclk_rise_time + ahead * PCLK_PERIOD;
        realtime clk_next = clk_rise_time + clk_period * $ceil((rise - clk_rise_time) / clk_period);
        realtime miss = phase_miss(clk_next - rise, phase, clk_period);
        if (miss < best) begin
          best = miss;
          edge_time = rise;
        end
      end
    endtask

    // Answer a pulse. With commit_edge 0, read STATUS back to back from the rising pclk edge before the pulse until
    // a few cycles past the configured bound, from which it must read configured and idle, and then commit.
    // Otherwise commit so that the first commit ends at the commit_edge-th rising pclk edge after the pulse, and
    // commit again back to back while refused. A commit decided from the bound on must be accepted. The update must
    // then be loaded or, if it reached a configured core, stand for the next start of frame.
    task answer_pulse(int commit_edge, output bit pending);
      realtime rise_before = pclk_rise_before(trial_fall);
      realtime bound = trial_release + CONFIGURED_PCLK * PCLK_PERIOD - 1ps;
      logic [31:0] status;
      logic [31:0] data;
      bit slave_error;
      int wait_states;
      int reads = 0;
      int tries = 0;
      bit accepted = 0;

      // read STATUS through the configured bound
      if (commit_edge == 0) begin
        wait_pclk_fall(rise_before - PCLK_PERIOD / 2);
        do begin
          apb_access(0, ADDR_STATUS, 0, 0, status, slave_error, wait_states, reads > 0, reads == 0);
          reads++;
          check(!slave_error && wait_states == 0, $sformatf("%s: STATUS read with pslverr %0d and %0d wait states",
                                                            trial_text, slave_error, wait_states));
          if (status[2:0] != 3'b010 && decided_at - trial_release > latest_busy)
            latest_busy = decided_at - trial_release;
          if (decided_at >= bound)
            check(status[2:0] == 3'b010, $sformatf("%s: STATUS is %08h %.1f pclk cycles after the release, %s",
                                                   trial_text, status, (decided_at - trial_release) / PCLK_PERIOD,
                                                   "no start of frame sent"));
        end while (decided_at < bound + PULSE_READS_PAST_BOUND * PCLK_PERIOD);
      end else begin
        wait_pclk_fall(rise_before + (commit_edge - 1) * PCLK_PERIOD - PCLK_PERIOD / 2);
      end

      // commit until accepted
      do begin
        apb_access(1, ADDR_COMMIT, 32'h1, 4'hF, data, slave_error, wait_states, reads > 0 || tries > 0,
                   reads == 0 && tries == 0);
        tries++;
        accepted = !slave_error;
        if (!accepted && decided_at - trial_release > latest_refused) latest_refused = decided_at - trial_release;
        check(wait_states == 0, $sformatf("%s: commit took %0d wait states", trial_text, wait_states));
        check(accepted || decided_at < bound, $sformatf("%s: commit refused %.1f pclk cycles after the release",
                                                        trial_text, (decided_at - trial_release) / PCLK_PERIOD));
      end while (!accepted && tries < PULSE_COMMIT_TRIES);
      check(accepted, $sformatf("%s: no commit accepted in %0d", trial_text, tries));

      // wait for the update to load, or to stand for the next start of frame
      if (commit_edge == 0) begin
        apb_read(ADDR_STATUS, status, 0, 1);
        check(status[2:0] == 3'b011, $sformatf("%s: STATUS is %08h after the commit to the configured core",
                                               trial_text, status));
      end else begin
        reads = 0;
        do begin
          apb_read(ADDR_STATUS, status, 0, 1);
          reads++;
        end while (status[1:0] != 2'b10 && reads < PULSE_SETTLE_READS);
        check(status[1] && !status[2], $sformatf("%s: STATUS is %08h %.1f pclk cycles after the accepted commit",
                                                 trial_text, status, ($realtime - decided_at) / PCLK_PERIOD));
      end
      pending = status[0];
    endtask

    // Commit loaded, load it at a lone start of frame and pulse rst_n offset after that load, while the request is
    // still up and the acknowledge on its way. Then answer the pulse with a commit of next. The working registers
    // already hold loaded when it is the configuration in force.
    task pulse_after_load(int loaded, bit in_force, int next, realtime width, realtime offset, int commit_edge,
                          realtime phase, output bit pending);
      int slot;
      realtime load_edge;
      if (!in_force) write_config(loaded, 1);
      commit_config();
      write_config(next, 1);
      pick_load_slot(10, phase, slot, load_edge);
      trial_text = $sformatf("%s, the next pclk edge %.2f ns after the load", trial_text,
                             (pclk_rise_before(load_edge) + PCLK_PERIOD - load_edge) / 1ns);
      plan_pulse(load_edge + offset, width);
      fork
        begin
          wait_slot(slot);
          s_axis_tvalid = 1;
          s_axis_tdata = 12'h5A5;
          s_axis_tuser = 1;
          s_axis_tlast = 0;
          sof_sent++;
          @(negedge clk);
          stream_idle();
        end
        answer_pulse(commit_edge, pending);
      join
    endtask

    // Pulse rst_n offset after a rising pclk edge, with the core configured and idle, and answer the pulse with a
    // commit of next. With commit_edge 1 that commit's setup phase ends at the edge.
    task pulse_on_idle(int next, realtime width, realtime offset, int commit_edge, realtime phase, output bit pending);
      realtime edge_time;
      write_config(next, 1);
      pick_pulse_edge(phase, edge_time);
      trial_text = $sformatf("%s, the next clk edge %.2f ns after the pclk edge", trial_text,
                             (clk_rise_time + 2 * clk_half_period * $ceil((edge_time - clk_rise_time) /
                                                                          (2 * clk_half_period)) - edge_time) / 1ns);
      plan_pulse(edge_time + offset, width);
      answer_pulse(commit_edge, pending);
    endtask

    // Send one line of frame f and, a few cycles after it, a start of frame. The frame control takes the line only if
    // WIDTH is that of f, and then stops on SOF_IN_FRAME alone, with no output line. The event toggles its bit, so
    // the next core reset finds that toggle at 1.
    task send_probe(int f, output logic [31:0] error_bits);
      int width = frames[f].width;
      int slot = slot_after(8);
      int entry = monitor.expect_frame({frames[f].name, " probe"}, width, frames[f].height,
                                       width + MIN_BLANKING, -1, -1, 0);
      wait_slot(slot);
      send_line(f, 0, width, width - 1, 1);
      send_beat(slot + width + PULSE_PROBE_GAP, 1, 0);
      next_sof_slot = cycle + 4;
      wait_idle({"after the probe of ", frames[f].name});
      monitor.entries[entry].closed = 1;
      apb_read(ADDR_ERROR, error_bits);
    endtask

    // Check that the core runs at the width of f
    task probe_width(int f);
      logic [31:0] error_bits;
      send_probe(f, error_bits);
      check(error_bits == SOF_IN_FRAME, $sformatf("%s: ERROR is %08h after a line of %0d beats and a start of %s",
                                                  trial_text, error_bits, frames[f].width,
                                                  "frame, expected 00000002"));
      apb_expect(ADDR_FRAME_COUNT, 1, '1, {" after the probe, ", trial_text});
      apb_write(ADDR_ERROR, 32'h7);
    endtask

    // Check that ERROR stayed 0 through the pulse, then that the core runs on next, with a frame or a probe
    task finish_pulse_trial(int next, bit full);
      logic [31:0] error_bits;
      apb_read(ADDR_ERROR, error_bits);
      check(error_bits == 0, $sformatf("%s: ERROR is %08h after the pulse", trial_text, error_bits));
      if (error_bits != 0) apb_write(ADDR_ERROR, 32'h7);
      if (full) begin
        int lp = line_period_of(next, 0);
        int entry = expect_good(next, lp);
        send_frame(next, lp, slot_after(8), entry);
        wait_until_done(entry);
        if (!monitor.done(entry)) monitor.close_frame(entry);
        wait_idle({"after the frame on ", frames[next].name});
        apb_read(ADDR_ERROR, error_bits);
        check(error_bits == 0, $sformatf("%s: ERROR is %08h after the frame on %s", trial_text, error_bits,
                                         frames[next].name));
        if (error_bits != 0) apb_write(ADDR_ERROR, 32'h7);
        apb_expect(ADDR_FRAME_COUNT, 1, '1, {" after the frame, ", trial_text});
      end else begin
        probe_width(next);
      end
    endtask

    // Pulses of each width after a load, at 30 offsets 1 ns apart with six answers each, then on an idle core, at
    // offsets through a pclk period: 0.5 ns apart for the commit in flight over the pulse, 1 ns apart for the STATUS
    // reads and 2 ns apart for the later commits. A trial commits the other configuration of swap after the pulse, so
    // a lost commit leaves the core on the wrong WIDTH. The clock phase of a trial, the time from the load to the next
    // pclk edge or from the pclk edge to the next clk edge, modulo the clk period, follows the golden-ratio sequence,
    // which spreads the trials of a width evenly over the phases. Last, pairs of commits with full frames: the other
    // configuration loaded, a pulse a few ns after the load, and the one in force again as early as the APB side
    // accepts it.
    task run_core_reset_pulse();
      realtime widths[4] = '{2ns, 5ns, 10ns, 20ns};
      string families[3] = '{"after a load", "on an idle core", "between two commits"};
      int counts[3] = '{30 * 6, 40 + 20 + 4 * 10, PULSE_PAIR_OFFSETS};
      int swap;
      int in_force;
      int trial = 0;
      start_run("core_reset_pulse", 4 * (counts[0] + counts[1] + 4 * counts[2]) * PULSE_TRIAL_CYCLES);
      swap = load_case("swap");
      if (swap < 0) return;

      // swap.0 and swap.1 differ in every field, WIDTH included
      prime_core();
      play('{swap + 1});
      in_force = swap + 1;

      foreach (families[family]) begin
        foreach (widths[w]) begin
          int failed = 0;
          int pending_count = 0;
          latest_busy = -1;
          latest_refused = -1;
          for (int step = 0; step < counts[family]; step++) begin
            int other = in_force == swap ? swap + 1 : swap;
            int next = family == 2 ? in_force : other;
            int errors_before = errors + monitor.errors;
            int commit_edge;
            realtime offset;
            realtime golden = 0.6180339887 * trial - $floor(0.6180339887 * trial);
            bit full = family == 2 || trial % PULSE_FRAME_EVERY == 0;
            bit pending;

            // set the offset and the answer
            if (family == 0) begin
              offset = 0.5ns + (step / 6) * 1ns;
              commit_edge = step % 6;
            end else if (family == 2) begin
              offset = 1ns + step * 1ns;
              commit_edge = 1;
            end else if (step < 40) begin
              offset = 0.25ns + step * 0.5ns;
              commit_edge = 1;
            end else if (step < 60) begin
              offset = 0.5ns + (step - 40) * 1ns;
              commit_edge = 0;
            end else begin
              offset = 0.5ns + ((step - 60) % 10) * 2ns;
              commit_edge = 2 + (step - 60) / 10;
            end
            trial_text = $sformatf("trial %0d, pulse of %.0f ns %.2f ns after %s, %s, next %s", trial,
                                   widths[w] / 1ns, offset / 1ns,
                                   family == 1 ? string'("a pclk edge on an idle core") : string'("a load"),
                                   commit_edge == 0 ? string'("STATUS reads") :
                                                      $sformatf("commits from edge %0d", commit_edge),
                                   frames[next].name);

            // run the trial
            if (family == 1) pulse_on_idle(next, widths[w], offset, commit_edge, golden * 2 * clk_half_period, pending);
            else if (family == 2) pulse_after_load(other, 0, next, widths[w], offset, 1, golden * 2 * clk_half_period,
                                                   pending);
            else pulse_after_load(in_force, 1, next, widths[w], offset, commit_edge, golden * 2 * clk_half_period,
                                  pending);
            finish_pulse_trial(next, full);
            in_force = next;
            trial++;
            pending_count += pending;
            if (errors + monitor.errors != errors_before) begin
              failed++;
              $display("run core_reset_pulse: FAILED %s", trial_text);
            end
          end
          $display("run core_reset_pulse: pulses of %.0f ns %s: last STATUS read not configured and idle %s, %s %s",
                   widths[w] / 1ns, families[family], latest_busy < 0 ? string'("none") :
                   $sformatf("%.1f pclk cycles after the release", latest_busy / PCLK_PERIOD), "last commit refused",
                   latest_refused < 0 ? string'("none") :
                   $sformatf("%.1f pclk cycles after the release", latest_refused / PCLK_PERIOD));
          step_done($sformatf("pulses of %.0f ns %s: %0d trials, %0d failed, %0d commits left for a start of frame",
                              widths[w] / 1ns, families[family], counts[family], failed, pending_count));
        end
      end
    endtask

    // Run presetn_sample

    int sample_trials = 48;

    // Lower presetn at fall for width, through the pulse drive
    task plan_apb_pulse(realtime fall, realtime width);
      check(fall > $realtime, $sformatf("%s: presetn pulse planned at %.3f ns, in the past", trial_text, fall / 1ns));
      apb_pulse_fall = fall;
      apb_pulse_width = width;
      -> apb_pulse_start;
    endtask

    // Send one line of f and a lone start of frame after it, as probe_width does, and tell whether WIDTH is that of
    // f. A line of another length aborts on LINE_LENGTH, so neither case gives an output line.
    task width_matches(int f, output bit match);
      logic [31:0] error_bits;
      send_probe(f, error_bits);
      match = error_bits == SOF_IN_FRAME;
      check(match || error_bits[0], $sformatf("%s: ERROR is %08h after a line of %0d beats and a start of frame, %s",
                                              trial_text, error_bits, frames[f].width, "neither a match nor LINE_LENGTH"));
      apb_write(ADDR_ERROR, 32'h7);
    endtask

    // Hold rst_n low with nothing pending, write next and commit it so that its access phase ends at edge P + 1 or
    // P + 2, while presetn pulses around edge P with one of its edges less than SAMPLE_WINDOW before P. Then release
    // rst_n, let the core load the held bus and find out what it holds. If the APB side was not reset, the core must
    // run on next. If it was, the held bus holds next or, after a refused commit, held, or the reset values.
    task sample_trial(int trial, int held, int next, int reset_like, output int loaded, output bit lost);
      realtime golden = 0.6180339887 * trial - $floor(0.6180339887 * trial);
      realtime lead = 0.05ns + golden * (SAMPLE_WINDOW - 0.1ns);
      realtime width = 4ns + (trial / 4 % 6) * 2ns;
      bit falls = trial % 2 == 0;
      int access_edge = 1 + trial / 2 % 2;
      realtime edge_p;
      realtime fall;
      logic [31:0] data;
      bit slave_error;
      bit reset;
      bit on_next = 0;
      bit on_held = 0;
      bit on_reset = 0;
      int wait_states;
      string outcome;
      string side;

      trial_text = $sformatf("trial %0d, presetn %s %.3f ns before P, low for %.0f ns, commit of %s ending at P + %0d",
                             trial, falls ? string'("falls") : string'("rises"), lead / 1ns, width / 1ns,
                             frames[next].name, access_edge);

      // hold the core in reset with nothing pending, and write next
      @(posedge clk);
      #1ns;
      rst_n = 0;
      @(negedge rst_n_pin);
      repeat (4) @(posedge pclk);
      apb_expect(ADDR_STATUS, 0, 32'h7, {" with rst_n held low, ", trial_text});
      write_config(next);

      // plan the pulse around the third rising edge and commit from the falling edge that ends at P + access_edge
      @(negedge pclk);
      edge_p = $realtime + 2.5 * PCLK_PERIOD;
      fall = falls ? edge_p - lead : edge_p - lead - width;
      plan_apb_pulse(fall, width);
      apb_reset_seen = 0;
      repeat (1 + access_edge) @(negedge pclk);
      apb_access(1, ADDR_COMMIT, 32'h1, 4'hF, data, slave_error, wait_states, 0, 1);
      check(magnitude(completed_at - edge_p - access_edge * PCLK_PERIOD) < 0.01ns || wait_states > 0,
            $sformatf("%s: the commit did not end at its planned edge", trial_text));

      // tell from apb_pready whether the APB side was reset, and expect the working registers to show it
      repeat (3) @(negedge pclk);
      do @(negedge pclk); while (!apb_pready);
      reset = apb_reset_seen;
      if (reset) expect_reset_values();
      else expect_working(next, {" after a presetn pulse that the APB side did not take, ", trial_text});
      check(reset || !slave_error, $sformatf("%s: commit refused, the APB side was not reset", trial_text));

      // release the core, which loads the held bus
      @(posedge clk);
      #1ns;
      rst_n = 1;
      @(posedge rst_n_pin);
      expect_configured({"after the release of rst_n, ", trial_text});

      // find the configuration by its width, then run a whole frame on it
      width_matches(next, on_next);
      if (!on_next) width_matches(held, on_held);
      if (on_next || on_held) begin
        loaded = on_next ? next : held;
        play('{loaded}, 0, 0, 40, 0);
      end else begin
        loaded = reset_like;
        reset_config_frame(reset_like, slot_after(40), {"on the held bus, ", trial_text}, on_reset);
      end

      // judge the outcome
      outcome = on_next ? string'("the commit") : on_held ? string'("the configuration held before") :
                on_reset ? string'("the reset values") : string'("neither");
      lost = !slave_error && !on_next && !(reset && on_reset);
      side = reset ? string'("reset") : string'("not reset");
      $display("run presetn_sample: %s: APB side %s, pslverr %0d, %0d wait states, the core runs on %s", trial_text,
               side, slave_error, wait_states, outcome);
      check(!lost, $sformatf("%s: commit answered without pslverr and lost, the APB side %s, the core runs on %s",
                             trial_text, side, outcome));
      if (!lost) check(on_next || (reset && (on_reset || (slave_error && on_held))), $sformatf(
            "%s: the core runs on %s, with the APB side %s and pslverr %0d", trial_text, outcome, side, slave_error));
    endtask

    // Trials alternate the pulse between falling and rising within the window before P, the commit between ending at
    // P + 1 and P + 2, and the commit between the two configurations of swap. The time before P follows the
    // golden-ratio sequence. After a trial that leaves the reset values, swap.0 is committed and loaded again.
    task run_presetn_sample();
      int swap;
      int wide;
      int in_force;
      int failed = 0;
      int lost_count = 0;
      int reset_count = 0;
      int loaded;
      bit lost;
      void'($value$plusargs("sample_trials=%d", sample_trials));
      start_run("presetn_sample", 40000 * sample_trials);
      sample_window = SAMPLE_WINDOW;
      $display("run presetn_sample: %0d trials of a commit while rst_n is low and presetn pulses around edge P, %s",
               sample_trials, "pclk running");
      swap = load_case("swap");
      wide = load_case("wide");
      if (swap < 0 || wide < 0) return;
      prime_core();
      play('{swap + 1});
      in_force = swap + 1;

      for (int trial = 0; trial < sample_trials; trial++) begin
        int errors_before = errors + monitor.errors;
        if (in_force == wide) begin
          write_config(swap);
          commit_config();
          send_beat(slot_after(8), 1, 1);
          wait_idle("after the one-beat frame that loads swap.0");
          clear_errors(LINE_LENGTH, '1, " after the one-beat frame that loads swap.0");
          in_force = swap;
        end
        sample_trial(trial, in_force, in_force == swap ? swap + 1 : swap, wide, loaded, lost);
        in_force = loaded;
        lost_count += lost;
        reset_count += loaded == wide;
        if (errors + monitor.errors != errors_before) begin
          failed++;
          $display("run presetn_sample: FAILED %s", trial_text);
        end
      end
      sample_window = 0;
      step_done($sformatf("%0d commits with presetn pulsed around them while rst_n is low, %0d ended on the %s",
                          sample_trials, reset_count, "reset values"));
      $display("run presetn_sample: %0d trials, %0d failed, %0d lost a commit", sample_trials, failed, lost_count);
    endtask

    // Run apb_reset_first_load

    // Pick a rising pclk edge, eleven or more cycles ahead, whose last rising clk edge comes phase before it. Take the
    // first within tolerance of the limit edges, else the closest.
    task pick_first_load_edge(realtime phase, realtime tolerance, int limit, output realtime edge_time,
                              output realtime actual);
      realtime clk_period = 2 * clk_half_period;
      realtime best = clk_period;
      @(negedge pclk);
      for (int ahead = 11; ahead < 11 + limit && best > tolerance; ahead++) begin
        realtime rise = pclk_rise_time + ahead * PCLK_PERIOD;
        realtime clk_last = clk_rise_time + clk_period * $floor((rise - clk_rise_time) / clk_period);
        realtime miss = phase_miss(rise - clk_last, phase, clk_period);
        if (miss < best) begin
          best = miss;
          edge_time = rise;
          actual = rise - clk_last;
        end
      end
    endtask

    // With the core configured on in_force and nothing pending, assert rst_n alone for FIRST_LOAD_CORE_RESET and
    // release it FIRST_LOAD_RELEASE before edge P, at which the APB side raises its own request for the core's first
    // load. A presetn pulse from FIRST_LOAD_PRESETN_LEAD before edge P + offset is sampled low by that edge alone.
    // STATUS must read configured and not pending from CONFIGURED_PCLK cycles after presetn rises, a commit of next
    // after that must be accepted, and the next frame, or a probe, must run on it.
    task first_load_trial(int trial, realtime phase, int offset, realtime tolerance, int limit, int next, bit full);
      realtime edge_p;
      realtime actual;
      realtime released;
      realtime sampled;
      realtime bound;
      realtime want_edge;
      logic [31:0] status;
      int reads = 0;

      pick_first_load_edge(phase, tolerance, limit, edge_p, actual);
      released = edge_p - FIRST_LOAD_RELEASE;
      sampled = edge_p + offset * PCLK_PERIOD;
      want_edge = clk_rise_time + 2 * clk_half_period * ($floor((released - clk_rise_time) / (2 * clk_half_period)) +
                                                         5);
      trial_text = $sformatf("trial %0d, clk edge %.3f ns before P, config_want at P - %.2f ns, %s P %s %0d", trial,
                             actual / 1ns, (edge_p - want_edge) / 1ns, "presetn sampled at",
                             offset < 0 ? string'("-") : string'("+"), offset < 0 ? -offset : offset);
      plan_pulse(released - FIRST_LOAD_CORE_RESET, FIRST_LOAD_CORE_RESET);
      plan_apb_pulse(sampled - FIRST_LOAD_PRESETN_LEAD, FIRST_LOAD_PRESETN_WIDTH);

      // read STATUS back to back from the end of the APB reset until past the bound
      wait (presetn_pulse == 0);
      @(posedge presetn_pulse);
      bound = presetn_rise_time + CONFIGURED_PCLK * PCLK_PERIOD - 1ps;
      repeat (3) @(posedge pclk);
      do @(negedge pclk); while (!apb_pready);
      do begin
        apb_read(ADDR_STATUS, status, 0, reads > 0);
        reads++;
        if (decided_at >= bound)
          check(status[2:0] == 3'b010, $sformatf("%s: STATUS is %08h %.1f pclk cycles after presetn rose",
                                                 trial_text, status, (decided_at - presetn_rise_time) / PCLK_PERIOD));
      end while (decided_at < bound + 3 * PCLK_PERIOD);

      // commit next, which must be accepted and run
      write_config(next);
      apb_write(ADDR_COMMIT, 32'h1);
      apb_expect(ADDR_STATUS, UPDATE_PENDING | CORE_CONFIGURED, 32'h7, {" after the commit, ", trial_text});
      finish_pulse_trial(next, full);
    endtask

    // The exact case first, with the clk edge within 3 ps of 0.17 ns before P, then a sweep of clk phases across
    // the 0.2 ns window before P and a few ns around it, each with presetn sampled at P - 1 to P + 2
    task run_apb_reset_first_load();
      realtime phases[11] = '{-1.0ns, -0.3ns, 0.03ns, 0.08ns, 0.13ns, 0.17ns, 0.19ns, 0.25ns, 0.5ns, 1.5ns, 3.0ns};
      int swap;
      int in_force;
      int trial = 0;
      int failed = 0;
      start_run("apb_reset_first_load", 400000);
      $display("run apb_reset_first_load: rst_n alone for %.0f ns, released %.1f ns before the edge P at which %s",
               FIRST_LOAD_CORE_RESET / 1ns, FIRST_LOAD_RELEASE / 1ns,
               "the APB side raises its request for the first load, presetn pulsed around P, pclk running");
      swap = load_case("swap");
      if (swap < 0) return;
      prime_core();
      play('{swap + 1});
      in_force = swap + 1;

      for (int index = -1; index < 4 * $size(phases); index++) begin
        int errors_before = errors + monitor.errors;
        int next = in_force == swap ? swap + 1 : swap;
        if (index < 0) first_load_trial(trial, 0.17ns, 0, 0.003ns, 3000, next, 1);
        else first_load_trial(trial, phases[index / 4], index % 4 - 1, 0.02ns, 200, next,
                              trial % FIRST_LOAD_FRAME_EVERY == 0);
        in_force = next;
        trial++;
        if (errors + monitor.errors != errors_before) begin
          failed++;
          $display("run apb_reset_first_load: FAILED %s", trial_text);
        end else begin
          $display("run apb_reset_first_load: %s ... ok", trial_text);
        end
      end
      step_done($sformatf("%0d presetn pulses around the first load after a core reset", trial));
      $display("run apb_reset_first_load: %0d trials, %0d failed", trial, failed);
    endtask

    // Run the tests of a comma-separated list one after the other, to stay within the bench's count of runs
    task run_list(string names);
      int start = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          run(names.substr(start, i - 1));
          start = i + 1;
        end
      end
    endtask

    task run(string name);
      int errors_before = errors + monitor.errors;
      stream_idle();
      case (name)
        "workload":     run_workload();
        "frames":       run_frames();
        "clamp_bypass": run_clamp_bypass();
        "saturate":     run_saturate();
        "apb":          run_apb();
        "bist":         run_bist();
        "errors":       run_errors();
        "core_reset":   run_core_reset();
        "apb_reset":    run_apb_reset();
        "cfg_first_load":    run_cfg_first_load();
        "apb_reset_pending": run_apb_reset_pending();
        "steep_slope":       run_steep_slope();
        "error_fill":        run_error_fill();
        "held_keep_after_core":    run_held_keep(CORE_THEN_APB);
        "held_keep_before_core":   run_held_keep(APB_THEN_CORE);
        "held_keep_short_overlap": run_held_keep(APB_PULSE_IN_CORE);
        "held_reset_overlap":      run_held_reset_overlap();
        "apb_reset_access":        run_apb_reset_access();
        "config_first_frame":      run_config_first_frame();
        "first_load_bound":        run_first_load_bound();
        "error_crossing":          run_error_crossing();
        "held_commit_apb_reset":   run_held_commit_apb_reset();
        "core_reset_pulse":        run_core_reset_pulse();
        "presetn_sample":          run_presetn_sample();
        "apb_reset_first_load":    run_apb_reset_first_load();
        default:        fail($sformatf("unknown test '%s'", name));
      endcase
      wait_cycles(20);
      if (errors + monitor.errors == errors_before) $display("run %s: pass", name);
      else $display("run %s: FAIL, %0d errors", name, errors + monitor.errors - errors_before);
    endtask

  endclass

  // Main

  initial begin
    bench runner;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    runner = new;
    runner.run_list(test_name);
    finish_bench();
  end

endmodule
