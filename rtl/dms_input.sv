// Raw stream input unit. Words arrive through a register slice at the port, and each is
// classified in the cycle the unit takes it from the slice: configuration words go to the
// pending registers and queue an echo, pixels are framed into rows of the active width,
// and the unit adds the padding, the border gap after each row, the flush rows and the
// drain itself. A flush row that ends a whole frame begins one line period after the row
// before it, the period being the fewest cycles between the starts of two consecutive rows of
// the frame from the port, so that every row of a steady frame leaves the same number of
// cycles after it entered, and a pause of the source delays the rows that wait through it by
// the pause alone. In a frame cut short by an early start every such period may hold a pause,
// so the zero rows that complete it and its flush rows follow one another as closely as the
// border slots allow. Slots wait in a two-entry queue that the pipeline empties by one on
// every advance, so a word taken while the advance enable falls is kept. The slot valid and
// the pattern phase leave in several register copies, each for its own share of the loads
// behind them.
module dms_input #(
  parameter int CLEANUP_PASSES = 2
) (
  input  logic                      clk,
  input  logic                      advance,
  input  logic                      stage_enable,
  input  logic                      reset,
  input  logic                      config_reset,
  input  logic                      phase_reset,
  input  logic                      pix_rst_n,
  input  logic                      scan_en,
  input  logic [15:0]               raw_tdata,
  input  logic [1:0]                raw_tuser,
  input  logic                      raw_tlast,
  input  logic                      raw_tvalid,
  output logic                      raw_tready,
  input  logic                      frame_done,
  input  logic                      echo_release,
  output logic                      echo_valid,
  output logic [15:0]               echo_data,
  output logic [1:0]                echo_user,
  output logic                      echo_last,
  output logic [9:0]                width,
  output logic [12:0]               height,
  output logic [8:0]                phase_row,
  output logic [8:0]                phase_col,
  output logic [CLEANUP_PASSES-1:0] cleanup_enable,
  output logic [1:0]                out_valid,
  output logic                      out_sof,
  output logic                      out_eol,
  output logic [11:0]               out_data
);

  localparam int BORDER = 4 + CLEANUP_PASSES;

  // Line periods are counted to 4,095 cycles; a longer one paces the unit's rows at 4,095.
  localparam int PERIOD_BITS = 12;

  // Register slice at the port
  logic [15:0] slice_tdata;
  logic [1:0]  slice_tuser;
  logic        slice_tlast;
  logic        slice_tvalid;
  logic        slice_tready;
  logic        frame_ending;

  dms_raw_slice u_slice (
    .clk        (clk),
    .reset      (reset),
    .pix_rst_n  (pix_rst_n),
    .raw_tdata  (raw_tdata),
    .raw_tuser  (raw_tuser),
    .raw_tlast  (raw_tlast),
    .raw_tvalid (raw_tvalid),
    .raw_tready (raw_tready),
    .frame_ending (frame_ending),
    .out_tdata  (slice_tdata),
    .out_tuser  (slice_tuser),
    .out_tlast  (slice_tlast),
    .out_tvalid (slice_tvalid),
    .out_tready (slice_tready)
  );

  // Framing states
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] ACCEPT  = 3'd1;
  localparam logic [2:0] DISCARD = 3'd2;
  localparam logic [2:0] FILL    = 3'd3;
  localparam logic [2:0] GAP     = 3'd4;
  localparam logic [2:0] DRAIN   = 3'd5;

  // Word classes
  logic take;
  logic take_config;
  logic take_pixel;
  logic take_start;

  assign take = slice_tvalid & slice_tready;
  assign take_config = take & slice_tuser[1];
  assign take_pixel = take & ~slice_tuser[1];
  assign take_start = take_pixel & slice_tuser[0];

  // Pending configuration
  logic [12:1] pending_width;
  logic [12:0] pending_height;
  logic [5:0]  pending_phase;
  logic [CLEANUP_PASSES-1:0] pending_enable;
  logic [3:0]  pending_set;

  always_ff @(posedge clk) begin
    if (take_config) begin
      case (slice_tdata[15:13])
        3'd0:    pending_width <= slice_tdata[12:1];
        3'd1:    pending_height <= slice_tdata[12:0];
        3'd2:    pending_phase <= slice_tdata[5:0];
        3'd3:    pending_enable <= slice_tdata[CLEANUP_PASSES-1:0];
        default: ;
      endcase
    end
  end

  // A register that was never written since reset keeps its default
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_set <= '0;
    end else if (take_config & ~slice_tdata[15]) begin
      pending_set[slice_tdata[14:13]] <= 1'b1;
    end
  end

  // Values that the next frame start makes active
  function automatic logic [2:0] fold_phase(logic [2:0] value);
    return (value >= 3'd6) ? value - 3'd6 : value;
  endfunction

  logic [12:0] even_width;
  logic [9:0]  start_width;
  logic [12:0] start_height;
  logic [2:0]  start_phase_row;
  logic [2:0]  start_phase_col;
  logic [CLEANUP_PASSES-1:0] start_enable;

  always_comb begin
    even_width = {pending_width, 1'b0};
    if (!pending_set[0]) begin
      start_width = 10'd512;
    end else if (even_width < 13'd32) begin
      start_width = 10'd32;
    end else if (even_width > 13'd512) begin
      start_width = 10'd512;
    end else begin
      start_width = even_width[9:0];
    end

    if (!pending_set[1]) begin
      start_height = 13'd1024;
    end else if (pending_height < 13'd8) begin
      start_height = 13'd8;
    end else begin
      start_height = pending_height;
    end

    start_phase_row = pending_set[2] ? fold_phase(pending_phase[5:3]) : 3'd0;
    start_phase_col = pending_set[2] ? fold_phase(pending_phase[2:0]) : 3'd0;
    start_enable = pending_set[3] ? pending_enable : '1;
  end

  // Framing state
  logic [2:0]  state;
  logic        held;
  logic [11:0] held_data;
  logic        held_last;
  logic        abort;
  logic        discard;
  logic        rows_done;
  logic        done_seen;
  logic [9:0]  columns_left;
  logic        last_column;
  logic [12:0] rows_left;
  logic        last_row;
  logic [2:0]  gap_left;
  logic [2:0]  flush_left;
  logic [2:0]  echoes;
  logic        first_column;
  logic [PERIOD_BITS-1:0] line_count;
  logic [PERIOD_BITS-1:0] line_period;
  logic        paced;

  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_head_next;
  logic        queue_tail;
  logic [14:0] queue [2];

  // The slice closes the port behind a pixel taken in the last two columns of a frame's last
  // row. With raw_tready high the spare entry is empty, so the slice holds at most one word that
  // the unit has not taken, and the port closes right behind the frame's last pixel even when
  // that pixel ends its row without raw_tlast and the flush follows.
  assign frame_ending = (state == ACCEPT) & last_row & (columns_left < 10'd2);

  logic [2:0]  state_next;
  logic        held_next;
  logic        abort_next;
  logic        discard_next;
  logic        rows_done_next;
  logic        done_seen_next;
  logic [9:0]  columns_left_next;
  logic        last_column_next;
  logic [12:0] rows_left_next;
  logic        last_row_next;
  logic [2:0]  gap_left_next;
  logic [2:0]  flush_left_next;
  logic [2:0]  echoes_next;
  logic        first_column_next;
  logic [PERIOD_BITS-1:0] line_count_next;
  logic [PERIOD_BITS-1:0] line_period_next;
  logic [1:0]  queue_count_next;
  logic        ready_next;

  logic        pop;
  logic        room;
  logic        push;
  logic [14:0] push_slot;
  logic        start;
  logic        hold;
  logic        row_end;
  logic        step;
  logic [2:0]  gap_exit;

  assign pop = advance & (queue_count != 2'd0);
  assign room = ~queue_count[1] | pop;

  always_comb begin
    if (rows_done) begin
      gap_exit = (flush_left == 3'd0) ? DRAIN : FILL;
    end else if (abort) begin
      gap_exit = FILL;
    end else if (discard) begin
      gap_exit = DISCARD;
    end else begin
      gap_exit = ACCEPT;
    end
  end

  always_comb begin
    state_next = state;
    held_next = held;
    abort_next = abort;
    discard_next = discard;
    rows_done_next = rows_done;
    done_seen_next = done_seen | frame_done;
    columns_left_next = columns_left;
    last_column_next = last_column;
    rows_left_next = rows_left;
    last_row_next = last_row;
    gap_left_next = gap_left;
    flush_left_next = flush_left;
    first_column_next = first_column;
    line_period_next = line_period;

    push = 1'b0;
    push_slot = {1'b1, 1'b0, last_column, 12'd0};
    start = 1'b0;
    hold = 1'b0;
    row_end = 1'b0;
    step = 1'b0;

    case (state)
      IDLE: begin
        if (held) begin
          start = room;
        end else begin
          start = take_start;
        end
      end

      ACCEPT: begin
        if (take_start) begin
          hold = 1'b1;
        end else if (take_pixel) begin
          push = 1'b1;
          push_slot = {1'b1, 1'b0, last_column, slice_tdata[11:0]};
          if (last_column) begin
            row_end = 1'b1;
            discard_next = ~slice_tlast;
          end else begin
            step = 1'b1;
            if (slice_tlast) begin
              state_next = FILL;
            end
          end
        end
      end

      DISCARD: begin
        if (take_start) begin
          hold = 1'b1;
        end else if (take_pixel & slice_tlast) begin
          state_next = ACCEPT;
          discard_next = 1'b0;
        end
      end

      // zero pixels to the end of the row, or a row of the unit's own, which waits for its line
      // period before its first pixel
      FILL: begin
        if (room & (~first_column | paced)) begin
          push = 1'b1;
          if (last_column) begin
            row_end = 1'b1;
          end else begin
            step = 1'b1;
          end
        end
      end

      GAP: begin
        if (room) begin
          push = 1'b1;
          push_slot = '0;
          if (gap_left == 3'd0) begin
            state_next = gap_exit;
          end else begin
            gap_left_next = gap_left - 3'd1;
          end
        end
      end

      DRAIN: begin
        if (done_seen_next) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // Column and row counters
    if (step) begin
      columns_left_next = columns_left - 10'd1;
      last_column_next = columns_left == 10'd1;
      first_column_next = 1'b0;
      // a row from the port begins: the cycles since the row before are the line period if
      // they are the fewest of the frame so far
      if (first_column & (state == ACCEPT) & ((line_period == '0) | (line_count < line_period))) begin
        line_period_next = line_count;
      end
    end

    if (row_end) begin
      state_next = GAP;
      gap_left_next = 3'(BORDER - 1);
      columns_left_next = width - 10'd1;
      last_column_next = 1'b0;
      first_column_next = 1'b1;
      if (rows_done) begin
        flush_left_next = flush_left - 3'd1;
      end else begin
        rows_left_next = rows_left - 13'd1;
        last_row_next = rows_left == 13'd1;
        if (last_row) begin
          rows_done_next = 1'b1;
          flush_left_next = 3'(BORDER);
        end
      end
    end

    // Early frame start: keep the pixel and complete the frame in progress, its zero rows and
    // flush rows unpaced
    if (hold) begin
      held_next = 1'b1;
      abort_next = 1'b1;
      state_next = FILL;
      line_period_next = '0;
    end

    // Pixel (0, 0), from the port or held back by an early start
    if (start) begin
      push = 1'b1;
      push_slot = {1'b1, 1'b1, 1'b0, held ? held_data : slice_tdata[11:0]};
      state_next = (held ? held_last : slice_tlast) ? FILL : ACCEPT;
      held_next = 1'b0;
      abort_next = 1'b0;
      discard_next = 1'b0;
      rows_done_next = 1'b0;
      done_seen_next = 1'b0;
      columns_left_next = start_width - 10'd2;
      last_column_next = 1'b0;
      rows_left_next = start_height - 13'd1;
      last_row_next = 1'b0;
      first_column_next = 1'b0;
      line_period_next = '0;
    end

    // Cycles since the last row began, from 1 in the cycle after its first pixel
    if (start | (step & first_column)) begin
      line_count_next = PERIOD_BITS'(1);
    end else if (&line_count) begin
      line_count_next = line_count;
    end else begin
      line_count_next = line_count + PERIOD_BITS'(1);
    end

    echoes_next = echoes + {2'b00, take_config} - {2'b00, echo_release};
    queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

    ready_next = (state_next == IDLE || state_next == ACCEPT || state_next == DISCARD)
                 & ~held_next & ~queue_count_next[1] & ~echoes_next[2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      held <= 1'b0;
      done_seen <= 1'b0;
      echoes <= '0;
      slice_tready <= 1'b0;
    end else begin
      state <= state_next;
      held <= held_next;
      done_seen <= done_seen_next;
      echoes <= echoes_next;
      slice_tready <= ready_next;
    end
  end

  // Only meaningful inside a frame, so they take no reset
  always_ff @(posedge clk) begin
    abort <= abort_next;
    discard <= discard_next;
    rows_done <= rows_done_next;
    columns_left <= columns_left_next;
    last_column <= last_column_next;
    rows_left <= rows_left_next;
    last_row <= last_row_next;
    gap_left <= gap_left_next;
    flush_left <= flush_left_next;
    first_column <= first_column_next;
    line_count <= line_count_next;
    line_period <= line_period_next;
    // a row of the unit's own may begin in the next cycle
    paced <= line_count_next >= line_period_next;
    if (hold) begin
      held_data <= slice_tdata[11:0];
      held_last <= slice_tlast;
    end
  end

  // Active configuration
  always_ff @(posedge clk) begin
    if (config_reset) begin
      width <= 10'd512;
      height <= 13'd1024;
      cleanup_enable <= '1;
    end else if (start) begin
      width <= start_width;
      height <= start_height;
      cleanup_enable <= start_enable;
    end
  end

  // Pattern phase, one copy for each of the line store's tap groups. All copies load the
  // next state of the first, so the reset reaches that logic once.
  logic [2:0] phase_row_next;
  logic [2:0] phase_col_next;

  always_comb begin
    if (phase_reset) begin
      phase_row_next = 3'd0;
      phase_col_next = 3'd0;
    end else if (start) begin
      phase_row_next = start_phase_row;
      phase_col_next = start_phase_col;
    end else begin
      phase_row_next = phase_row[2:0];
      phase_col_next = phase_col[2:0];
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_phase
    logic [2:0] row;
    logic [2:0] col;

    (* keep *) always_ff @(posedge clk) begin
      row <= phase_row_next;
      col <= phase_col_next;
    end

    assign phase_row[c*3 +: 3] = row;
    assign phase_col[c*3 +: 3] = col;
  end

  // Echo request
  always_ff @(posedge clk) begin
    if (reset) begin
      echo_valid <= 1'b0;
    end else begin
      echo_valid <= take_config;
    end
    echo_data <= slice_tdata;
    echo_user <= slice_tuser;
    echo_last <= slice_tlast;
  end

  // Slot queue: {valid, sof, eol, data}
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_tail <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        queue_tail <= ~queue_tail;
      end
    end
  end

  // Two copies of the head pointer, each selecting half of the head
  logic [1:0] head_select;

  assign queue_head = head_select[0];
  assign queue_head_next = ~reset & (queue_head ^ pop);

  for (genvar c = 0; c < 2; c++) begin : g_head
    logic head_copy;

    (* keep *) always_ff @(posedge clk) head_copy <= queue_head_next;

    assign head_select[c] = head_copy;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= push_slot;
    end
  end

  // Slot register
  logic        slot_clk;
  logic        queued;
  logic [14:0] head;

  assign queued = queue_count != 2'd0;
  assign head = {queue[head_select[0]][14:6], queue[head_select[1]][5:0]};

  dms_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (reset) begin
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      out_sof <= queued & head[13];
      out_eol <= queued & head[12];
    end
    out_data <= head[11:0];
  end

  // Two copies of the slot valid, for the window's slot logic and its position counters
  logic valid_next;

  assign valid_next = ~reset & queued & head[14];

  for (genvar c = 0; c < 2; c++) begin : g_valid
    logic valid_copy;

    (* keep *) always_ff @(posedge slot_clk) valid_copy <= valid_next;

    assign out_valid[c] = valid_copy;
  end

endmodule
