// SRAM BIST port

module ditso_bist_port #(
  parameter int REG_H = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     bist_en,
  input  logic [REG_H:0]           bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [7:0]               bist_addr,
  input  logic [63:0]              bist_din,
  input  logic [2:0]               bist_rsel,
  output logic [63:0]              bist_dout,

  output logic                     bist_active,
  output logic                     spine_select,
  output logic [REG_H:0]           spine_men,
  output logic                     spine_wen,
  output logic                     spine_ren,
  output logic [7:0]               spine_addr,
  output logic [63:0]              spine_din,
  input  logic [(REG_H + 1)*64-1:0] spine_word
);

  localparam int BUFFERS = REG_H + 1;

  logic [BUFFERS-1:0] edge_men;
  logic               edge_wen;
  logic               edge_ren;
  logic [7:0]         edge_addr;
  logic [63:0]        edge_din;
  logic [2:0]         edge_rsel;
  logic [2:0]         spine_rsel;

  logic               read_request;
  logic [BUFFERS-1:0] read_select;
  logic [2:0]         return_read;
  logic [BUFFERS-1:0] return_select [3];
  logic [63:0]        return_word;
  logic               dout_enable;

  logic edge_clk;
  logic spine_clk;
  logic dout_clk;

  // Register the port at the block edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      edge_men    <= '0;
      edge_wen    <= 1'b0;
      edge_ren    <= 1'b0;
    end else begin
      bist_active <= bist_en;
      edge_men    <= bist_men;
      edge_wen    <= bist_wen;
      edge_ren    <= bist_ren;
    end
  end

  ditso_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (bist_en),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_addr <= '0;
      edge_din  <= '0;
      edge_rsel <= '0;
    end else begin
      edge_addr <= bist_addr;
      edge_din  <= bist_din;
      edge_rsel <= bist_rsel;
    end
  end

  // Register the request again in the spine, next to the SRAM multiplexers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_select <= 1'b0;
      spine_men    <= '0;
      spine_wen    <= 1'b0;
      spine_ren    <= 1'b0;
    end else begin
      spine_select <= bist_active;
      spine_men    <= edge_men & {BUFFERS{bist_active}};
      spine_wen    <= edge_wen & bist_active;
      spine_ren    <= edge_ren & bist_active;
    end
  end

  ditso_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (bist_active),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_addr <= '0;
      spine_din  <= '0;
      spine_rsel <= '0;
    end else begin
      spine_addr <= edge_addr;
      spine_din  <= edge_din;
      spine_rsel <= edge_rsel;
    end
  end

  // Follow each read to the spine copy of the capture registers
  assign read_request = spine_ren & ~spine_wen;

  always_comb begin
    read_select = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      read_select[i] = read_request & spine_men[i] & (int'(spine_rsel) == i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_read <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        return_select[stage] <= '0;
      end
    end else begin
      return_read      <= {return_read[1:0], read_request};
      return_select[0] <= read_select;
      return_select[1] <= return_select[0];
      return_select[2] <= return_select[1];
    end
  end

  always_comb begin
    return_word = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      return_word = return_word | (spine_word[i*64 +: 64] & {64{return_select[2][i]}});
    end
  end

  // Return the word, and clear it once BIST is released
  assign dout_enable = (return_read[2] & bist_active) | (spine_select & ~bist_active);

  ditso_clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (dout_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= bist_active ? return_word : '0;
    end
  end

endmodule
