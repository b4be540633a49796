// One cleanup pass. The window forms each pixel's mirrored 3x3 neighbourhood of G, R-G and
// B-G, the medians of both differences are taken by rank, and R and B are rebuilt on the
// centre G. With the pass disabled the centre differences stand in for the medians, which
// returns the input unchanged with the same latency. Stage enable and reset [1] are the
// window's.
module dms_cleanup (
  input  logic        clk,
  input  logic        advance,
  input  logic [1:0]  stage_enable,
  input  logic [1:0]  reset,
  input  logic        scan_en,
  input  logic [9:0]  width,
  input  logic [12:0] height,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [35:0] in_rgb,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [35:0] out_rgb
);

  localparam int CENTRE = 4;

  // Clock gates
  logic clk_split;
  logic clk_median;

  dms_clock_gate u_gate_split (.clk(clk), .enable(stage_enable[0]), .test_enable(scan_en), .gated_clk(clk_split));
  dms_clock_gate u_gate_median (.clk(clk), .enable(stage_enable[0]), .test_enable(scan_en), .gated_clk(clk_median));

  // Stage 1: G, R-G and B-G. The valid has two copies, for the window's slot logic and its
  // position counters.
  logic [1:0]  split_valid;
  logic [1:0]  split_control;
  logic [37:0] split_word;

  always_ff @(posedge clk_split) begin
    split_control <= reset[0] ? 2'b00 : {in_sof, in_eol};
    split_word <= {in_rgb[23:12], {1'b0, in_rgb[35:24]} - {1'b0, in_rgb[23:12]},
                   {1'b0, in_rgb[11:0]} - {1'b0, in_rgb[23:12]}};
  end

  for (genvar c = 0; c < 2; c++) begin : g_split_valid
    logic valid_copy;

    (* keep *) always_ff @(posedge clk_split) valid_copy <= ~reset[0] & in_valid;

    assign split_valid[c] = valid_copy;
  end

  // Window
  logic         window_valid;
  logic         window_sof;
  logic         window_eol;
  logic [341:0] window_taps;

  dms_window #(.RADIUS(1), .DATA_WIDTH(38), .SIDE_WIDTH(1)) u_window (
    .clk, .advance, .stage_enable(stage_enable[1]), .reset(reset[1]), .scan_en, .width, .height,
    .in_valid(split_valid), .in_sof(split_control[1]), .in_eol(split_control[0]),
    .in_data(split_word), .in_side(1'b0),
    .out_valid(window_valid), .out_sof(window_sof), .out_eol(window_eol), .out_row(), .out_col(),
    .out_taps(window_taps), .out_centre(), .out_top(), .out_side(), .out_row_mirror(), .out_col_mirror()
  );

  // Medians on the centre G, two stages
  logic [116:0] red_differences;
  logic [116:0] blue_differences;
  logic [11:0]  green;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      red_differences[k*13 +: 13] = window_taps[k*38 + 13 +: 13];
      blue_differences[k*13 +: 13] = window_taps[k*38 +: 13];
    end
    green = window_taps[CENTRE*38 + 26 +: 12];
  end

  logic [11:0] red;
  logic [11:0] blue;

  dms_median9 u_median_red (
    .clk, .stage_enable(stage_enable[0]), .scan_en, .in_values(red_differences), .in_base(green), .in_bypass(~enable),
    .out_value(red)
  );

  dms_median9 u_median_blue (
    .clk, .stage_enable(stage_enable[0]), .scan_en, .in_values(blue_differences), .in_base(green), .in_bypass(~enable),
    .out_value(blue)
  );

  // Slot control and G alongside. The kit's flops only have an inverting output, so the
  // second G register stores the inverse and neither register needs an inverter.
  logic [2:0]  median_control;
  logic [11:0] median_green;
  logic [11:0] output_green_inverted;

  always_ff @(posedge clk_median) begin
    median_control <= reset[0] ? 3'b000 : {window_valid, window_sof, window_eol};
    median_green <= green;
    {out_valid, out_sof, out_eol} <= reset[0] ? 3'b000 : median_control;
    output_green_inverted <= ~median_green;
  end

  assign out_rgb = {red, ~output_green_inverted, blue};

endmodule
