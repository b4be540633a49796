// Maps one candidate (R, G, B) to its candidate word {R, G, B, L, a, b}.
// The fixed matrix runs as shift-and-add over two stages, each tristimulus
// value takes three stages of cube root, and the last three stages form the
// lightness and the two clamped opponent terms. The RGB travels alongside.
// The estimator sends its RGB in three register copies, one for the products of
// each matrix row, and the RGB pipe takes the third.
module dms_conversion (
  input  logic         clk,
  input  logic         stage_enable,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_eol,
  input  logic [107:0] in_rgb,
  output logic [1:0]   out_valid,
  output logic         out_sof,
  output logic         out_eol,
  output logic [63:0]  out_word
);

  localparam int LATENCY = 8;

  // Stage clocks; stages 3 to 5 sit inside the cube roots and share one gate here
  logic product_clk;
  logic matrix_clk;
  logic root_clk;
  logic difference_clk;
  logic scale_clk;
  logic output_clk;

  dms_clock_gate u_gate_product (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(product_clk));
  dms_clock_gate u_gate_matrix (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(matrix_clk));
  dms_clock_gate u_gate_root (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(root_clk));
  dms_clock_gate u_gate_difference (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(difference_clk));
  dms_clock_gate u_gate_scale (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(scale_clk));
  dms_clock_gate u_gate_output (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(output_clk));

  // Slot control and RGB alongside the arithmetic
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] sof_pipe;
  logic [LATENCY-1:0] eol_pipe;
  logic [LATENCY-1:0][35:0] rgb_pipe;

  logic [LATENCY-1:0] stage_clks;

  assign stage_clks = {output_clk, scale_clk, difference_clk, root_clk, root_clk, root_clk, matrix_clk, product_clk};

  for (genvar stage = 0; stage < LATENCY; stage++) begin : g_slot
    logic valid_in;
    logic sof_in;
    logic eol_in;
    logic [35:0] rgb_in;

    if (stage == 0) begin : g_first
      assign valid_in = in_valid;
      assign sof_in = in_sof;
      assign eol_in = in_eol;
      assign rgb_in = in_rgb[2*36 +: 36];
    end else begin : g_next
      assign valid_in = valid_pipe[stage - 1];
      assign sof_in = sof_pipe[stage - 1];
      assign eol_in = eol_pipe[stage - 1];
      assign rgb_in = rgb_pipe[stage - 1];
    end

    // The valid stages stay apart from the output copy below, which synthesis would merge
    (* keep *) always_ff @(posedge stage_clks[stage]) begin
      if (reset) begin
        valid_pipe[stage] <= 1'b0;
      end else begin
        valid_pipe[stage] <= valid_in;
      end
    end

    always_ff @(posedge stage_clks[stage]) begin
      sof_pipe[stage] <= sof_in;
      eol_pipe[stage] <= eol_in;
      rgb_pipe[stage] <= rgb_in;
    end
  end

  // Stage 1: matrix products as signed-digit shift-and-add, row r from copy r of the RGB
  logic [2:0][11:0] red;
  logic [2:0][11:0] green;
  logic [2:0][11:0] blue;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      {red[r], green[r], blue[r]} = in_rgb[r*36 +: 36];
    end
  end

  function automatic logic [21:0] widen(input logic [11:0] value);
    return {10'd0, value};
  endfunction

  logic [21:0] x_red;
  logic [21:0] x_green;
  logic [21:0] x_blue;
  logic [21:0] y_red;
  logic [21:0] y_green;
  logic [21:0] y_blue;
  logic [21:0] z_red;
  logic [21:0] z_green;
  logic [21:0] z_blue;

  always_ff @(posedge product_clk) begin
    x_red <= (widen(red[0]) << 9) - (widen(red[0]) << 6) - (widen(red[0]) << 2);
    x_green <= (widen(green[0]) << 8) + (widen(green[0]) << 7) + widen(green[0]);
    x_blue <= (widen(blue[0]) << 7) + (widen(blue[0]) << 6) + (widen(blue[0]) << 1) + widen(blue[0]);
    y_red <= (widen(red[1]) << 8) - (widen(red[1]) << 5) - (widen(red[1]) << 3) + (widen(red[1]) << 1);
    y_green <= (widen(green[1]) << 10) - (widen(green[1]) << 8) - (widen(green[1]) << 5)
             - (widen(green[1]) << 2);
    y_blue <= (widen(blue[1]) << 6) + (widen(blue[1]) << 3) + (widen(blue[1]) << 1);
    z_red <= (widen(red[2]) << 4) + (widen(red[2]) << 1);
    z_green <= (widen(green[2]) << 7) - (widen(green[2]) << 4);
    z_blue <= (widen(blue[2]) << 10) - (widen(blue[2]) << 7) - (widen(blue[2]) << 1);
  end

  // Stage 2: row sums, rounded to 12 bits
  logic [21:0] x_sum;
  logic [21:0] y_sum;
  logic [21:0] z_sum;
  logic [11:0] x_value;
  logic [11:0] y_value;
  logic [11:0] z_value;

  assign x_sum = x_red + x_green + x_blue + 22'd512;
  assign y_sum = y_red + y_green + y_blue + 22'd512;
  assign z_sum = z_red + z_green + z_blue + 22'd512;

  always_ff @(posedge matrix_clk) begin
    x_value <= x_sum[21:10];
    y_value <= y_sum[21:10];
    z_value <= z_sum[21:10];
  end

  // Stages 3 to 5: cube roots
  logic [11:0] x_root;
  logic [11:0] y_root;
  logic [11:0] z_root;

  dms_cube_root u_root_x (.clk(clk), .stage_enable(stage_enable), .scan_en(scan_en), .in_value(x_value), .out_root(x_root));
  dms_cube_root u_root_y (.clk(clk), .stage_enable(stage_enable), .scan_en(scan_en), .in_value(y_value), .out_root(y_root));
  dms_cube_root u_root_z (.clk(clk), .stage_enable(stage_enable), .scan_en(scan_en), .in_value(z_value), .out_root(z_root));

  // Stage 6: lightness and root differences (two's complement)
  logic [9:0] lightness_6;
  logic [12:0] x_minus_y_6;
  logic [12:0] y_minus_z_6;

  always_ff @(posedge difference_clk) begin
    lightness_6 <= y_root[11:2];
    x_minus_y_6 <= {1'b0, x_root} - {1'b0, y_root};
    y_minus_z_6 <= {1'b0, y_root} - {1'b0, z_root};
  end

  // Stage 7: scale by 69/64 and 55/128 with rounding
  function automatic logic [19:0] extend(input logic [12:0] value);
    return {{7{value[12]}}, value};
  endfunction

  logic [19:0] a_scaled;
  logic [19:0] b_scaled;
  logic [9:0] lightness_7;
  logic [13:0] a_7;
  logic [12:0] b_7;

  assign a_scaled = (extend(x_minus_y_6) << 6) + (extend(x_minus_y_6) << 2) + extend(x_minus_y_6) + 20'd32;
  assign b_scaled = (extend(y_minus_z_6) << 6) - (extend(y_minus_z_6) << 3) - extend(y_minus_z_6) + 20'd64;

  always_ff @(posedge scale_clk) begin
    lightness_7 <= lightness_6;
    a_7 <= a_scaled[19:6];
    b_7 <= b_scaled[19:7];
  end

  // Stage 8: clamp a and b to -256..255
  function automatic logic [8:0] clamp9(input logic [13:0] value);
    logic fits;
    fits = value[13:8] == {6{value[8]}};
    return (value[8:0] & {9{fits}}) | ({value[13], {8{!value[13]}}} & {9{!fits}});
  endfunction

  logic [8:0] a_clamped;
  logic [8:0] b_clamped;

  assign a_clamped = clamp9(a_7);
  assign b_clamped = clamp9({b_7[12], b_7});

  logic [27:0] lab_8;

  always_ff @(posedge output_clk) begin
    lab_8 <= {lightness_7, a_clamped, b_clamped};
  end

  // Second copy of the output valid, for the candidate store's position counters
  logic valid_copy;

  (* keep *) always_ff @(posedge output_clk) valid_copy <= ~reset & valid_pipe[LATENCY - 2];

  assign out_valid = {valid_copy, valid_pipe[LATENCY - 1]};
  assign out_sof = sof_pipe[LATENCY - 1];
  assign out_eol = eol_pipe[LATENCY - 1];
  assign out_word = {rgb_pipe[LATENCY - 1], lab_8};

endmodule
