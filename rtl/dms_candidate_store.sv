// The candidate store keeps one window unit per direction over the 64-bit candidate words.
// The scorer gets each direction's mirrored 3x3 (L, a, b) taps, a second copy of each
// centre's (L, a, b) for the pairs that share it, and the four candidates' RGB of the oldest
// stored row at the centre column, which the selector needs after the store has overwritten
// that row. Each store has its own control copies and takes the framing of its own
// conversion lane, with two copies of the valid.
module dms_candidate_store (
  input  logic              clk,
  input  logic [3:0]        advance,
  input  logic [3:0]        stage_enable,
  input  logic [3:0]        reset,
  input  logic              scan_en,
  input  logic [9:0]        width,
  input  logic [12:0]       height,
  input  logic [7:0]        in_valid,
  input  logic [3:0]        in_sof,
  input  logic [3:0]        in_eol,
  input  logic [4*64-1:0]   in_words,
  output logic              out_valid,
  output logic              out_sof,
  output logic              out_eol,
  output logic [4*9*28-1:0] out_lab,
  output logic [4*28-1:0]   out_lab_centre,
  output logic [143:0]      out_rgb4
);

  logic [3:0][9*28-1:0] taps;
  logic [3:0][27:0]     centre;
  logic [3:0][63:0]     top;

  dms_window #(
    .RADIUS(1), .DATA_WIDTH(64), .TAP_WIDTH(28), .SIDE_WIDTH(1), .CENTRE_COPY(1'b1)
  ) u_cand_h (
    .clk, .advance(advance[0]), .stage_enable(stage_enable[0]), .reset(reset[0]), .scan_en,
    .width, .height, .in_valid(in_valid[0*2 +: 2]), .in_sof(in_sof[0]), .in_eol(in_eol[0]),
    .in_data(in_words[0*64 +: 64]), .in_side(1'b0),
    .out_valid, .out_sof, .out_eol, .out_row(), .out_col(), .out_taps(taps[0]),
    .out_centre(centre[0]), .out_top(top[0]), .out_side(), .out_row_mirror(), .out_col_mirror()
  );

  dms_window #(
    .RADIUS(1), .DATA_WIDTH(64), .TAP_WIDTH(28), .SIDE_WIDTH(1), .CENTRE_COPY(1'b1)
  ) u_cand_v (
    .clk, .advance(advance[1]), .stage_enable(stage_enable[1]), .reset(reset[1]), .scan_en,
    .width, .height, .in_valid(in_valid[1*2 +: 2]), .in_sof(in_sof[1]), .in_eol(in_eol[1]),
    .in_data(in_words[1*64 +: 64]), .in_side(1'b0),
    .out_valid(), .out_sof(), .out_eol(), .out_row(), .out_col(), .out_taps(taps[1]),
    .out_centre(centre[1]), .out_top(top[1]), .out_side(), .out_row_mirror(), .out_col_mirror()
  );

  dms_window #(
    .RADIUS(1), .DATA_WIDTH(64), .TAP_WIDTH(28), .SIDE_WIDTH(1), .CENTRE_COPY(1'b1)
  ) u_cand_d45 (
    .clk, .advance(advance[2]), .stage_enable(stage_enable[2]), .reset(reset[2]), .scan_en,
    .width, .height, .in_valid(in_valid[2*2 +: 2]), .in_sof(in_sof[2]), .in_eol(in_eol[2]),
    .in_data(in_words[2*64 +: 64]), .in_side(1'b0),
    .out_valid(), .out_sof(), .out_eol(), .out_row(), .out_col(), .out_taps(taps[2]),
    .out_centre(centre[2]), .out_top(top[2]), .out_side(), .out_row_mirror(), .out_col_mirror()
  );

  dms_window #(
    .RADIUS(1), .DATA_WIDTH(64), .TAP_WIDTH(28), .SIDE_WIDTH(1), .CENTRE_COPY(1'b1)
  ) u_cand_d135 (
    .clk, .advance(advance[3]), .stage_enable(stage_enable[3]), .reset(reset[3]), .scan_en,
    .width, .height, .in_valid(in_valid[3*2 +: 2]), .in_sof(in_sof[3]), .in_eol(in_eol[3]),
    .in_data(in_words[3*64 +: 64]), .in_side(1'b0),
    .out_valid(), .out_sof(), .out_eol(), .out_row(), .out_col(), .out_taps(taps[3]),
    .out_centre(centre[3]), .out_top(top[3]), .out_side(), .out_row_mirror(), .out_col_mirror()
  );

  // (L, a, b) of every tap, and the RGB halves of the oldest rows with H on top
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 9; k++) begin
        out_lab[(n*9 + k)*28 +: 28] = taps[n][k*28 +: 28];
      end
      out_lab_centre[n*28 +: 28] = centre[n];
      out_rgb4[(3-n)*36 +: 36] = top[n][63:28];
    end
  end

endmodule
