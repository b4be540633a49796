// The selector's counts store forms each pixel's 3x3 neighbourhood of direction counts and
// carries the four candidates' RGB alongside as its side field, and the pick chooses among them.
// Stage enable and reset [1] are the window's.
module dms_selector (
  input  logic         clk,
  input  logic         advance,
  input  logic [1:0]   stage_enable,
  input  logic [1:0]   reset,
  input  logic         scan_en,
  input  logic [9:0]   width,
  input  logic [12:0]  height,
  input  logic [1:0]   in_valid,
  input  logic         in_sof,
  input  logic         in_eol,
  input  logic [11:0]  in_counts,
  input  logic [143:0] in_rgb4,
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_eol,
  output logic [35:0]  out_rgb
);

  logic         window_valid;
  logic         window_sof;
  logic         window_eol;
  logic [107:0] window_counts;
  logic [143:0] window_rgb4;

  dms_window #(.RADIUS(1), .DATA_WIDTH(12), .SIDE_WIDTH(144)) u_counts (
    .clk, .advance, .stage_enable(stage_enable[1]), .reset(reset[1]), .scan_en, .width, .height,
    .in_valid, .in_sof, .in_eol, .in_data(in_counts), .in_side(in_rgb4),
    .out_valid(window_valid), .out_sof(window_sof), .out_eol(window_eol), .out_row(), .out_col(),
    .out_taps(window_counts), .out_centre(), .out_top(), .out_side(window_rgb4), .out_row_mirror(),
    .out_col_mirror()
  );

  dms_direction_pick u_pick (
    .clk, .stage_enable(stage_enable[0]), .reset(reset[0]), .scan_en,
    .in_valid(window_valid), .in_sof(window_sof), .in_eol(window_eol),
    .in_counts(window_counts), .in_rgb4(window_rgb4),
    .out_valid, .out_sof, .out_eol, .out_rgb
  );

endmodule
