// Reset X check

`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam int RESET_PCLK = 5;
  localparam int SETTLE_PCLK = 8;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] bist_dout;
  logic [7:0]  scan_out;

  string       name;
  int          unknown = 0;

  // Run both clocks, pclk at an offset
  always #3.367 clk = ~clk;

  initial begin
    #3.1;
    forever #10 pclk = ~pclk;
  end

  // Hold every other input at a known value
  ditso_rgbir #(
    .REG_H (5)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (12'h5A5),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (12'h000),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'h0),
    .apb_pstrb     (4'h0),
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

  task automatic check_port(input string phase, input string port, input logic bad);
    if (bad) begin
      $display("  %s: %s is X or Z", phase, port);
      unknown++;
    end
  endtask

  task automatic check_outputs(input string phase);
    check_port(phase, "m_axis_tvalid", $isunknown(m_axis_tvalid));
    check_port(phase, "m_axis_tuser", $isunknown(m_axis_tuser));
    check_port(phase, "m_axis_tlast", $isunknown(m_axis_tlast));
    check_port(phase, "apb_pready", $isunknown(apb_pready));
    check_port(phase, "apb_pslverr", $isunknown(apb_pslverr));
    check_port(phase, "m_axis_tdata", $isunknown(m_axis_tdata));
    check_port(phase, "apb_prdata", $isunknown(apb_prdata));
    check_port(phase, "bist_dout", $isunknown(bist_dout));
    check_port(phase, "scan_out", $isunknown(scan_out));
    $display("  %s: checked at %0d ns", phase, $time);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1.3;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $display("RESULT none FAIL (no +case)");
      $finish;
    end

    // Reset both sides together, as at power-up
    wait_pclk(RESET_PCLK);
    if (name == "powerup") begin
      check_outputs("in reset");
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(SETTLE_PCLK);

    // Pulse one reset alone
    if (name == "core" || name == "apb") begin
      if (name == "core") rst_n = 1'b0;
      else presetn = 1'b0;
      wait_pclk(RESET_PCLK);
      check_outputs("in reset");
      rst_n = 1'b1;
      presetn = 1'b1;
      wait_pclk(SETTLE_PCLK);
    end else if (name != "powerup") begin
      $display("RESULT %s FAIL (unknown case)", name);
      $finish;
    end

    check_outputs("after release");
    $display("RESULT %s %s (%0d unknown)", name, unknown == 0 ? "PASS" : "FAIL", unknown);
    $finish;
  end

endmodule
