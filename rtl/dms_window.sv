// Window unit: keeps the last 2R rows of its slot stream in a single-port SRAM and forms
// the mirrored (2R+1) x (2R+1) neighbourhood of every pixel. We stack each arriving column
// with its stored rows and mirror it in rows on the way in, keep the 2R stacks before it in
// registers, and mirror in columns into the output register. Centre (y, x) leaves one cycle
// after input (y + R, x + R) arrives, so the latency is R column slots plus one cycle.
module dms_window #(
  parameter int RADIUS = 1,
  parameter int DATA_WIDTH = 64,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                                    clk,
  input  logic                                    advance,
  input  logic                                    stage_enable,
  input  logic                                    reset,
  input  logic                                    scan_en,
  input  logic [9:0]                              width,
  input  logic [12:0]                             height,
  input  logic                                    in_valid,
  input  logic                                    in_sof,
  input  logic                                    in_eol,
  input  logic [DATA_WIDTH-1:0]                   in_data,
  input  logic [SIDE_WIDTH-1:0]                   in_side,
  output logic                                    out_valid,
  output logic                                    out_sof,
  output logic                                    out_eol,
  output logic [12:0]                             out_row,
  output logic [9:0]                              out_col,
  output logic [(2*RADIUS+1)**2*DATA_WIDTH-1:0]   out_taps,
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

  // Input position
  logic [9:0]        column;
  logic [2:0]        column_phase;
  logic              column_emits;
  logic [RADIUS-1:0] column_left;
  logic [7:0]        address;
  logic [14:0]       centre_row;
  logic [2:0]        centre_phase;
  logic [RADIUS-1:0] row_top;
  logic [RADIUS-1:0] row_bottom;
  logic [1:0]        drain;
  logic [RADIUS-1:0] column_right;
  logic              emit_column;
  logic              emit_drain;
  logic              shift;
  logic [9:0]        next_column;
  logic [7:0]        next_address;

  always_comb begin
    for (int t = 0; t < RADIUS; t++) begin
      column_right[t] = drain == 2'(t + 1);
    end
  end

  assign emit_column = in_valid & column_emits & ~centre_row[14];
  assign emit_drain = ~in_valid & (drain != 2'd0);
  assign shift = in_valid | emit_drain;
  assign next_column = in_eol ? 10'd0 : column + 10'd1;

  // Even columns read the next word, and the last even column reads word 0 for the next row.
  // The address is formed from the current column to keep the adder off the compare path.
  always_comb begin
    if (in_eol) begin
      next_address = 8'd1;
    end else if (!column[0]) begin
      next_address = column[8:1];
    end else if (column == width - 10'd3) begin
      next_address = 8'd0;
    end else begin
      next_address = column[8:1] + 8'd2;
    end
  end

  // Position counters
  always_ff @(posedge window_clk) begin
    if (reset) begin
      column <= '0;
      column_phase <= '0;
      column_emits <= 1'b0;
      column_left <= '0;
      address <= 8'd1;
      drain <= '0;
    end else if (in_valid) begin
      column <= next_column;
      column_phase <= in_eol ? 3'd0 : wrap6({2'b00, column_phase} + 5'd1);
      column_emits <= ~in_eol & (column_emits | (column == 10'(RADIUS - 1)));
      for (int t = 0; t < RADIUS; t++) begin
        column_left[t] <= ~in_eol & (column == 10'(RADIUS + t - 1));
      end
      address <= next_address;
      drain <= (in_eol & ~centre_row[14]) ? 2'(RADIUS) : 2'd0;
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // In the sof slot itself the row flags are still those of the frame before. They are
  // clear there, because every frame is followed by at least R flush rows.
  always_ff @(posedge window_clk) begin
    if (reset | (in_valid & in_sof)) begin
      centre_row <= -15'(RADIUS);
      centre_phase <= FIRST_PHASE;
      row_top <= '0;
      row_bottom <= '0;
    end else if (in_valid & in_eol) begin
      centre_row <= centre_row + 15'd1;
      centre_phase <= wrap6({2'b00, centre_phase} + 5'd1);
      for (int t = 0; t < RADIUS; t++) begin
        row_top[t] <= centre_row == 15'(t - 1);
        row_bottom[t] <= centre_row == {2'b00, height} - 15'(t + 2);
      end
    end
  end

  // SRAM and read capture
  logic                   sram_enable;
  logic [MACRO_WIDTH-1:0] write_data;
  logic [MACRO_WIDTH-1:0] read_data;
  logic                   read_issued;
  logic [WORD_WIDTH-1:0]  capture;
  logic [HALF_WIDTH-1:0]  held;
  logic [STACK_WIDTH-1:0] previous [STORED];
  logic [2:0]             previous_phase [STORED];

  // The even column of a pair is written back from the newest stack register, already
  // mirrored in rows. Mirroring only replaces rows outside the frame, which no later
  // window reads.
  assign sram_enable = in_valid & advance;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= sram_enable & ~column[0];
    end
  end

  // The capture runs on the free clock, so a stall right after a read cannot lose the word
  always_ff @(posedge clk) begin
    if (read_issued) begin
      capture <= read_data[WORD_WIDTH-1:0];
    end
  end

  // Column stack, mirrored in rows
  logic [DATA_WIDTH-1:0]  raw [SIZE];
  logic [DATA_WIDTH-1:0]  stack [SIZE];
  logic [STACK_WIDTH-1:0] stack_word;

  always_comb begin
    for (int k = 0; k < STORED; k++) begin
      raw[k] = column[0] ? held[k*DATA_WIDTH +: DATA_WIDTH] : capture[k*DATA_WIDTH +: DATA_WIDTH];
    end
    raw[STORED] = in_data;
  end

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      stack[i] = raw[i];
      for (int t = 0; t < RADIUS; t++) begin
        if (row_top[t]) begin
          stack[i] = raw[near_source(i, t)];
        end
        if (row_bottom[t]) begin
          stack[i] = raw[far_source(i, t)];
        end
      end
      stack_word[i*DATA_WIDTH +: DATA_WIDTH] = stack[i];
    end
  end

  // Stacks of the previous columns and the side field delay
  logic [SIDE_WIDTH-1:0] side_delay [RADIUS];

  // The capture moves on to the next word in the cycle after an even column, so the odd
  // column takes its stored rows from held
  always_ff @(posedge window_clk) begin
    if (in_valid & ~column[0]) begin
      held <= capture[WORD_WIDTH-1:HALF_WIDTH];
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
  logic [STACK_WIDTH-1:0] source [SIZE];
  logic [2:0]             source_phase [SIZE];
  logic [STACK_WIDTH-1:0] tap_column [SIZE];
  logic [2:0]             tap_column_phase [SIZE];
  logic [2:0]             tap_row_phase [SIZE];

  always_comb begin
    for (int c = 0; c < STORED; c++) begin
      source[c] = previous[c];
      source_phase[c] = previous_phase[c];
    end
    source[STORED] = stack_word;
    source_phase[STORED] = column_phase;
    for (int c = 0; c < SIZE; c++) begin
      tap_column[c] = source[c];
      tap_column_phase[c] = source_phase[c];
      for (int t = 0; t < RADIUS; t++) begin
        if (column_left[t]) begin
          tap_column[c] = source[near_source(c, t)];
          tap_column_phase[c] = source_phase[near_source(c, t)];
        end
        if (column_right[t]) begin
          tap_column[c] = source[far_source(c, t)];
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
  always_ff @(posedge output_clk) begin
    for (int i = 0; i < SIZE; i++) begin
      for (int c = 0; c < SIZE; c++) begin
        out_taps[(i*SIZE+c)*DATA_WIDTH +: DATA_WIDTH] <= tap_column[c][i*DATA_WIDTH +: DATA_WIDTH];
      end
      out_col_mirror[i*3 +: 3] <= tap_column_phase[i];
    end
    out_top <= previous[RADIUS][DATA_WIDTH-1:0];
    out_side <= side_delay[0];
    if (emit_column) begin
      out_row <= centre_row[13] ? 13'h1fff : centre_row[12:0];
      out_col <= column - 10'(RADIUS);
      for (int i = 0; i < SIZE; i++) begin
        out_row_mirror[i*3 +: 3] <= tap_row_phase[i];
      end
    end else begin
      out_col <= out_col + 10'd1;
    end
  end

endmodule
