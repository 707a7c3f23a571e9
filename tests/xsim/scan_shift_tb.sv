// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int DEPTH = 65536;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       presetn = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  logic [7:0] stimulus [DEPTH];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         probe_cycle;
  int         response;
  event       probe;

  // Run both clocks at 40 ns, in phase
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  // Tie the functional inputs low
  ditso_rgbir dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (12'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .apb_paddr     (12'h0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'h0),
    .apb_pstrb     (4'h0),
    .apb_pprot     (3'h0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .bist_en       (1'b0),
    .bist_men      (6'h0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'h0),
    .bist_din      (64'h0),
    .bist_rsel     (3'h0),
    .bist_dout     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("probe=%d", probe_cycle) || cycles > DEPTH) begin
      $display("scan_shift_tb: need +stimulus, +response, +cycles (at most %0d) and +probe", DEPTH);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // Clear every flip-flop, then release both resets
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    @(negedge clk);

    // Apply one bit a chain each cycle and record scan_out after the next edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      if (cycle == probe_cycle) begin
        -> probe;
      end
      if (cycle % 500 == 499) begin
        $display("shifted %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    $fclose(response);
    $display("shift done");
    $finish;
  end

endmodule
