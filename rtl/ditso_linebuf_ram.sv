// Line-buffer SRAM

module ditso_linebuf_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        func_men,
  input  logic        func_wen,
  input  logic        func_ren,
  input  logic [7:0]  func_addr,
  input  logic [59:0] func_din,

  input  logic        bist_select,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,

  output logic [63:0] capture,
  output logic        captured
);

  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [7:0]  pin_addr;
  logic [63:0] pin_din;
  logic [63:0] pin_dout;
  logic        read_done;
  logic        capture_clk;

  // Hand the functional pins to BIST. A BIST write keeps REN low, because the macro writes through on WEN and REN.
  assign pin_men  = bist_select ? (bist_men & (bist_wen | bist_ren)) : func_men;
  assign pin_wen  = bist_select ? bist_wen : func_wen;
  assign pin_ren  = bist_select ? (bist_ren & ~bist_wen) : func_ren;
  assign pin_addr = bist_select ? bist_addr : func_addr;
  assign pin_din  = bist_select ? bist_din : {4'd0, func_din};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_men),
    .A_WEN       (pin_wen),
    .A_REN       (pin_ren),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_din),
    .A_DLY       (1'b1),
    .A_DOUT      (pin_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Flag a read for the capture in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      captured  <= 1'b0;
    end else begin
      read_done <= pin_men & pin_ren;
      captured  <= read_done;
    end
  end

  // Capture the macro output straight from its pins
  ditso_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= pin_dout;
    end
  end

endmodule
