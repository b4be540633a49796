// Window unit: keeps the last 2R rows of its slot stream in a single-port SRAM and forms
// the mirrored (2R+1) x (2R+1) neighbourhood of every pixel. We stack each arriving column
// with its stored rows and mirror it in rows on the way in, keep the 2R stacks before it in
// registers, and mirror in columns into the output register. Centre (y, x) leaves one cycle
// after input (y + R, x + R) arrives, so the latency is R column slots plus one cycle.
// Only the low TAP_WIDTH bits of each tap leave the window, and the rest of the data only
// reaches out_top. The tap phases leave only with PHASES set. The flags that steer whole
// words (read capture, column parity, row and column mirror) are kept in several register
// copies that load the same next state, each copy steering its own slice of the data bits,
// so that none drives more than about 24 loads.
module dms_window #(
  parameter int RADIUS = 1,
  parameter int DATA_WIDTH = 64,
  parameter int TAP_WIDTH = DATA_WIDTH,
  parameter int SIDE_WIDTH = 1,
  parameter bit CENTRE_COPY = 1'b0,
  parameter bit PHASES = 1'b0
) (
  input  logic                                    clk,
  input  logic                                    advance,
  input  logic                                    stage_enable,
  input  logic                                    reset,
  input  logic                                    scan_en,
  input  logic [9:0]                              width,
  input  logic [12:0]                             height,
  input  logic [1:0]                              in_valid,
  input  logic                                    in_sof,
  input  logic                                    in_eol,
  input  logic [DATA_WIDTH-1:0]                   in_data,
  input  logic [SIDE_WIDTH-1:0]                   in_side,
  output logic                                    out_valid,
  output logic                                    out_sof,
  output logic                                    out_eol,
  output logic [12:0]                             out_row,
  output logic [9:0]                              out_col,
  output logic [(2*RADIUS+1)**2*TAP_WIDTH-1:0]    out_taps,
  output logic [TAP_WIDTH-1:0]                    out_centre,
  output logic [DATA_WIDTH-1:0]                   out_top,
  output logic [SIDE_WIDTH-1:0]                   out_side,
  output logic [(2*RADIUS+1)*3-1:0]               out_row_mirror,
  output logic [(2*RADIUS+1)*3-1:0]               out_col_mirror
);

  localparam int SIZE = 2 * RADIUS + 1;
  localparam int STORED = 2 * RADIUS;
  localparam int STACK_WIDTH = SIZE * DATA_WIDTH;
  localparam int HALF_WIDTH = STORED * DATA_WIDTH;
  localparam int WORD_WIDTH = 2 * HALF_WIDTH;
  localparam int MACRO_WIDTH = (WORD_WIDTH <= 64) ? 64 : (WORD_WIDTH <= 128) ? 128 : 256;
  localparam logic [2:0] FIRST_PHASE = 3'((6 - RADIUS % 6) % 6);

  // Flag copies and the bits each one steers. A capture bit takes two loads of its read
  // flag and a stored bit about three of its column parity. A row flag takes about one
  // load per data bit for each tap row it can move, and a column flag, which selects the
  // last mux, two per tap bit for each tap column it can move. The mirror slices are sized
  // for one load per bit more than that.
  localparam int LOADS = 24;
  localparam int CAPTURE_SLICE = LOADS / 2;
  localparam int PARITY_SLICE = LOADS / 3;
  localparam int ROW_SLICE = (LOADS / (SIZE * RADIUS + 1) > 0) ? LOADS / (SIZE * RADIUS + 1) : 1;
  localparam int COLUMN_SLICE = (LOADS / (2 * SIZE * RADIUS + 1) > 0) ? LOADS / (2 * SIZE * RADIUS + 1) : 1;
  localparam int CAPTURE_COPIES = (WORD_WIDTH + CAPTURE_SLICE - 1) / CAPTURE_SLICE;
  localparam int PARITY_COPIES = (HALF_WIDTH + PARITY_SLICE - 1) / PARITY_SLICE;
  localparam int ROW_COPIES = (DATA_WIDTH + ROW_SLICE - 1) / ROW_SLICE;
  localparam int COLUMN_COPIES = (TAP_WIDTH + COLUMN_SLICE - 1) / COLUMN_SLICE;

  // Source of a tap of a (2R+1) line when the centre lies border places from the near
  // (top, left) or far (bottom, right) edge. Taps inside the frame keep their place.
  function automatic int near_source(int tap, int border);
    return (tap < RADIUS - border) ? STORED - 2 * border - tap : tap;
  endfunction

  function automatic int far_source(int tap, int border);
    return (tap > RADIUS + border) ? STORED + 2 * border - tap : tap;
  endfunction

  function automatic logic [2:0] wrap6(logic [4:0] value);
    if (value >= 5'd12) begin
      return 3'(value - 5'd12);
    end
    if (value >= 5'd6) begin
      return 3'(value - 5'd6);
    end
    return value[2:0];
  endfunction

  // Clock gates
  logic window_clk;
  logic output_clk;

  dms_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  dms_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Input position. The slot logic with the SRAM address and the column and row counters
  // each take their own copy of the input valid.
  logic              slot_valid;
  logic              count_valid;
  logic [9:0]        column;
  logic [2:0]        column_phase;
  logic              column_emits;
  logic [RADIUS-1:0] column_left;
  logic [RADIUS-1:0] column_right;
  logic [7:0]        address;
  logic [1:0]        drain;
  logic [14:0]       centre_row;
  logic [2:0]        centre_phase;
  logic [RADIUS-1:0] row_top;
  logic [RADIUS-1:0] row_bottom;
  logic              emit_column;
  logic              emit_drain;
  logic              shift;

  logic [9:0]        column_next;
  logic [2:0]        column_phase_next;
  logic              column_emits_next;
  logic [RADIUS-1:0] column_left_next;
  logic [RADIUS-1:0] column_right_next;
  logic [7:0]        address_next;
  logic [1:0]        drain_next;
  logic [14:0]       centre_row_next;
  logic [2:0]        centre_phase_next;
  logic [RADIUS-1:0] row_top_next;
  logic [RADIUS-1:0] row_bottom_next;
  logic [7:0]        word_address;

  assign slot_valid = in_valid[0];
  assign count_valid = in_valid[1];
  assign emit_column = slot_valid & column_emits & ~centre_row[14];
  assign emit_drain = ~slot_valid & (drain != 2'd0);
  assign shift = slot_valid | emit_drain;

  // Even columns read the next word, and the last even column reads word 0 for the next row.
  // The address is formed from the current column to keep the adder off the compare path.
  always_comb begin
    if (in_eol) begin
      word_address = 8'd1;
    end else if (!column[0]) begin
      word_address = column[8:1];
    end else if (column == width - 10'd3) begin
      word_address = 8'd0;
    end else begin
      word_address = column[8:1] + 8'd2;
    end
  end

  always_comb begin
    if (reset) begin
      address_next = 8'd1;
    end else if (slot_valid) begin
      address_next = word_address;
    end else begin
      address_next = address;
    end
  end

  // Position counters
  always_comb begin
    column_next = column;
    column_phase_next = column_phase;
    column_emits_next = column_emits;
    column_left_next = column_left;
    drain_next = drain;
    if (reset) begin
      column_next = '0;
      column_phase_next = '0;
      column_emits_next = 1'b0;
      column_left_next = '0;
      drain_next = '0;
    end else if (count_valid) begin
      column_next = in_eol ? 10'd0 : column + 10'd1;
      column_phase_next = in_eol ? 3'd0 : wrap6({2'b00, column_phase} + 5'd1);
      column_emits_next = ~in_eol & (column_emits | (column == 10'(RADIUS - 1)));
      for (int t = 0; t < RADIUS; t++) begin
        column_left_next[t] = ~in_eol & (column == 10'(RADIUS + t - 1));
      end
      drain_next = (in_eol & ~centre_row[14]) ? 2'(RADIUS) : 2'd0;
    end else if (drain != 2'd0) begin
      drain_next = drain - 2'd1;
    end
    for (int t = 0; t < RADIUS; t++) begin
      column_right_next[t] = drain_next == 2'(t + 1);
    end
  end

  // In the sof slot itself the row flags are still those of the frame before. They are
  // clear there, because every frame is followed by at least R flush rows.
  always_comb begin
    centre_row_next = centre_row;
    centre_phase_next = centre_phase;
    row_top_next = row_top;
    row_bottom_next = row_bottom;
    if (reset | (count_valid & in_sof)) begin
      centre_row_next = -15'(RADIUS);
      centre_phase_next = FIRST_PHASE;
      row_top_next = '0;
      row_bottom_next = '0;
    end else if (count_valid & in_eol) begin
      centre_row_next = centre_row + 15'd1;
      centre_phase_next = wrap6({2'b00, centre_phase} + 5'd1);
      for (int t = 0; t < RADIUS; t++) begin
        row_top_next[t] = centre_row == 15'(t - 1);
        row_bottom_next[t] = centre_row == {2'b00, height} - 15'(t + 2);
      end
    end
  end

  // The column is kept apart from its parity copies, which synthesis would merge with it
  (* keep *) always_ff @(posedge window_clk) begin
    column <= column_next;
  end

  always_ff @(posedge window_clk) begin
    column_phase <= column_phase_next;
    column_emits <= column_emits_next;
    address <= address_next;
    drain <= drain_next;
    centre_row <= centre_row_next;
    centre_phase <= centre_phase_next;
  end

  // Column parity copies, one per slice of the stored bits
  logic [PARITY_COPIES-1:0] column_odd;

  for (genvar c = 0; c < PARITY_COPIES; c++) begin : g_parity
    logic odd;

    (* keep *) always_ff @(posedge window_clk) odd <= column_next[0];

    assign column_odd[c] = odd;
  end

  // Mirror flag copies, one per slice of the data bits for the row flags and of the tap
  // bits for the column flags, and one more of each for the output flags and tap phases
  logic [RADIUS-1:0] top_copy [ROW_COPIES];
  logic [RADIUS-1:0] bottom_copy [ROW_COPIES];
  logic [RADIUS-1:0] left_copy [COLUMN_COPIES];
  logic [RADIUS-1:0] right_copy [COLUMN_COPIES];

  for (genvar c = 0; c <= ROW_COPIES; c++) begin : g_row_flags
    logic [RADIUS-1:0] top;
    logic [RADIUS-1:0] bottom;

    (* keep *) always_ff @(posedge window_clk) begin
      top <= row_top_next;
      bottom <= row_bottom_next;
    end

    if (c == ROW_COPIES) begin : g_control
      assign row_top = top;
      assign row_bottom = bottom;
    end else begin : g_slice
      assign top_copy[c] = top;
      assign bottom_copy[c] = bottom;
    end
  end

  for (genvar c = 0; c <= COLUMN_COPIES; c++) begin : g_column_flags
    logic [RADIUS-1:0] left;
    logic [RADIUS-1:0] right;

    (* keep *) always_ff @(posedge window_clk) begin
      left <= column_left_next;
      right <= column_right_next;
    end

    if (c == COLUMN_COPIES) begin : g_control
      assign column_left = left;
      assign column_right = right;
    end else begin : g_slice
      assign left_copy[c] = left;
      assign right_copy[c] = right;
    end
  end

  // SRAM and read capture
  logic                      sram_enable;
  logic                      read_next;
  logic [MACRO_WIDTH-1:0]    write_data;
  logic [MACRO_WIDTH-1:0]    read_data;
  logic [CAPTURE_COPIES-1:0] read_issued;
  logic [WORD_WIDTH-1:0]     capture;
  logic [HALF_WIDTH-1:0]     held;
  logic [STACK_WIDTH-1:0]    previous [STORED];
  logic [2:0]                previous_phase [STORED];

  // The even column of a pair is written back from the newest stack register, already
  // mirrored in rows. Mirroring only replaces rows outside the frame, which no later
  // window reads.
  assign sram_enable = slot_valid & advance;
  assign read_next = ~reset & sram_enable & ~column[0];
  assign write_data = MACRO_WIDTH'({in_data, held[HALF_WIDTH-1:DATA_WIDTH],
                                    previous[STORED-1][STACK_WIDTH-1:DATA_WIDTH]});

  if (MACRO_WIDTH == 64) begin : g_sram
    dms_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (column[0]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end else if (MACRO_WIDTH == 128) begin : g_sram
    dms_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (column[0]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end else begin : g_sram
    dms_sram_256x256 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (column[0]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end

  // Read flag copies, one per slice of the capture
  for (genvar c = 0; c < CAPTURE_COPIES; c++) begin : g_read
    logic issued;

    (* keep *) always_ff @(posedge clk) issued <= read_next;

    assign read_issued[c] = issued;
  end

  // The capture runs on the free clock, so a stall right after a read cannot lose the word
  always_ff @(posedge clk) begin
    for (int b = 0; b < WORD_WIDTH; b++) begin
      if (read_issued[b / CAPTURE_SLICE]) begin
        capture[b] <= read_data[b];
      end
    end
  end

  // Column stack, mirrored in rows. An odd column takes its stored rows from held.
  logic [DATA_WIDTH-1:0]  raw [SIZE];
  logic [DATA_WIDTH-1:0]  stack [SIZE];
  logic [STACK_WIDTH-1:0] stack_word;

  always_comb begin
    for (int k = 0; k < STORED; k++) begin
      for (int b = 0; b < DATA_WIDTH; b++) begin
        raw[k][b] = column_odd[(k * DATA_WIDTH + b) / PARITY_SLICE] ? held[k * DATA_WIDTH + b]
                                                                    : capture[k * DATA_WIDTH + b];
      end
    end
    raw[STORED] = in_data;
  end

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      for (int b = 0; b < DATA_WIDTH; b++) begin
        stack[i][b] = raw[i][b];
        for (int t = 0; t < RADIUS; t++) begin
          if (top_copy[b / ROW_SLICE][t]) begin
            stack[i][b] = raw[near_source(i, t)][b];
          end
          if (bottom_copy[b / ROW_SLICE][t]) begin
            stack[i][b] = raw[far_source(i, t)][b];
          end
        end
      end
      stack_word[i*DATA_WIDTH +: DATA_WIDTH] = stack[i];
    end
  end

  // Stacks of the previous columns and the side field delay
  logic [SIDE_WIDTH-1:0] side_delay [RADIUS];

  // The capture moves on to the next word in the cycle after an even column, and the odd
  // column takes its stored rows from held. Held may load in any cycle before the odd
  // column, because the capture changes only after the read of an even column.
  always_ff @(posedge window_clk) begin
    for (int b = 0; b < HALF_WIDTH; b++) begin
      if (!column_odd[b / PARITY_SLICE]) begin
        held[b] <= capture[HALF_WIDTH + b];
      end
    end
    if (shift) begin
      for (int c = 0; c < STORED - 1; c++) begin
        previous[c] <= previous[c+1];
        previous_phase[c] <= previous_phase[c+1];
      end
      previous[STORED-1] <= stack_word;
      previous_phase[STORED-1] <= column_phase;
      for (int c = 0; c < RADIUS - 1; c++) begin
        side_delay[c] <= side_delay[c+1];
      end
      side_delay[RADIUS-1] <= in_side;
    end
  end

  // Column mirror
  logic [STACK_WIDTH-1:0]     source [SIZE];
  logic [2:0]                 source_phase [SIZE];
  logic [SIZE*TAP_WIDTH-1:0]  tap_column [SIZE];
  logic [2:0]                 tap_column_phase [SIZE];
  logic [2:0]                 tap_row_phase [SIZE];

  always_comb begin
    for (int c = 0; c < STORED; c++) begin
      source[c] = previous[c];
      source_phase[c] = previous_phase[c];
    end
    source[STORED] = stack_word;
    source_phase[STORED] = column_phase;
    for (int c = 0; c < SIZE; c++) begin
      for (int i = 0; i < SIZE; i++) begin
        for (int b = 0; b < TAP_WIDTH; b++) begin
          tap_column[c][i*TAP_WIDTH + b] = source[c][i*DATA_WIDTH + b];
          for (int t = 0; t < RADIUS; t++) begin
            if (left_copy[b / COLUMN_SLICE][t]) begin
              tap_column[c][i*TAP_WIDTH + b] = source[near_source(c, t)][i*DATA_WIDTH + b];
            end
            if (right_copy[b / COLUMN_SLICE][t]) begin
              tap_column[c][i*TAP_WIDTH + b] = source[far_source(c, t)][i*DATA_WIDTH + b];
            end
          end
        end
      end
      tap_column_phase[c] = source_phase[c];
      for (int t = 0; t < RADIUS; t++) begin
        if (column_left[t]) begin
          tap_column_phase[c] = source_phase[near_source(c, t)];
        end
        if (column_right[t]) begin
          tap_column_phase[c] = source_phase[far_source(c, t)];
        end
      end
    end
  end

  // Source row of each tap row, modulo 6
  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      tap_row_phase[i] = wrap6(5'({2'b00, centre_phase} + 5'(6 + i - RADIUS)));
      for (int t = 0; t < RADIUS; t++) begin
        if (row_top[t]) begin
          tap_row_phase[i] = wrap6(5'({2'b00, centre_phase} + 5'(6 + near_source(i, t) - RADIUS)));
        end
        if (row_bottom[t]) begin
          tap_row_phase[i] = wrap6(5'({2'b00, centre_phase} + 5'(6 + far_source(i, t) - RADIUS)));
        end
      end
    end
  end

  // Output register
  always_ff @(posedge output_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      out_valid <= emit_column | emit_drain;
      out_sof <= emit_column & row_top[0] & column_left[0];
      out_eol <= emit_drain & (drain == 2'd1);
    end
  end

  // Rows from 8192 on, which only the flush rows of the tallest frames reach, read as 8191
  // so that a flush row never looks like a frame row
  logic [SIZE*SIZE*TAP_WIDTH-1:0] taps;

  always_ff @(posedge output_clk) begin
    for (int i = 0; i < SIZE; i++) begin
      for (int c = 0; c < SIZE; c++) begin
        taps[(i*SIZE+c)*TAP_WIDTH +: TAP_WIDTH] <= tap_column[c][i*TAP_WIDTH +: TAP_WIDTH];
      end
    end
    out_top <= previous[RADIUS][DATA_WIDTH-1:0];
    out_side <= side_delay[0];
    if (emit_column) begin
      out_row <= centre_row[13] ? 13'h1fff : centre_row[12:0];
      out_col <= column - 10'(RADIUS);
    end else begin
      out_col <= out_col + 10'd1;
    end
  end

  // Tap phases. Tap rows of the same parity have the same low phase bit, and one merged
  // register would drive the consumers of all of them, so the row phases are kept apart.
  if (PHASES) begin : g_phases
    (* keep *) always_ff @(posedge output_clk) begin
      if (emit_column) begin
        for (int i = 0; i < SIZE; i++) begin
          out_row_mirror[i*3 +: 3] <= tap_row_phase[i];
        end
      end
    end

    always_ff @(posedge output_clk) begin
      for (int c = 0; c < SIZE; c++) begin
        out_col_mirror[c*3 +: 3] <= tap_column_phase[c];
      end
    end
  end else begin : g_no_phases
    assign out_row_mirror = '0;
    assign out_col_mirror = '0;
  end

  // Two copies of the centre tap, one in the taps and one for consumers that read the
  // centre many times
  if (CENTRE_COPY) begin : g_centre
    localparam int LOW = (SIZE * SIZE / 2) * TAP_WIDTH;

    logic [TAP_WIDTH-1:0] centre_copy [2];

    for (genvar k = 0; k < 2; k++) begin : g_copy
      logic [TAP_WIDTH-1:0] centre;

      (* keep *) always_ff @(posedge output_clk) centre <= tap_column[RADIUS][RADIUS*TAP_WIDTH +: TAP_WIDTH];

      assign centre_copy[k] = centre;
    end

    always_comb begin
      out_taps = taps;
      out_taps[LOW +: TAP_WIDTH] = centre_copy[0];
    end

    assign out_centre = centre_copy[1];
  end else begin : g_no_centre
    assign out_taps = taps;
    assign out_centre = '0;
  end

endmodule
