// Raw line store: the 5x5 window of the raw stream with the colour of every tap, taken
// from the tap's mirrored source pixel and the pattern phase. Each of the four estimators
// gets its own registered copy of taps and colours to keep the fan-out low. Latency is the
// two column slots of the window plus two cycles. Stage enable and reset [1] are the window's.
module dms_line_store (
  input  logic          clk,
  input  logic          advance,
  input  logic [1:0]    stage_enable,
  input  logic [1:0]    reset,
  input  logic          scan_en,
  input  logic [9:0]    width,
  input  logic [12:0]   height,
  input  logic [8:0]    phase_row,
  input  logic [8:0]    phase_col,
  input  logic [1:0]    in_valid,
  input  logic          in_sof,
  input  logic          in_eol,
  input  logic [11:0]   in_data,
  output logic          out_valid,
  output logic          out_sof,
  output logic          out_eol,
  output logic [1199:0] out_taps,
  output logic [199:0]  out_colours
);

  // Colour codes of a pattern row, column 5 in the top bits (red 0, green 1, blue 2)
  function automatic logic [1:0] pattern_colour(logic [2:0] row, logic [2:0] col);
    logic [11:0] codes;
    case (row)
      3'd0:    codes = 12'b10_01_01_00_01_01;
      3'd1:    codes = 12'b00_01_01_10_01_01;
      3'd2:    codes = 12'b01_10_00_01_00_10;
      3'd3:    codes = 12'b00_01_01_10_01_01;
      3'd4:    codes = 12'b10_01_01_00_01_01;
      default: codes = 12'b01_00_10_01_10_00;
    endcase
    return codes[col*2 +: 2];
  endfunction

  // Phase sums reach 5 + 7, because phase 6 and 7 stand for 0 and 1
  function automatic logic [2:0] wrap6(logic [3:0] value);
    if (value >= 4'd12) begin
      return 3'(value - 4'd12);
    end
    if (value >= 4'd6) begin
      return 3'(value - 4'd6);
    end
    return value[2:0];
  endfunction

  // Window
  logic          window_valid;
  logic          window_sof;
  logic          window_eol;
  logic [299:0]  window_taps;
  logic [14:0]   row_source;
  logic [14:0]   col_source;

  dms_window #(
    .RADIUS     (2),
    .DATA_WIDTH (12),
    .SIDE_WIDTH (1),
    .PHASES     (1'b1)
  ) u_window (
    .clk            (clk),
    .advance        (advance),
    .stage_enable   (stage_enable[1]),
    .reset          (reset[1]),
    .scan_en        (scan_en),
    .width          (width),
    .height         (height),
    .in_valid       (in_valid),
    .in_sof         (in_sof),
    .in_eol         (in_eol),
    .in_data        (in_data),
    .in_side        (1'b0),
    .out_valid      (window_valid),
    .out_sof        (window_sof),
    .out_eol        (window_eol),
    .out_row        (),
    .out_col        (),
    .out_taps       (window_taps),
    .out_centre     (),
    .out_top        (),
    .out_side       (),
    .out_row_mirror (row_source),
    .out_col_mirror (col_source)
  );

  // Colour map. Tap rows and columns 0 and 1, 2 and 3, and 4 each take their own copy of
  // the phase.
  logic [2:0]  pattern_row [5];
  logic [2:0]  pattern_col [5];
  logic [49:0] colours;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      pattern_row[i] = wrap6({1'b0, row_source[i*3 +: 3]} + {1'b0, phase_row[(i/2)*3 +: 3]});
      pattern_col[i] = wrap6({1'b0, col_source[i*3 +: 3]} + {1'b0, phase_col[(i/2)*3 +: 3]});
    end
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        colours[(i*5+j)*2 +: 2] = pattern_colour(pattern_row[i], pattern_col[j]);
      end
    end
  end

  // Estimator copies
  for (genvar n = 0; n < 4; n++) begin : g_copy
    logic         copy_clk;
    logic [299:0] taps;
    logic [49:0]  copy_colours;

    dms_clock_gate u_gate_copy (
      .clk         (clk),
      .enable      (stage_enable[0]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      taps <= window_taps;
      copy_colours <= colours;
    end

    assign out_taps[n*300 +: 300] = taps;
    assign out_colours[n*50 +: 50] = copy_colours;
  end

  logic control_clk;

  dms_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset[0]) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      out_valid <= window_valid;
      out_sof <= window_sof;
      out_eol <= window_eol;
    end
  end

endmodule
