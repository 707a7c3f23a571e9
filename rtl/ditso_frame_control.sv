// Frame control

module ditso_frame_control #(
  parameter int REG_H = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  in_valid,
  input  logic                                  in_user,
  input  logic                                  in_last,
  input  logic                                  bist_active,
  input  logic                                  start_allowed,
  input  logic [10:0]                           cfg_width,
  input  logic [11:0]                           cfg_height,

  output logic                                  sof_load,
  output logic                                  frame_start,
  output logic [2:0]                            error_event,
  output logic                                  frame_active,
  output logic                                  frame_abort,

  output logic                                  line_start,
  output logic                                  line_input,
  output logic                                  line_end,
  output logic [$clog2(REG_H + 1)-1:0]          row_pointer,
  output logic [$clog2(REG_H + 2)-1:0]          row_small,
  output logic [$clog2((REG_H + 1) / 2 + 1)-1:0] row_generated,

  output logic                                  step_valid,
  output logic [10:0]                           step_col,
  output logic                                  step_gen,
  output logic                                  step_out,
  output logic [1:0]                            step_row_phase,
  output logic                                  step_row_first
);

  localparam int BUFFERS = REG_H + 1;
  localparam int V = (REG_H + 1) / 2;
  localparam int POINTER_BITS = $clog2(BUFFERS);
  localparam int SMALL_BITS = $clog2(BUFFERS + 1);
  localparam int GENERATED_BITS = $clog2(V + 1);
  localparam int PERIOD_BITS = $clog2(V + 1);
  localparam logic [1:0] PHASE_FIRST = 2'((4 - V % 4) % 4);
  localparam logic [6:0] DRAIN_LAST = 7'd127;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ACTIVE = 2'd1,
    TAIL   = 2'd2,
    ABORT  = 2'd3
  } state_t;

  state_t state;
  state_t state_next;

  logic [10:0] beat_count;
  logic [10:0] beat_count_next;
  logic [10:0] beat_next;
  logic        beat_final;
  logic        length_mismatch;
  logic        start_beat;

  logic [15:0]            timer;
  logic [15:0]            period_last;
  logic                   period_known;
  logic [PERIOD_BITS-1:0] periods;
  logic                   period_wrap;
  logic                   period_boundary;
  logic                   period_capture;

  logic       final_row;
  logic       dropping;
  logic [6:0] drain_count;
  logic       drain_done;
  logic       sequence_busy;
  logic       start_delay1;
  logic       start_delay2;

  logic frame_begin;
  logic input_start;
  logic generated_start;
  logic any_start;
  logic length_error;
  logic sof_error;
  logic count_error;
  logic any_error;

  logic [11:0]               row;
  logic [POINTER_BITS-1:0]   row_pointer_next;
  logic [SMALL_BITS-1:0]     row_small_next;
  logic [GENERATED_BITS-1:0] row_generated_next;
  logic [1:0]                row_phase_next;

  logic        step_last;
  logic        step_valid_next;
  logic [10:0] step_col_next;

  logic timer_running;
  logic timer_enable;
  logic periods_enable;
  logic beat_enable;
  logic drain_enable;
  logic timer_clk;
  logic periods_clk;
  logic period_clk;
  logic beat_clk;
  logic drain_clk;
  logic row_clk;
  logic line_clk;

  // Decode the registered beat
  assign start_beat      = in_valid & in_user;
  assign beat_next       = beat_count + 11'd1;
  assign beat_final      = (beat_next == cfg_width);
  assign length_mismatch = in_last ^ beat_final;

  assign timer_running   = (state == ACTIVE) | (state == TAIL);
  assign period_wrap     = timer_running & period_known & (timer == period_last);
  assign period_boundary = timer_running & period_known & (timer == 16'd0);

  // Decide the next state, the line starts and the errors
  always_comb begin
    state_next      = state;
    beat_count_next = '0;
    frame_begin     = 1'b0;
    input_start     = 1'b0;
    generated_start = 1'b0;
    length_error    = 1'b0;
    sof_error       = 1'b0;
    count_error     = 1'b0;

    case (state)
      IDLE: begin
        if (bist_active) begin
          state_next = ABORT;
        end else if (start_beat && start_allowed) begin
          frame_begin = 1'b1;
          if (length_mismatch) begin
            length_error = 1'b1;
            state_next   = ABORT;
          end else begin
            input_start     = 1'b1;
            beat_count_next = beat_next;
            state_next      = ACTIVE;
          end
        end
      end

      ACTIVE: begin
        if (start_beat) begin
          sof_error  = 1'b1;
          state_next = ABORT;
        end else if (in_valid) begin
          if (length_mismatch) begin
            length_error = 1'b1;
            state_next   = ABORT;
          end else begin
            input_start = (beat_count == '0);
            if (beat_final) begin
              if (final_row) begin
                state_next = TAIL;
              end
            end else begin
              beat_count_next = beat_next;
            end
          end
        end

        if (state_next == ACTIVE && !input_start && period_boundary && periods == PERIOD_BITS'(2)) begin
          count_error = 1'b1;
          state_next  = ABORT;
        end

        if (bist_active) begin
          input_start = 1'b0;
          state_next  = ABORT;
        end
      end

      TAIL: begin
        // Drop a start of frame and the rest of its frame, and keep the generated lines running
        if (start_beat) begin
          sof_error = 1'b1;
        end else if (in_valid && !dropping) begin
          count_error = 1'b1;
          state_next  = ABORT;
        end

        if (state_next == TAIL) begin
          generated_start = period_boundary & (periods != '0);
          if (period_wrap && periods == PERIOD_BITS'(V)) begin
            state_next = IDLE;
          end
        end

        if (bist_active) begin
          generated_start = 1'b0;
          state_next      = ABORT;
        end
      end

      ABORT: begin
        sof_error = start_beat;
        if (!bist_active && drain_done) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign any_start      = input_start | generated_start;
  assign period_capture = input_start & ~frame_begin & ~period_known;
  // Load the configuration in the cycle of the start-of-frame beat, so that beat 1 is already checked against
  // the new WIDTH
  assign sof_load       = frame_begin;
  assign frame_start    = frame_begin;
  assign sequence_busy  = line_start | start_delay1 | start_delay2 | step_valid;

  assign frame_abort    = (state == ABORT);

  assign any_error      = length_error | sof_error | count_error;
  assign drain_done     = ~sequence_busy & ~any_error & (drain_count == DRAIN_LAST);

  // Update the state and the status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      frame_active <= 1'b0;
      error_event  <= '0;
      dropping     <= 1'b0;
      period_known <= 1'b0;
      final_row    <= 1'b0;
    end else begin
      state        <= state_next;
      frame_active <= (state_next != IDLE);
      error_event  <= {count_error, sof_error, length_error};
      dropping     <= (state == TAIL) & (dropping | start_beat);
      period_known <= ~frame_begin & (period_known | period_capture);
      final_row    <= (row == cfg_height - 12'd1);
    end
  end

  // Count beats within the line, and clear the count outside Active
  assign beat_enable = in_valid | ((state != ACTIVE) & (beat_count != '0));

  ditso_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // Count 128 cycles from the last line sequence or error
  // BIST does not restart the count, so Abort ends as soon as bist_en falls when the pipeline has long been empty.
  assign drain_enable = ~drain_done;

  ditso_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= DRAIN_LAST;
    end else begin
      drain_count <= (sequence_busy | any_error) ? '0 : drain_count + 7'd1;
    end
  end

  // Count the line period while a frame runs, holding at the top until row 1 gives the period
  assign timer_enable = input_start | period_wrap | (timer_running & (timer != 16'hFFFF));

  ditso_clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (timer_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (input_start) begin
      timer <= 16'd1;
    end else if (period_wrap) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  assign periods_enable = input_start | period_wrap;

  ditso_clock_gate u_periods_gate (
    .clk       (clk),
    .enable    (periods_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (periods_clk)
  );

  always_ff @(posedge periods_clk or negedge rst_n) begin
    if (!rst_n) begin
      periods <= '0;
    end else begin
      periods <= input_start ? '0 : periods + PERIOD_BITS'(1);
    end
  end

  // Keep the line period measured at row 1
  ditso_clock_gate u_period_gate (
    .clk       (clk),
    .enable    (period_capture),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last <= '0;
    end else begin
      period_last <= timer - 16'd1;
    end
  end

  // Advance the row at each line start
  assign row_pointer_next   = (frame_begin || row_pointer == POINTER_BITS'(BUFFERS - 1)) ? '0
                              : row_pointer + POINTER_BITS'(1);
  assign row_small_next     = frame_begin ? '0
                              : (row_small == SMALL_BITS'(BUFFERS)) ? row_small
                              : row_small + SMALL_BITS'(1);
  assign row_generated_next = generated_start ? row_generated + GENERATED_BITS'(1) : '0;
  assign row_phase_next     = frame_begin ? PHASE_FIRST : step_row_phase + 2'd1;

  ditso_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (input_start),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end else begin
      row <= frame_begin ? '0 : row + 12'd1;
    end
  end

  ditso_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (any_start),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pointer    <= '0;
      row_small      <= '0;
      row_generated  <= '0;
      line_input     <= 1'b0;
      step_out       <= 1'b0;
      step_row_phase <= '0;
      step_row_first <= 1'b0;
    end else begin
      row_pointer    <= row_pointer_next;
      row_small      <= row_small_next;
      row_generated  <= row_generated_next;
      line_input     <= input_start;
      step_out       <= generated_start | (row_small_next >= SMALL_BITS'(V));
      step_row_phase <= row_phase_next;
      step_row_first <= ~generated_start & (row_small_next == SMALL_BITS'(V));
    end
  end

  // Run the column steps three cycles after the line start
  assign step_last       = step_valid & (step_col == cfg_width + 11'd3);
  assign step_valid_next = start_delay2 | (step_valid & ~step_last);
  assign step_col_next   = (step_valid & ~step_last) ? step_col + 11'd1 : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start   <= 1'b0;
      start_delay1 <= 1'b0;
      start_delay2 <= 1'b0;
      step_valid   <= 1'b0;
      step_col     <= '0;
      step_gen     <= 1'b0;
    end else begin
      line_start   <= any_start;
      start_delay1 <= line_start;
      start_delay2 <= start_delay1;
      step_valid   <= step_valid_next;
      step_col     <= step_col_next;
      step_gen     <= step_valid_next & (step_col_next >= cfg_width);
    end
  end

  assign line_end = step_last;

endmodule
