// DITSO-RGBIR output monitor

module ditso_rgbir_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cycle,
  input  logic [23:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tuser,
  input  logic        m_axis_tlast
);

  localparam int V = 3;
  localparam int LATENCY_MARGIN_MAX = 56;
  localparam int GAP_LIMIT = 64;
  localparam int REPORT_LIMIT = 8;
  localparam int PRINT_LIMIT = 40;

  typedef struct {
    string name;
    int    width;
    int    height;
    int    line_period;
    int    expected_base;
    int    alternative_base;
    int    max_rows;
    bit    compared;
    bit    skipped;
    bit    closed;
    int    rows_out;
    int    line_base;
    bit    match_main;
    bit    match_alternative;
    int    mismatches;
    int    last_out_slot;
    int    fault_slot;
  } entry_t;

  entry_t      entries[$];
  int          line_slots[$];
  logic [23:0] expected[$];

  int errors;
  int stall_cycles;
  int fill_delay = 0;
  int filled_beats;
  int latency_margin = -1;
  int head;

  bit in_reset;
  bit line_open;
  int line_entry;
  int line_row;
  int beat_index;
  int gap;
  bit gap_reported;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("error: cycle %0d: monitor: %s", cycle, message);
    if (errors == PRINT_LIMIT) $display("error: further monitor errors are counted but not printed");
  endfunction

  // Expected data and frame entries

  function automatic int add_expected(logic [23:0] value);
    expected.push_back(value);
    return expected.size() - 1;
  endfunction

  function automatic logic [23:0] expected_at(int index);
    return expected[index];
  endfunction

  // An entry with expected_base < 0 is an abandoned frame: only its line structure is checked, with at
  // most max_rows lines, and the bench closes it once the block is idle again.
  function automatic int expect_frame(string name, int width, int height, int line_period,
                                      int expected_base, int alternative_base, int max_rows);
    entry_t entry;
    entry.name = name;
    entry.width = width;
    entry.height = height;
    entry.line_period = line_period;
    entry.expected_base = expected_base;
    entry.alternative_base = alternative_base;
    entry.compared = expected_base >= 0;
    entry.max_rows = max_rows < height ? max_rows : height;
    entry.match_main = 1;
    entry.match_alternative = alternative_base >= 0;
    entry.line_base = line_slots.size();
    entry.last_out_slot = -1;
    entry.fault_slot = -1;
    for (int row = 0; row < height; row++) line_slots.push_back(-1);
    entries.push_back(entry);
    return entries.size() - 1;
  endfunction

  function automatic void note_line(int index, int row, int slot);
    if (index >= 0 && row < entries[index].height) line_slots[entries[index].line_base + row] = slot;
  endfunction

  function automatic bit done(int index);
    return entries[index].closed || entries[index].skipped ||
           (entries[index].compared && entries[index].rows_out == entries[index].height);
  endfunction

  function automatic int rows_out(int index);
    return entries[index].rows_out;
  endfunction

  function automatic int last_out_slot(int index);
    return entries[index].last_out_slot;
  endfunction

  function automatic int pending();
    int count = 0;
    foreach (entries[i]) if (!done(i)) count++;
    return count;
  endfunction

  function automatic void close_frame(int index);
    if (line_open && line_entry == index) fail($sformatf("frame %s closed with an output line open", entries[index].name));
    entries[index].closed = 1;
    $display("monitor: frame %s abandoned after %0d output lines", entries[index].name,
             entries[index].rows_out);
    if (!entries[index].compared) return;
    if (entries[index].alternative_base >= 0 && !entries[index].match_main && !entries[index].match_alternative)
      fail($sformatf("frame %s matches neither expectation in its %0d output lines", entries[index].name,
                     entries[index].rows_out));
    else if (entries[index].alternative_base < 0 && entries[index].mismatches > 0)
      fail($sformatf("frame %s has %0d mismatching beats in its %0d output lines", entries[index].name,
                     entries[index].mismatches, entries[index].rows_out));
    else if (entries[index].rows_out > 0)
      $display("monitor: frame %s bit-exact in its %0d output lines", entries[index].name, entries[index].rows_out);
  endfunction

  // Beats that leave fill_delay or more edges after the edge that samples the offending input beat must be 0.
  // A beat leaves at the edge that loads the output register, one before out_slot, where a receiver takes it.
  function automatic void note_fault(int index, int slot);
    if (index >= 0) entries[index].fault_slot = slot;
  endfunction

  function automatic bit filled(int index, int out_slot);
    return entries[index].fault_slot >= 0 && out_slot - 1 >= entries[index].fault_slot + fill_delay;
  endfunction

  // Drop a frame that may be refused if it produced no output; return 1 if it was accepted
  function automatic bit resolve_optional(int index);
    if (entries[index].rows_out > 0) begin
      $display("monitor: frame %s was accepted", entries[index].name);
      return 1;
    end
    entries[index].skipped = 1;
    $display("monitor: frame %s was dropped, with no output", entries[index].name);
    return 0;
  endfunction

  function automatic int current_entry();
    while (head < entries.size() && done(head)) head++;
    return head < entries.size() ? head : -1;
  endfunction

  // End of frame report

  function automatic void finish_frame(int index);
    entry_t entry = entries[index];
    if (entry.alternative_base >= 0) begin
      if (entry.match_main) $display("monitor: frame %s bit-exact on its first expectation", entry.name);
      else if (entry.match_alternative) $display("monitor: frame %s bit-exact on its second expectation", entry.name);
      else fail($sformatf("frame %s matches neither expectation", entry.name));
    end else if (entry.mismatches == 0) begin
      $display("monitor: frame %s bit-exact, %0d lines of %0d", entry.name, entry.height, entry.width);
    end else begin
      fail($sformatf("frame %s has %0d mismatching beats", entry.name, entry.mismatches));
    end
  endfunction

  // Line start

  function automatic void start_line(int out_slot);
    int index = current_entry();
    int in_slot;
    int margin;

    if (index < 0) begin
      fail("output line with no frame expected");
      line_entry = -1;
      line_row = 0;
      line_open = 1;
      beat_index = 0;
      return;
    end

    line_entry = index;
    line_row = entries[index].rows_out;
    line_open = 1;
    beat_index = 0;
    gap = 0;
    gap_reported = 0;

    if (line_row >= entries[index].max_rows) begin
      fail($sformatf("frame %s: output line %0d is beyond the %0d lines allowed", entries[index].name,
                     line_row, entries[index].max_rows));
      return;
    end
    if (!entries[index].compared) return;

    // check the latency of the line start against the measured constant
    in_slot = line_slots[entries[index].line_base + line_row];
    if (in_slot < 0) begin
      fail($sformatf("frame %s: output row %0d before its input row was sent", entries[index].name, line_row));
      return;
    end
    margin = out_slot - in_slot - V * entries[index].line_period;
    if (latency_margin < 0) begin
      latency_margin = margin;
      $display("monitor: latency D = %0d cycles beyond V * Lp (frame %s, Lp %0d, latency %0d)", margin,
               entries[index].name, entries[index].line_period, out_slot - in_slot);
      if (margin < 0 || margin > LATENCY_MARGIN_MAX) fail($sformatf("latency D = %0d is outside 0 to %0d", margin,
                                                                       LATENCY_MARGIN_MAX));
    end else if (margin != latency_margin) begin
      fail($sformatf("frame %s row %0d: latency D = %0d, earlier %0d", entries[index].name, line_row, margin,
                     latency_margin));
    end
  endfunction

  // One beat of an open line

  function automatic void take_beat(int out_slot);
    int index = line_entry;
    int width;
    bit last;
    int offset;
    logic [23:0] want;

    // a line that belongs to no frame ends at its tlast
    if (index < 0) begin
      beat_index++;
      if (m_axis_tlast) line_open = 0;
      return;
    end

    width = entries[index].width;
    last = beat_index == width - 1;

    if (m_axis_tlast != last)
      fail($sformatf("tlast is %0d on beat %0d of a %0d-beat line", m_axis_tlast, beat_index, width));

    if (entries[index].compared && line_row < entries[index].height) begin
      if (m_axis_tuser != (line_row == 0 && beat_index == 0))
        fail($sformatf("frame %s: tuser is %0d at pixel (%0d, %0d)", entries[index].name, m_axis_tuser, line_row,
                       beat_index));
      offset = line_row * width + beat_index;
      want = filled(index, out_slot) ? 24'h0 : expected[entries[index].expected_base + offset];
      if (filled(index, out_slot)) filled_beats++;
      if (m_axis_tdata != want) begin
        if (entries[index].alternative_base < 0 && entries[index].mismatches < REPORT_LIMIT)
          $display("error: cycle %0d: monitor: frame %s pixel (%0d, %0d): got IR %03h Bayer %03h, expected IR %03h Bayer %03h",
                   cycle, entries[index].name, line_row, beat_index, m_axis_tdata[23:12], m_axis_tdata[11:0],
                   want[23:12], want[11:0]);
        entries[index].match_main = 0;
        entries[index].mismatches++;
      end
      if (entries[index].alternative_base >= 0 && m_axis_tdata != (filled(index, out_slot) ? 24'h0 :
          expected[entries[index].alternative_base + offset]))
        entries[index].match_alternative = 0;
    end

    entries[index].last_out_slot = out_slot;
    beat_index++;
    if (beat_index == width) begin
      line_open = 0;
      entries[index].rows_out++;
      if (entries[index].compared && entries[index].rows_out == entries[index].height) finish_frame(index);
    end
  endfunction

  // Core reset ends every frame in flight

  function automatic void cut_by_reset();
    if (line_open) begin
      $display("monitor: output line cut by the core reset after %0d beats", beat_index);
      line_open = 0;
    end
    for (int index = head; index < entries.size(); index++) begin
      if (!done(index)) begin
        entries[index].closed = 1;
        $display("monitor: frame %s cut by the core reset after %0d output lines", entries[index].name,
                 entries[index].rows_out);
        if (entries[index].compared && entries[index].mismatches > 0)
          fail($sformatf("frame %s has %0d mismatching beats before the reset", entries[index].name,
                         entries[index].mismatches));
      end
    end
  endfunction

  // Check the outputs 1 ns after the core reset asserts. The reset clears them at once, without waiting for a
  // clk edge, so a register that keeps tdata until the next edge shows here.
  always @(negedge rst_n) begin
    #1ns;
    if (m_axis_tvalid) fail("tvalid is 1 just after the core reset asserts");
    if (m_axis_tdata != 0 || m_axis_tuser || m_axis_tlast)
      fail($sformatf("tdata %06h tuser %0d tlast %0d just after the core reset asserts", m_axis_tdata, m_axis_tuser,
                     m_axis_tlast));
  end

  // Sample after the rising edge, so out_slot is the edge at which a receiver takes the beat

  always @(negedge clk) begin
    int out_slot;
    out_slot = cycle + 1;
    if (rst_n) in_reset = 0;

    if (!m_axis_tvalid && (m_axis_tdata != 0 || m_axis_tuser || m_axis_tlast))
      fail($sformatf("tdata %06h tuser %0d tlast %0d while tvalid is 0", m_axis_tdata, m_axis_tuser, m_axis_tlast));

    // frames expected while the reset is still low start after it
    if (!rst_n) begin
      if (m_axis_tvalid) fail("tvalid is 1 during the core reset");
      if (!in_reset) cut_by_reset();
      in_reset = 1;
    end else if (m_axis_tvalid) begin
      if (!line_open) start_line(out_slot);
      take_beat(out_slot);
    end else if (line_open && line_entry < 0) begin
      line_open = 0;
    end else if (line_open) begin
      stall_cycles++;
      gap++;
      if (!gap_reported) begin
        fail($sformatf("no beat in cycle %0d of an output line, after beat %0d", out_slot, beat_index));
        gap_reported = 1;
      end
      if (gap > GAP_LIMIT) begin
        fail($sformatf("partial output line of %0d beats", beat_index));
        line_open = 0;
        entries[line_entry].rows_out++;
      end
    end
  end

endmodule
