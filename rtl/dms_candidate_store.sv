// The candidate store keeps one window unit per direction over the 64-bit candidate words.
// The scorer gets each direction's mirrored 3x3 (L, a, b) taps and the four candidates' RGB
// of the oldest stored row at the centre column, which the selector needs after the store
// has overwritten that row.
module dms_candidate_store (
  input  logic              clk,
  input  logic              advance,
  input  logic              stage_enable,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [9:0]        width,
  input  logic [12:0]       height,
  input  logic              in_valid,
  input  logic              in_sof,
  input  logic              in_eol,
  input  logic [4*64-1:0]   in_words,
  output logic              out_valid,
  output logic              out_sof,
  output logic              out_eol,
  output logic [4*9*28-1:0] out_lab,
  output logic [143:0]      out_rgb4
);

  logic [3:0][9*64-1:0] taps;
  logic [3:0][63:0]     top;

  dms_window #(.RADIUS(1), .DATA_WIDTH(64), .SIDE_WIDTH(1)) u_cand_h (
    .clk, .advance, .stage_enable, .reset, .scan_en, .width, .height,
    .in_valid, .in_sof, .in_eol, .in_data(in_words[0*64 +: 64]), .in_side(1'b0),
    .out_valid, .out_sof, .out_eol, .out_row(), .out_col(), .out_taps(taps[0]), .out_top(top[0]),
    .out_side(), .out_row_mirror(), .out_col_mirror()
  );

  dms_window #(.RADIUS(1), .DATA_WIDTH(64), .SIDE_WIDTH(1)) u_cand_v (
    .clk, .advance, .stage_enable, .reset, .scan_en, .width, .height,
    .in_valid, .in_sof, .in_eol, .in_data(in_words[1*64 +: 64]), .in_side(1'b0),
    .out_valid(), .out_sof(), .out_eol(), .out_row(), .out_col(), .out_taps(taps[1]), .out_top(top[1]),
    .out_side(), .out_row_mirror(), .out_col_mirror()
  );

  dms_window #(.RADIUS(1), .DATA_WIDTH(64), .SIDE_WIDTH(1)) u_cand_d45 (
    .clk, .advance, .stage_enable, .reset, .scan_en, .width, .height,
    .in_valid, .in_sof, .in_eol, .in_data(in_words[2*64 +: 64]), .in_side(1'b0),
    .out_valid(), .out_sof(), .out_eol(), .out_row(), .out_col(), .out_taps(taps[2]), .out_top(top[2]),
    .out_side(), .out_row_mirror(), .out_col_mirror()
  );

  dms_window #(.RADIUS(1), .DATA_WIDTH(64), .SIDE_WIDTH(1)) u_cand_d135 (
    .clk, .advance, .stage_enable, .reset, .scan_en, .width, .height,
    .in_valid, .in_sof, .in_eol, .in_data(in_words[3*64 +: 64]), .in_side(1'b0),
    .out_valid(), .out_sof(), .out_eol(), .out_row(), .out_col(), .out_taps(taps[3]), .out_top(top[3]),
    .out_side(), .out_row_mirror(), .out_col_mirror()
  );

  // (L, a, b) of every tap, and the RGB halves of the oldest rows with H on top
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 9; k++) begin
        out_lab[(n*9 + k)*28 +: 28] = taps[n][k*64 +: 28];
      end
      out_rgb4[(3-n)*36 +: 36] = top[n][63:28];
    end
  end

endmodule
