// Line-buffer sequencer

module ditso_linebuf_sequencer #(
  parameter int REG_H = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         line_start,
  input  logic                         line_input,
  input  logic                         line_end,
  input  logic [$clog2(REG_H + 1)-1:0] row_pointer,
  input  logic [10:0]                  cfg_width,
  input  logic [11:0]                  in_data,

  output logic [REG_H:0]               ram_men,
  output logic                         ram_wen,
  output logic                         ram_ren,
  output logic [7:0]                   ram_addr,
  output logic [59:0]                  ram_din,

  output logic                         active,
  output logic                         rotate_load,
  output logic                         unpack_load
);

  localparam int BUFFERS = REG_H + 1;

  logic [2:0]  phase;
  logic [7:0]  read_word;
  logic [10:0] read_col;
  logic [7:0]  write_word;
  logic [10:0] write_col;
  logic [47:0] pack;

  logic read_issue;
  logic write_issue;
  logic read_enable;
  logic write_enable;
  logic read_clk;
  logic write_count_clk;
  logic write_clk;

  logic [BUFFERS-1:0] write_select;

  // Step through five-cycle word slots, reads in slot 2 and writes in slot 4
  // The unpack load is registered, because it selects between load and shift on every unpack bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      unpack_load <= 1'b0;
      phase       <= '0;
    end else begin
      active      <= line_start | (active & ~line_end);
      unpack_load <= line_start | (active & ~line_end & (phase == 3'd0));
      if (line_start) begin
        phase <= 3'd1;
      end else if (phase == 3'd4) begin
        phase <= 3'd0;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  assign rotate_load = line_start | (active & (phase == 3'd0));
  assign read_issue  = active & (phase == 3'd1) & (read_col < cfg_width);
  assign write_issue = active & line_input & (phase == 3'd3) & (write_col < cfg_width);

  // Count read and write words
  assign read_enable = line_start | read_issue;
  assign write_enable = line_start | write_issue;

  ditso_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_col  <= '0;
    end else if (line_start) begin
      read_word <= 8'd1;
      read_col  <= 11'd5;
    end else begin
      read_word <= read_word + 8'd1;
      read_col  <= read_col + 11'd5;
    end
  end

  ditso_clock_gate u_write_count_gate (
    .clk       (clk),
    .enable    (write_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_count_clk)
  );

  always_ff @(posedge write_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_col  <= '0;
    end else if (line_start) begin
      write_word <= '0;
      write_col  <= '0;
    end else begin
      write_word <= write_word + 8'd1;
      write_col  <= write_col + 11'd5;
    end
  end

  // Collect four pixels, the fifth joins at the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
    end else begin
      pack <= {in_data, pack[47:12]};
    end
  end

  ditso_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_issue),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_din <= '0;
    end else begin
      ram_din <= {in_data, pack};
    end
  end

  // Drive the request
  // The first word of the next line is read after the last step, because a line start cannot be predicted.
  always_comb begin
    write_select = '0;
    write_select[row_pointer] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men  <= '0;
      ram_wen  <= 1'b0;
      ram_ren  <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_men  <= (read_issue | line_end) ? '1 : write_issue ? write_select : '0;
      ram_wen  <= write_issue;
      ram_ren  <= read_issue | line_end;
      ram_addr <= write_issue ? write_word : read_issue ? read_word : '0;
    end
  end

endmodule
