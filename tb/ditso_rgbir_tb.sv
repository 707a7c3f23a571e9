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
  localparam int ERROR_FILL_DELAY = 2;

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

  // Resets follow 1 ns after the next edge of their own clock, either edge
  always @(clk) begin
    #1ns;
    rst_n_pin = rst_n;
  end

  logic presetn_pclk = 1'b0;
  logic presetn_fast = 1'b1;
  logic presetn_clk = 1'b1;

  always @(pclk) begin
    #1ns;
    presetn_pclk = presetn;
  end

  // presetn_fast asserts the APB reset at a chosen clk edge, for races against the pixel stream
  always @(clk) begin
    #1ns;
    presetn_clk = presetn_fast;
  end

  assign presetn_pin = presetn_pclk & presetn_clk;

  ditso_rgbir dut (
    .clk           (clk),
    .rst_n         (rst_n_pin),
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
    .rst_n         (rst_n_pin),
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

  int apb_samples_out_of_reset;

  // Sample late in every pclk cycle, when the drive of the falling edge has settled
  always @(negedge pclk) begin
    #5ns;
    if (!presetn_pin) begin
      apb_samples_out_of_reset = 0;
      if (apb_pready) fail("apb_pready is 1 during the APB reset");
    end else begin
      if (apb_samples_out_of_reset < 1000) apb_samples_out_of_reset++;
      if (apb_samples_out_of_reset > 4 && !apb_pready) fail("apb_pready is 0 out of reset");
    end
    if (!(apb_psel_pin && apb_penable_pin && !apb_pwrite_pin) && apb_prdata != 0)
      fail($sformatf("apb_prdata is %08h outside the access phase of a read", apb_prdata));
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

    task write_config(int f);
      apb_write(ADDR_WIDTH, frames[f].width_word);
      apb_write(ADDR_HEIGHT, frames[f].height_word);
      apb_write(ADDR_CTRL, frames[f].ctrl);
      apb_write(ADDR_SLOPE_R, frames[f].slope_r);
      apb_write(ADDR_SLOPE_G, frames[f].slope_g);
      apb_write(ADDR_SLOPE_B, frames[f].slope_b);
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

    // After a core reset the request is raised with the held bus, and only a start of frame can serve it.
    // A lone beat that is both start of frame and end of line loads it and aborts at once on LINE_LENGTH.
    task prime_core();
      expect_status_within(UPDATE_PENDING, UPDATE_PENDING, 20, "request raised after the core reset");
      apb_expect(ADDR_STATUS, UPDATE_PENDING, 32'h7, " before the first start of frame");
      send_beat(slot_after(8), 1, 1);
      expect_status_within(32'h7, CORE_CONFIGURED, 400, "held bus loaded by the priming beat");
      clear_errors(LINE_LENGTH, '1, " after the priming beat");
      apb_expect(ADDR_FRAME_COUNT, 1, '1, " after the priming beat");
      next_sof_slot = cycle + 4;
      step_done("core configured by a one-beat priming frame");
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

      // check reset values
      expect_reset_values();
      apb_expect(ADDR_FRAME_COUNT, 0);
      expect_status_within(32'h7, UPDATE_PENDING, 20, "request raised after reset");
      apb_expect(ADDR_ID + 12'h3, ID_VALUE, '1, " with address bits 1 and 0 set");
      step_done("reset values");

      // refuse a commit while the request after reset is pending
      apb_write(ADDR_COMMIT, 32'h1, 4'hF, 1);
      prime_core();
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7);
      step_done("commit refused while pending, core configured by the first start of frame");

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

      // send a lone start of frame during the generated lines
      entry = expect_good(small_case, lp);
      sof = slot_after(40);
      fork
        send_frame(small_case, lp, sof, entry);
        send_beat(sof + (frames[small_case].height - 1) * lp + lp + 6, 1, 0);
      join
      wait_until_done(entry);
      wait_idle("after a start of frame in the tail");
      clear_errors(SOF_IN_FRAME, 32'h7, " after a start of frame in the tail");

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
      apb_expect(ADDR_FRAME_COUNT, 15, '1, " after 15 frame starts and 3 dropped ones");
      step_done("FRAME_COUNT counts frame starts only");
    endtask

    // Run core_reset

    // The first read is decided 4 pclk cycles after the reset asserts and the second 9 cycles after it
    task core_reset_reads();
      repeat (4) @(posedge pclk);
      apb_expect(ADDR_STATUS, 0, CORE_CONFIGURED | FRAME_ACTIVE, " during the core reset");
      repeat (3) @(posedge pclk);
      apb_expect(ADDR_FRAME_COUNT, 0, '1, " during the core reset");
      apb_expect(ADDR_STATUS, UPDATE_PENDING, 32'h7, " late in the core reset");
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
    // slot, because the input stage registers the beat.
    task wait_load_slot(output int slot);
      realtime edge_time;
      realtime pclk_next;
      forever begin
        @(negedge clk);
        edge_time = $realtime + clk_half_period;
        pclk_next = pclk_rise_time + PCLK_PERIOD;
        while (pclk_next <= edge_time) pclk_next += PCLK_PERIOD;
        if (pclk_next > edge_time + 2 * clk_half_period + 1.5ns && pclk_next < edge_time + 4 * clk_half_period - 0.5ns)
          break;
      end
      slot = cycle + 1;
    endtask

    // Load the committed configuration with a lone start of frame and assert rst_n 1 ns after the next clk edge,
    // before any pclk edge can have sampled the acknowledge. The request must stay up through the reset, and the
    // first frame at the bound after the release must run on the held configuration. The STATUS reads are
    // decided every second pclk cycle, so phase selects which cycles they sample.
    task reset_after_load(int loaded, int held, int phase);
      int lp = line_period_of(held, 0);
      int slot;
      int sof;
      int entry;
      int reads = 0;
      int dropped = 0;
      bit sent = 0;
      realtime released;

      write_config(held);
      commit_config();
      wait_load_slot(slot);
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
      $display("run core_reset: start of frame at cycle %0d, rst_n asserted in cycle %0d, read phase %0d", slot, cycle,
               phase);

      // read STATUS back to back until the start of frame after the release
      fork
        begin
          logic [31:0] status;
          @(posedge pclk);
          repeat (phase) @(negedge pclk);
          while (!sent) begin
            apb_read(ADDR_STATUS, status, 0, 1);
            reads++;
            if (!status[0]) dropped++;
          end
        end
        begin
          repeat (6) @(posedge pclk);
          @(posedge clk);
          #1ns;
          rst_n = 1;
          @(posedge rst_n_pin);
          released = $realtime;
          wait_first_load_bound(released, sof);
          entry = expect_good(held, lp);
          sent = 1;
          $display("stream: frame %s at cycle %0d, the bound after rst_n", frames[held].name, sof);
          send_frame(held, lp, sof, entry);
        end
      join
      check(dropped == 0, $sformatf("UPDATE_PENDING read 0 in %0d of %0d STATUS reads after the core reset",
                                    dropped, reads));
      wait_until_done(entry);
      wait_idle("after the reset that followed a load");
      apb_expect(ADDR_STATUS, CORE_CONFIGURED, 32'h7, " after the reset that followed a load");
      apb_expect(ADDR_ERROR, 0, '1, " after the reset that followed a load");
      apb_expect(ADDR_FRAME_COUNT, 1, '1, " after the reset that followed a load");
      step_done($sformatf("reset one cycle after loading %s over %s, %0d STATUS reads at phase %0d, next frame on it",
                          frames[held].name, frames[loaded].name, reads, phase));
    endtask

    task run_core_reset();
      int small_case;
      int bypass;
      int lp_small;
      int lp_bypass;
      int entry;
      int sof;
      int release_slot;
      bit accepted;
      start_run("core_reset", 17000);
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
          core_reset_reads();
          write_config(bypass);
          repeat (6) @(posedge pclk);
          @(posedge clk);
          #1ns;
          rst_n = 1;
        end
      join
      apb_expect(ADDR_STATUS, UPDATE_PENDING, 32'h7, " after the core reset");
      apb_write(ADDR_COMMIT, 32'h1, 4'hF, 1);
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
          core_reset_reads();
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

      // reset the core just after it loads a commit, at both read phases
      reset_after_load(bypass, small_case, 0);
      reset_after_load(small_case, bypass, 1);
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

    // Give the first slot whose clk edge comes at least the first-load bound after a reset release
    task wait_first_load_bound(realtime released, output int slot);
      realtime bound = released + FIRST_LOAD_PCLK * PCLK_PERIOD + FIRST_LOAD_CLK * 2 * clk_half_period;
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
          read_status(status);
          check(status[0], "UPDATE_PENDING is 0 after the first commit after both resets");

          // change the working registers, which must reach no frame
          apb_write(ADDR_CTRL, write_first ? 32'h0 : 32'h1, 4'hF, 0, 1);
          apb_write(ADDR_SLOPE_R, 32'h0020_0020, 4'hF, 0, 1);
          apb_write(ADDR_SLOPE_G, 32'h0020_0020, 4'hF, 0, 1);
          apb_write(ADDR_SLOPE_B, 32'h0020_0020, 4'hF, 0, 1);
        end
        begin
          wait_first_load_bound(released, sof);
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
          check(commit_error, "commit after a core reset of 4 pclk periods was accepted");
        end
        begin
          wait_first_load_bound(released, sof);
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
      step_done("core reset alone, commit refused, first frame after the bound on the held configuration");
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
        default:        fail($sformatf("unknown test '%s'", name));
      endcase
      wait_cycles(20);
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
