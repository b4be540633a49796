// Homogeneity scorer. For every direction we measure the luminance and chroma distances from
// the centre to its neighbours in that direction's own (L, a, b) window, take the adaptive
// thresholds as the smallest over the directions of the larger distance along each step, and
// count the 4-neighbours that lie within both thresholds. A pixel's distance to its left
// neighbour is the previous pixel's distance to its right one, so we compute it only at the
// first column and otherwise reuse the right distance of the last valid slot. Registers that
// reach many gates (the chroma differences, the thresholds and the flags that enable and
// select the left distances) are kept in register copies, each serving its share of the gates.
module dms_scorer (
  input  logic              clk,
  input  logic              stage_enable,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_sof,
  input  logic              in_eol,
  input  logic [4*9*28-1:0] in_lab,
  input  logic [4*28-1:0]   in_lab_centre,
  input  logic [143:0]      in_rgb4,
  output logic [1:0]        out_valid,
  output logic              out_sof,
  output logic              out_eol,
  output logic [11:0]       out_counts,
  output logic [143:0]      out_rgb4
);

  // Computed pairs: right, up and down of every direction, then the two diagonal steps of
  // D45 and D135, which only enter the thresholds
  localparam int PAIRS = 16;
  localparam int CENTRE = 4;
  localparam int PAIR_DIRECTION [PAIRS] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 2, 2, 3, 3};
  localparam int PAIR_TAP [PAIRS] = '{5, 1, 7, 5, 1, 7, 5, 1, 7, 5, 1, 7, 6, 2, 0, 8};

  // The up and down pairs and the second diagonal steps read the store's copy of the centre
  localparam bit PAIR_CENTRE_COPY [PAIRS] = '{0, 1, 1, 0, 1, 1, 0, 1, 1, 0, 1, 1, 0, 1, 0, 1};

  // Left-distance bits per control copy: a direction's luminance, half a direction's chroma
  localparam int LUMA_GROUPS = 4;
  localparam int CHROMA_GROUPS = 8;
  localparam int CHROMA_GROUP_WIDTH = 10;

  // Neighbour n of direction d is at 4d + n, in the order left, right, up, down
  localparam int LEFT = 0;
  localparam int RIGHT = 1;
  localparam int UP = 2;
  localparam int DOWN = 3;

  function automatic int computed_pair(int direction, int neighbour);
    return 3 * direction + neighbour - 1;
  endfunction

  function automatic logic [18:0] minimum4(input logic [18:0] v0, input logic [18:0] v1,
                                           input logic [18:0] v2, input logic [18:0] v3);
    if (v0 <= v1 && v0 <= v2 && v0 <= v3) begin
      return v0;
    end
    if (v1 <= v2 && v1 <= v3) begin
      return v1;
    end
    return (v2 <= v3) ? v2 : v3;
  endfunction

  // Clock gates
  logic clk_s1;
  logic clk_s2;
  logic clk_s3;
  logic clk_s4;
  logic clk_s5;
  logic clk_s6;

  dms_clock_gate u_gate_s1 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_s1));
  dms_clock_gate u_gate_s2 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_s2));
  dms_clock_gate u_gate_s3 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_s3));
  dms_clock_gate u_gate_s4 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_s4));
  dms_clock_gate u_gate_s5 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_s5));
  dms_clock_gate u_gate_s6 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_s6));

  // Slot control (valid, sof, eol) and candidate RGB through the stages. The kit's flops
  // only have an inverting output, so registers that just pass a value on store it
  // inverted in every other stage (here and below) and need no inverters.
  logic [2:0]   s1_control;
  logic [2:0]   s2_control;
  logic [2:0]   s3_control;
  logic [2:0]   s4_control;
  logic [2:0]   s5_control;
  logic [2:0]   s6_control;
  logic [143:0] s1_rgb4;
  logic [143:0] s2_rgb4_inverted;
  logic [143:0] s3_rgb4;
  logic [143:0] s4_rgb4_inverted;
  logic [143:0] s5_rgb4;
  logic [143:0] s6_rgb4_inverted;

  // The stage 1 and 3 controls stay apart from their copies below, which synthesis would merge
  (* keep *) always_ff @(posedge clk_s1) s1_control <= reset ? 3'b000 : {in_valid, in_sof, in_eol};

  always_ff @(posedge clk_s1) begin
    s1_rgb4 <= in_rgb4;
  end

  always_ff @(posedge clk_s2) begin
    s2_control <= reset ? 3'b000 : s1_control;
    s2_rgb4_inverted <= ~s1_rgb4;
  end

  (* keep *) always_ff @(posedge clk_s3) s3_control <= reset ? 3'b000 : s2_control;

  always_ff @(posedge clk_s3) begin
    s3_rgb4 <= ~s2_rgb4_inverted;
  end

  always_ff @(posedge clk_s4) begin
    s4_control <= reset ? 3'b000 : s3_control;
    s4_rgb4_inverted <= ~s3_rgb4;
  end

  always_ff @(posedge clk_s5) begin
    s5_control <= reset ? 3'b000 : s4_control;
    s5_rgb4 <= ~s4_rgb4_inverted;
  end

  // The output valid has a second copy, for the selector's position counters
  logic s6_valid_copy;

  (* keep *) always_ff @(posedge clk_s6) s6_control <= reset ? 3'b000 : s5_control;
  (* keep *) always_ff @(posedge clk_s6) s6_valid_copy <= ~reset & s5_control[2];

  always_ff @(posedge clk_s6) begin
    s6_rgb4_inverted <= ~s5_rgb4;
  end

  assign out_valid = {s6_valid_copy, s6_control[2]};
  assign {out_sof, out_eol} = s6_control[1:0];
  assign out_rgb4 = ~s6_rgb4_inverted;

  // Stage 1: luminance distances, chroma differences as one's-complement magnitudes. The
  // magnitudes and signs are kept in two copies for the two halves of the square's partial
  // products.
  logic [PAIRS-1:0][9:0] luma_distance;
  logic [PAIRS-1:0][8:0] a_magnitude;
  logic [PAIRS-1:0]      a_negative;
  logic [PAIRS-1:0][8:0] b_magnitude;
  logic [PAIRS-1:0]      b_negative;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [27:0] centre;
      logic [27:0] other;
      logic [10:0] luma_difference;
      logic [9:0]  a_difference;
      logic [9:0]  b_difference;
      centre = PAIR_CENTRE_COPY[p] ? in_lab_centre[PAIR_DIRECTION[p]*28 +: 28]
                                   : in_lab[(PAIR_DIRECTION[p]*9 + CENTRE)*28 +: 28];
      other = in_lab[(PAIR_DIRECTION[p]*9 + PAIR_TAP[p])*28 +: 28];
      luma_difference = {1'b0, centre[27:18]} - {1'b0, other[27:18]};
      a_difference = {centre[17], centre[17:9]} - {other[17], other[17:9]};
      b_difference = {centre[8], centre[8:0]} - {other[8], other[8:0]};
      luma_distance[p] = luma_difference[10] ? other[27:18] - centre[27:18] : luma_difference[9:0];
      a_magnitude[p] = a_difference[9] ? ~a_difference[8:0] : a_difference[8:0];
      a_negative[p] = a_difference[9];
      b_magnitude[p] = b_difference[9] ? ~b_difference[8:0] : b_difference[8:0];
      b_negative[p] = b_difference[9];
    end
  end

  logic [PAIRS-1:0][9:0] s1_luma;
  logic [PAIRS-1:0][8:0] s1_a;
  logic [PAIRS-1:0][8:0] s1_a_copy;
  logic [PAIRS-1:0]      s1_a_negative;
  logic [PAIRS-1:0]      s1_a_negative_copy;
  logic [PAIRS-1:0][8:0] s1_b;
  logic [PAIRS-1:0][8:0] s1_b_copy;
  logic [PAIRS-1:0]      s1_b_negative;
  logic [PAIRS-1:0]      s1_b_negative_copy;

  always_ff @(posedge clk_s1) begin
    s1_luma <= luma_distance;
  end

  (* keep *) always_ff @(posedge clk_s1) begin
    s1_a <= a_magnitude;
    s1_a_negative <= a_negative;
    s1_b <= b_magnitude;
    s1_b_negative <= b_negative;
  end

  (* keep *) always_ff @(posedge clk_s1) begin
    s1_a_copy <= a_magnitude;
    s1_a_negative_copy <= a_negative;
    s1_b_copy <= b_magnitude;
    s1_b_negative_copy <= b_negative;
  end

  // Left luminance distances: the right distance of the last valid slot, or our own at the
  // first column, where the left neighbour mirrors to the right one. Each direction has its
  // own copies of the stage 1 valid and sof and of the after-eol flag.
  logic [3:0][9:0]        last_luma_right;
  logic [LUMA_GROUPS-1:0] luma_valid;
  logic [LUMA_GROUPS-1:0] luma_sof;
  logic [LUMA_GROUPS-1:0] luma_after_eol;
  logic                   luma_after_eol_next;
  logic [3:0][9:0]        luma_left;

  assign luma_after_eol_next = reset | (s1_control[2] ? s1_control[0] : luma_after_eol[0]);

  for (genvar g = 0; g < LUMA_GROUPS; g++) begin : g_luma_control
    logic valid_copy;
    logic sof_copy;
    logic after_eol_copy;

    (* keep *) always_ff @(posedge clk_s1) begin
      valid_copy <= ~reset & in_valid;
      sof_copy <= ~reset & in_sof;
    end

    (* keep *) always_ff @(posedge clk_s2) after_eol_copy <= luma_after_eol_next;

    assign luma_valid[g] = valid_copy;
    assign luma_sof[g] = sof_copy;
    assign luma_after_eol[g] = after_eol_copy;
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      luma_left[d] = (luma_sof[d] | luma_after_eol[d]) ? s1_luma[computed_pair(d, RIGHT)]
                                                       : last_luma_right[d];
    end
  end

  always_ff @(posedge clk_s2) begin
    for (int d = 0; d < 4; d++) begin
      if (luma_valid[d]) begin
        last_luma_right[d] <= s1_luma[computed_pair(d, RIGHT)];
      end
    end
  end

  // Stage 2: squares in carry-save form, luminance maximum along each step
  logic [PAIRS-1:0][18:0] square_sum;
  logic [PAIRS-1:0][18:0] square_carry;
  logic [PAIRS-1:0][18:0] s2_sum;
  logic [PAIRS-1:0][18:0] s2_carry;
  logic [15:0][9:0]       s2_luma_inverted;
  logic [3:0][9:0]        luma_back;
  logic [3:0][9:0]        luma_forward;
  logic [3:0][9:0]        luma_step_max;

  for (genvar p = 0; p < PAIRS; p++) begin : g_square
    dms_square_sum u_square_sum (
      .a          ({s1_a_copy[p], s1_a[p]}),
      .a_negative ({s1_a_negative_copy[p], s1_a_negative[p]}),
      .b          ({s1_b_copy[p], s1_b[p]}),
      .b_negative ({s1_b_negative_copy[p], s1_b_negative[p]}),
      .sum        (square_sum[p]),
      .carry      (square_carry[p])
    );
  end

  always_comb begin
    luma_back[0] = luma_left[0];
    luma_forward[0] = s1_luma[computed_pair(0, RIGHT)];
    luma_back[1] = s1_luma[computed_pair(1, UP)];
    luma_forward[1] = s1_luma[computed_pair(1, DOWN)];
    luma_back[2] = s1_luma[12];
    luma_forward[2] = s1_luma[13];
    luma_back[3] = s1_luma[14];
    luma_forward[3] = s1_luma[15];
  end

  always_ff @(posedge clk_s2) begin
    s2_sum <= square_sum;
    s2_carry <= square_carry;
    for (int d = 0; d < 4; d++) begin
      s2_luma_inverted[4*d + LEFT] <= ~luma_left[d];
      s2_luma_inverted[4*d + RIGHT] <= ~s1_luma[computed_pair(d, RIGHT)];
      s2_luma_inverted[4*d + UP] <= ~s1_luma[computed_pair(d, UP)];
      s2_luma_inverted[4*d + DOWN] <= ~s1_luma[computed_pair(d, DOWN)];
      luma_step_max[d] <= (luma_back[d] > luma_forward[d]) ? luma_back[d] : luma_forward[d];
    end
  end

  // Stage 3: chroma distances, luminance threshold in two copies for the two halves of the
  // neighbours
  logic [PAIRS-1:0][18:0] s3_chroma;
  logic [15:0][9:0]       s3_luma;
  logic [9:0]             luma_minimum;
  logic [1:0][9:0]        luma_threshold;

  assign luma_minimum = 10'(minimum4(19'(luma_step_max[0]), 19'(luma_step_max[1]),
                                     19'(luma_step_max[2]), 19'(luma_step_max[3])));

  always_ff @(posedge clk_s3) begin
    for (int p = 0; p < PAIRS; p++) begin
      s3_chroma[p] <= s2_sum[p] + s2_carry[p];
    end
    s3_luma <= ~s2_luma_inverted;
  end

  (* keep *) always_ff @(posedge clk_s3) luma_threshold[0] <= luma_minimum;
  (* keep *) always_ff @(posedge clk_s3) luma_threshold[1] <= luma_minimum;

  // Left chroma distances, as for luminance two stages later, with control copies for each
  // half of a direction's bits
  logic [3:0][18:0]         last_chroma_right;
  logic [CHROMA_GROUPS-1:0] chroma_valid;
  logic [CHROMA_GROUPS-1:0] chroma_sof;
  logic [CHROMA_GROUPS-1:0] chroma_after_eol;
  logic                     chroma_after_eol_next;
  logic [3:0][18:0]         chroma_left;

  assign chroma_after_eol_next = reset | (s3_control[2] ? s3_control[0] : chroma_after_eol[0]);

  for (genvar g = 0; g < CHROMA_GROUPS; g++) begin : g_chroma_control
    logic valid_copy;
    logic sof_copy;
    logic after_eol_copy;

    (* keep *) always_ff @(posedge clk_s3) begin
      valid_copy <= ~reset & s2_control[2];
      sof_copy <= ~reset & s2_control[1];
    end

    (* keep *) always_ff @(posedge clk_s4) after_eol_copy <= chroma_after_eol_next;

    assign chroma_valid[g] = valid_copy;
    assign chroma_sof[g] = sof_copy;
    assign chroma_after_eol[g] = after_eol_copy;
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < 19; b++) begin
        automatic int g = 2 * d + b / CHROMA_GROUP_WIDTH;
        chroma_left[d][b] = (chroma_sof[g] | chroma_after_eol[g]) ? s3_chroma[computed_pair(d, RIGHT)][b]
                                                                  : last_chroma_right[d][b];
      end
    end
  end

  always_ff @(posedge clk_s4) begin
    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < 19; b++) begin
        if (chroma_valid[2 * d + b / CHROMA_GROUP_WIDTH]) begin
          last_chroma_right[d][b] <= s3_chroma[computed_pair(d, RIGHT)][b];
        end
      end
    end
  end

  // Stage 4: chroma maximum along each step, luminance tests
  logic [3:0][18:0]  chroma_back;
  logic [3:0][18:0]  chroma_forward;
  logic [3:0][18:0]  chroma_step_max;
  logic [15:0][18:0] s4_chroma_inverted;
  logic [15:0]       s4_luma_pass_inverted;

  always_comb begin
    chroma_back[0] = chroma_left[0];
    chroma_forward[0] = s3_chroma[computed_pair(0, RIGHT)];
    chroma_back[1] = s3_chroma[computed_pair(1, UP)];
    chroma_forward[1] = s3_chroma[computed_pair(1, DOWN)];
    chroma_back[2] = s3_chroma[12];
    chroma_forward[2] = s3_chroma[13];
    chroma_back[3] = s3_chroma[14];
    chroma_forward[3] = s3_chroma[15];
  end

  always_ff @(posedge clk_s4) begin
    for (int d = 0; d < 4; d++) begin
      s4_chroma_inverted[4*d + LEFT] <= ~chroma_left[d];
      s4_chroma_inverted[4*d + RIGHT] <= ~s3_chroma[computed_pair(d, RIGHT)];
      s4_chroma_inverted[4*d + UP] <= ~s3_chroma[computed_pair(d, UP)];
      s4_chroma_inverted[4*d + DOWN] <= ~s3_chroma[computed_pair(d, DOWN)];
      chroma_step_max[d] <= (chroma_back[d] > chroma_forward[d]) ? chroma_back[d] : chroma_forward[d];
    end
    for (int n = 0; n < 16; n++) begin
      s4_luma_pass_inverted[n] <= ~(s3_luma[n] <= luma_threshold[n / 8]);
    end
  end

  // Stage 5: chroma threshold, in two copies as for luminance
  logic [15:0][18:0] s5_chroma;
  logic [15:0]       s5_luma_pass;
  logic [18:0]       chroma_minimum;
  logic [1:0][18:0]  chroma_threshold;

  assign chroma_minimum = minimum4(chroma_step_max[0], chroma_step_max[1], chroma_step_max[2],
                                   chroma_step_max[3]);

  always_ff @(posedge clk_s5) begin
    s5_chroma <= ~s4_chroma_inverted;
    s5_luma_pass <= ~s4_luma_pass_inverted;
  end

  (* keep *) always_ff @(posedge clk_s5) chroma_threshold[0] <= chroma_minimum;
  (* keep *) always_ff @(posedge clk_s5) chroma_threshold[1] <= chroma_minimum;

  // Stage 6: counts, H in the top bits
  logic [15:0] pass;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      pass[n] = s5_luma_pass[n] & (s5_chroma[n] <= chroma_threshold[n / 8]);
    end
  end

  always_ff @(posedge clk_s6) begin
    for (int d = 0; d < 4; d++) begin
      out_counts[(3-d)*3 +: 3] <= 3'(pass[4*d]) + 3'(pass[4*d+1]) + 3'(pass[4*d+2]) + 3'(pass[4*d+3]);
    end
  end

endmodule
