// Line buffers and raw window

module ditso_linebuf #(
  parameter int REG_H = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   line_start,
  input  logic                                   line_input,
  input  logic                                   line_end,
  input  logic [$clog2(REG_H + 1)-1:0]           row_pointer,
  input  logic [$clog2(REG_H + 2)-1:0]           row_small,
  input  logic [$clog2((REG_H + 1) / 2 + 1)-1:0] row_generated,
  input  logic [10:0]                            cfg_width,
  input  logic [11:0]                            in_data,

  input  logic                                   bist_select,
  input  logic [REG_H:0]                         bist_men,
  input  logic                                   bist_wen,
  input  logic                                   bist_ren,
  input  logic [7:0]                             bist_addr,
  input  logic [63:0]                            bist_din,

  output logic [(REG_H + 1)*64-1:0]              spine_word,
  output logic [(REG_H + 2)*12-1:0]              step_pix
);

  localparam int BUFFERS = REG_H + 1;
  localparam int ROWS = REG_H + 2;
  localparam int V = (REG_H + 1) / 2;
  localparam int SELECT_BITS = $clog2(BUFFERS + 1);

  logic [BUFFERS-1:0] ram_men;
  logic               ram_wen;
  logic               ram_ren;
  logic [7:0]         ram_addr;
  logic [59:0]        ram_din;
  logic               active;
  logic               rotate_load;
  logic               unpack_load;

  logic [59:0] rotate [BUFFERS];
  logic [59:0] rotate_next [BUFFERS];
  logic [59:0] unpack [BUFFERS];
  logic [11:0] incoming [3];
  logic [11:0] window [ROWS];

  logic [SELECT_BITS-1:0] window_select [ROWS];
  logic [SELECT_BITS-1:0] window_select_next [ROWS];

  logic rotate_clk;
  logic line_clk;
  logic select_clk;

  ditso_linebuf_sequencer #(
    .REG_H (REG_H)
  ) u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .line_start  (line_start),
    .line_input  (line_input),
    .line_end    (line_end),
    .row_pointer (row_pointer),
    .cfg_width   (cfg_width),
    .in_data     (in_data),
    .ram_men     (ram_men),
    .ram_wen     (ram_wen),
    .ram_ren     (ram_ren),
    .ram_addr    (ram_addr),
    .ram_din     (ram_din),
    .active      (active),
    .rotate_load (rotate_load),
    .unpack_load (unpack_load)
  );

  // Capture each buffer at its macro and copy it into the spine
  for (genvar i = 0; i < BUFFERS; i++) begin : g_buffer
    logic [63:0] capture;
    logic        captured;
    logic [63:0] spine;
    logic        spine_clk;

    ditso_linebuf_ram u_ram (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .func_men    (ram_men[i]),
      .func_wen    (ram_wen),
      .func_ren    (ram_ren),
      .func_addr   (ram_addr),
      .func_din    (ram_din),
      .bist_select (bist_select),
      .bist_men    (bist_men[i]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    (bist_din),
      .capture     (capture),
      .captured    (captured)
    );

    ditso_clock_gate u_spine_gate (
      .clk       (clk),
      .enable    (captured),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (spine_clk)
    );

    always_ff @(posedge spine_clk or negedge rst_n) begin
      if (!rst_n) begin
        spine <= '0;
      end else begin
        spine <= capture;
      end
    end

    assign spine_word[i*64 +: 64] = spine;
  end

  // Rotate the buffers into row ages 1 to REG_H + 1
  always_comb begin
    for (int age = 1; age <= BUFFERS; age++) begin
      if (int'(row_pointer) >= age) begin
        rotate_next[age-1] = spine_word[(int'(row_pointer) - age)*64 +: 60];
      end else begin
        rotate_next[age-1] = spine_word[(int'(row_pointer) + BUFFERS - age)*64 +: 60];
      end
    end
  end

  ditso_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (rotate_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age < BUFFERS; age++) begin
        rotate[age] <= '0;
      end
    end else begin
      for (int age = 0; age < BUFFERS; age++) begin
        rotate[age] <= rotate_next[age];
      end
    end
  end

  // Unpack five pixels per word, one per cycle
  ditso_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (active),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age < BUFFERS; age++) begin
        unpack[age] <= '0;
      end
    end else begin
      for (int age = 0; age < BUFFERS; age++) begin
        unpack[age] <= unpack_load ? rotate[age] : {12'd0, unpack[age][59:12]};
      end
    end
  end

  // Delay the incoming pixel to the unpacked columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        incoming[stage] <= '0;
      end
    end else begin
      incoming[0] <= in_data;
      incoming[1] <= incoming[0];
      incoming[2] <= incoming[1];
    end
  end

  // Choose the age of each window row, mirrored at the top and repeated at the bottom
  // Age 0 is the incoming row and age k the row k lines back, so row j of the window normally takes age
  // REG_H + 1 - j.
  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      if (row_generated != '0 && j >= BUFFERS + 1 - int'(row_generated)) begin
        window_select_next[j] = SELECT_BITS'(BUFFERS + 4 - j);
      end else if (row_generated == '0 && int'(row_small) >= V && int'(row_small) + j < BUFFERS) begin
        window_select_next[j] = SELECT_BITS'(2 * int'(row_small) + j - BUFFERS);
      end else begin
        window_select_next[j] = SELECT_BITS'(BUFFERS - j);
      end
    end
  end

  ditso_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (line_start),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < ROWS; j++) begin
        window_select[j] <= '0;
      end
    end else begin
      for (int j = 0; j < ROWS; j++) begin
        window_select[j] <= window_select_next[j];
      end
    end
  end

  // Load the window column for the step
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < ROWS; j++) begin
        window[j] <= '0;
      end
    end else begin
      for (int j = 0; j < ROWS; j++) begin
        window[j] <= (window_select[j] == '0) ? incoming[2] : unpack[window_select[j] - SELECT_BITS'(1)][11:0];
      end
    end
  end

  for (genvar j = 0; j < ROWS; j++) begin : g_window
    assign step_pix[j*12 +: 12] = window[j];
  end

endmodule
