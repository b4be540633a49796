// Builds the candidate (R, G, B) of one direction from the 5x5 raw window.
// The first stage turns the tap colours into registered one-hot selects: the
// nearest green on each side of the step, the first two red and blue samples of
// the ring and the two greens that give each ring tap its green reference. The
// later stages only mux and add, so no colour decode sits in front of an adder.
// The use-green flags are kept in two register copies and the output in three,
// one for each row of the conversion matrix, as each reaches many gates.
module dms_estimator #(
  parameter int DIRECTION = 0
) (
  input  logic         clk,
  input  logic         stage_enable,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_eol,
  input  logic [299:0] in_taps,
  input  logic [49:0]  in_colours,
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_eol,
  output logic [107:0] out_rgb
);

  localparam int LATENCY = 5;

  // Tap indices
  localparam int CENTRE = 12;
  localparam int FORWARD_TAPS [4] = '{13, 17, 8, 18};
  localparam int FORWARD = FORWARD_TAPS[DIRECTION];
  localparam int BACK = 2 * CENTRE - FORWARD;
  localparam int FORWARD_FAR = 2 * FORWARD - CENTRE;
  localparam int BACK_FAR = 2 * CENTRE - FORWARD_FAR;
  localparam int RING [8] = '{6, 7, 8, 11, 13, 16, 17, 18};

  // Taps of the step line, in green select order
  localparam int LINE [5] = '{BACK_FAR, BACK, CENTRE, FORWARD, FORWARD_FAR};

  // Ring slots in sample order: +s, -s, then the rest in raster order
  localparam int SAMPLE_ORDERS [4][8] = '{
    '{4, 3, 0, 1, 2, 5, 6, 7},
    '{6, 1, 0, 2, 3, 4, 5, 7},
    '{2, 5, 0, 1, 3, 4, 6, 7},
    '{7, 0, 1, 2, 3, 4, 5, 6}
  };

  localparam logic [1:0] RED = 2'd0;
  localparam logic [1:0] GREEN = 2'd1;
  localparam logic [1:0] BLUE = 2'd2;

  function automatic logic [11:0] tap(input logic [299:0] taps, input int index);
    return taps[index * 12 +: 12];
  endfunction

  // Stage clocks
  logic decode_clk;
  logic reference_clk;
  logic pair_clk;
  logic combine_clk;
  logic output_clk;

  dms_clock_gate u_gate_decode (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(decode_clk));
  dms_clock_gate u_gate_reference (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(reference_clk));
  dms_clock_gate u_gate_pair (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(pair_clk));
  dms_clock_gate u_gate_combine (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(combine_clk));
  dms_clock_gate u_gate_output (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(output_clk));

  logic [LATENCY-1:0] stage_clks;

  assign stage_clks = {output_clk, combine_clk, pair_clk, reference_clk, decode_clk};

  // Slot control
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] sof_pipe;
  logic [LATENCY-1:0] eol_pipe;

  for (genvar stage = 0; stage < LATENCY; stage++) begin : g_slot
    logic valid_in;
    logic sof_in;
    logic eol_in;

    if (stage == 0) begin : g_first
      assign valid_in = in_valid;
      assign sof_in = in_sof;
      assign eol_in = in_eol;
    end else begin : g_next
      assign valid_in = valid_pipe[stage - 1];
      assign sof_in = sof_pipe[stage - 1];
      assign eol_in = eol_pipe[stage - 1];
    end

    always_ff @(posedge stage_clks[stage]) begin
      if (reset) begin
        valid_pipe[stage] <= 1'b0;
      end else begin
        valid_pipe[stage] <= valid_in;
      end
      sof_pipe[stage] <= sof_in;
      eol_pipe[stage] <= eol_in;
    end
  end

  assign out_valid = valid_pipe[LATENCY - 1];
  assign out_sof = sof_pipe[LATENCY - 1];
  assign out_eol = eol_pipe[LATENCY - 1];

  // Stage 1: colour decode
  logic [24:0] is_green;
  logic [24:0] is_red;
  logic [24:0] is_blue;

  always_comb begin
    for (int index = 0; index < 25; index++) begin
      is_green[index] = in_colours[index * 2 +: 2] == GREEN;
      is_red[index] = in_colours[index * 2 +: 2] == RED;
      is_blue[index] = in_colours[index * 2 +: 2] == BLUE;
    end
  end

  // Green reference of each ring tap: first green of (left, right, up), second of (right, up, down)
  logic [2:0] first_green [8];
  logic [2:0] second_green [8];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic left;
      logic right;
      logic up;
      logic down;
      left = is_green[RING[slot] - 1];
      right = is_green[RING[slot] + 1];
      up = is_green[RING[slot] - 5];
      down = is_green[RING[slot] + 5];
      first_green[slot][0] = left;
      first_green[slot][1] = !left && right;
      first_green[slot][2] = !left && !right && up;
      second_green[slot][0] = left && right;
      second_green[slot][1] = up && (left != right);
      second_green[slot][2] = down && (left ^ right ^ up) && !(left && right && up);
    end
  end

  // Directional green as (2u + v + z + 2) >> 2 with u, v and z taken from LINE.
  // Equal distances give 2 gb + 2 gf, back nearer 3 gb + gf, forward nearer
  // gb + 3 gf, one side alone 4 times its green, a green centre 4 w(0,0).
  function automatic logic [4:0] line_select(input logic centre, input logic take_back, input logic back_near,
                                             input logic back_far, input logic forward_near, input logic forward_far);
    logic [4:0] select;
    select[0] = !centre && take_back && back_far;
    select[1] = !centre && take_back && back_near;
    select[2] = centre;
    select[3] = !centre && !take_back && forward_near;
    select[4] = !centre && !take_back && forward_far;
    return select;
  endfunction

  logic [4:0] green_u;
  logic [4:0] green_v;
  logic [4:0] green_z;

  always_comb begin
    logic centre;
    logic back_near;
    logic back_far;
    logic forward_near;
    logic forward_far;
    logic has_back;
    logic has_forward;
    centre = is_green[CENTRE];
    back_near = is_green[BACK];
    back_far = !is_green[BACK] && is_green[BACK_FAR];
    forward_near = is_green[FORWARD];
    forward_far = !is_green[FORWARD] && is_green[FORWARD_FAR];
    has_back = back_near || back_far;
    has_forward = forward_near || forward_far;
    green_u = line_select(centre, has_back && !(back_far && forward_near),
                          back_near, back_far, forward_near, forward_far);
    green_v = line_select(centre, has_back && !(back_near && forward_near) && !(back_far && forward_far),
                          back_near, back_far, forward_near, forward_far);
    green_z = line_select(centre, !has_forward, back_near, back_far, forward_near, forward_far);
  end

  // First two ring samples of a colour in sample order
  function automatic logic [15:0] first_two(input logic [7:0] is_colour);
    logic [7:0] first;
    logic [7:0] second;
    logic seen_one;
    logic seen_two;
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int rank = 0; rank < 8; rank++) begin
      int slot;
      slot = SAMPLE_ORDERS[DIRECTION][rank];
      first[slot] = is_colour[slot] && !seen_one;
      second[slot] = is_colour[slot] && seen_one && !seen_two;
      seen_two = seen_two || (seen_one && is_colour[slot]);
      seen_one = seen_one || is_colour[slot];
    end
    return {first, second};
  endfunction

  // Sample selects over the ring (bits 7:0) and the centre (bit 8). A lone
  // sample is taken twice. A centre of the colour is taken twice with the green
  // term dropped, so the later sum returns w(0,0) itself.
  function automatic logic [18:0] sample_selects(input logic [7:0] is_colour, input logic centre);
    logic [7:0] first;
    logic [7:0] second;
    logic lone;
    {first, second} = first_two(is_colour);
    lone = second == 8'h00;
    return {!centre, centre, first & {8{!centre}}, centre, (second | (first & {8{lone}})) & {8{!centre}}};
  endfunction

  logic [8:0] red_first;
  logic [8:0] red_second;
  logic red_use_green;
  logic [8:0] blue_first;
  logic [8:0] blue_second;
  logic blue_use_green;

  always_comb begin
    logic [7:0] ring_red;
    logic [7:0] ring_blue;
    for (int slot = 0; slot < 8; slot++) begin
      ring_red[slot] = is_red[RING[slot]];
      ring_blue[slot] = is_blue[RING[slot]];
    end
    {red_use_green, red_first, red_second} = sample_selects(ring_red, is_red[CENTRE]);
    {blue_use_green, blue_first, blue_second} = sample_selects(ring_blue, is_blue[CENTRE]);
  end

  logic [299:0] taps_1;
  logic [2:0] first_green_1 [8];
  logic [2:0] second_green_1 [8];
  logic [4:0] green_u_1;
  logic [4:0] green_v_1;
  logic [4:0] green_z_1;
  logic [8:0] red_first_1;
  logic [8:0] red_second_1;
  logic red_use_green_1;
  logic [8:0] blue_first_1;
  logic [8:0] blue_second_1;
  logic blue_use_green_1;

  // The centre bits of the three line selects are equal, and one merged register would
  // drive the selects of all three, so the three are kept apart
  (* keep *) always_ff @(posedge decode_clk) begin
    green_u_1 <= green_u;
    green_v_1 <= green_v;
    green_z_1 <= green_z;
  end

  always_ff @(posedge decode_clk) begin
    taps_1 <= in_taps;
    first_green_1 <= first_green;
    second_green_1 <= second_green;
    red_first_1 <= red_first;
    red_second_1 <= red_second;
    red_use_green_1 <= red_use_green;
    blue_first_1 <= blue_first;
    blue_second_1 <= blue_second;
    blue_use_green_1 <= blue_use_green;
  end

  // Stage 2: green references, directional green, sample sums
  function automatic logic [11:0] select_line(input logic [299:0] taps, input logic [4:0] select);
    logic [11:0] value;
    value = '0;
    for (int position = 0; position < 5; position++) begin
      value |= {12{select[position]}} & tap(taps, LINE[position]);
    end
    return value;
  endfunction

  function automatic logic [11:0] select_sample(input logic [299:0] taps, input logic [8:0] select);
    logic [11:0] value;
    value = {12{select[8]}} & tap(taps, CENTRE);
    for (int slot = 0; slot < 8; slot++) begin
      value |= {12{select[slot]}} & tap(taps, RING[slot]);
    end
    return value;
  endfunction

  logic [11:0] reference [8];
  logic [11:0] green;
  logic [12:0] red_value_sum;
  logic [12:0] blue_value_sum;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [11:0] first;
      logic [11:0] second;
      logic [12:0] sum;
      first = ({12{first_green_1[slot][0]}} & tap(taps_1, RING[slot] - 1))
            | ({12{first_green_1[slot][1]}} & tap(taps_1, RING[slot] + 1))
            | ({12{first_green_1[slot][2]}} & tap(taps_1, RING[slot] - 5));
      second = ({12{second_green_1[slot][0]}} & tap(taps_1, RING[slot] + 1))
             | ({12{second_green_1[slot][1]}} & tap(taps_1, RING[slot] - 5))
             | ({12{second_green_1[slot][2]}} & tap(taps_1, RING[slot] + 5));
      sum = first + second + 13'd1;
      reference[slot] = sum[12:1];
    end
  end

  always_comb begin
    logic [13:0] sum;
    sum = {1'b0, select_line(taps_1, green_u_1), 1'b0}
        + {2'b00, select_line(taps_1, green_v_1)}
        + {2'b00, select_line(taps_1, green_z_1)}
        + 14'd2;
    green = sum[13:2];
  end

  assign red_value_sum = select_sample(taps_1, red_first_1) + select_sample(taps_1, red_second_1);
  assign blue_value_sum = select_sample(taps_1, blue_first_1) + select_sample(taps_1, blue_second_1);

  logic [11:0] reference_2 [8];
  logic [11:0] green_2;
  logic [12:0] red_value_sum_2;
  logic [12:0] blue_value_sum_2;
  logic [7:0] red_first_2;
  logic [7:0] red_second_2;
  logic red_use_green_2;
  logic [7:0] blue_first_2;
  logic [7:0] blue_second_2;
  logic blue_use_green_2;

  always_ff @(posedge reference_clk) begin
    reference_2 <= reference;
    green_2 <= green;
    red_value_sum_2 <= red_value_sum;
    blue_value_sum_2 <= blue_value_sum;
    red_first_2 <= red_first_1[7:0];
    red_second_2 <= red_second_1[7:0];
    red_use_green_2 <= red_use_green_1;
    blue_first_2 <= blue_first_1[7:0];
    blue_second_2 <= blue_second_1[7:0];
    blue_use_green_2 <= blue_use_green_1;
  end

  // Stage 3: green references of the samples
  function automatic logic [11:0] select_reference(input logic [11:0] values [8], input logic [7:0] select);
    logic [11:0] value;
    value = '0;
    for (int slot = 0; slot < 8; slot++) begin
      value |= {12{select[slot]}} & values[slot];
    end
    return value;
  endfunction

  logic [12:0] red_reference_sum;
  logic [12:0] blue_reference_sum;

  assign red_reference_sum = select_reference(reference_2, red_first_2) + select_reference(reference_2, red_second_2);
  assign blue_reference_sum = select_reference(reference_2, blue_first_2) + select_reference(reference_2, blue_second_2);

  logic [11:0] green_3;
  logic [12:0] red_value_sum_3;
  logic [12:0] blue_value_sum_3;
  logic [12:0] red_reference_sum_3;
  logic [12:0] blue_reference_sum_3;
  logic [1:0] red_use_green_3;
  logic [1:0] blue_use_green_3;

  always_ff @(posedge pair_clk) begin
    green_3 <= green_2;
    red_value_sum_3 <= red_value_sum_2;
    blue_value_sum_3 <= blue_value_sum_2;
    red_reference_sum_3 <= red_reference_sum;
    blue_reference_sum_3 <= blue_reference_sum;
  end

  // Two copies of each use-green flag, for the low four and the high eight bits of G, as
  // the low bits reach more gates of the adder
  for (genvar c = 0; c < 2; c++) begin : g_use_green
    logic red_copy;
    logic blue_copy;

    (* keep *) always_ff @(posedge pair_clk) begin
      red_copy <= red_use_green_2;
      blue_copy <= blue_use_green_2;
    end

    assign red_use_green_3[c] = red_copy;
    assign blue_use_green_3[c] = blue_copy;
  end

  // Stage 4: (2G + sample sum - reference sum + 1) >> 1, a 15-bit two's complement value
  function automatic logic [14:0] combine(input logic [11:0] green_value, input logic [1:0] use_green,
                                          input logic [12:0] value_sum,
                                          input logic [12:0] reference_sum);
    logic [15:0] sum;
    sum = {3'b000, green_value & {{8{use_green[1]}}, {4{use_green[0]}}}, 1'b0}
        + {3'b000, value_sum}
        - {3'b000, reference_sum}
        + 16'd1;
    return sum[15:1];
  endfunction

  logic [11:0] green_4;
  logic [14:0] red_4;
  logic [14:0] blue_4;

  always_ff @(posedge combine_clk) begin
    green_4 <= green_3;
    red_4 <= combine(green_3, red_use_green_3, red_value_sum_3, red_reference_sum_3);
    blue_4 <= combine(green_3, blue_use_green_3, blue_value_sum_3, blue_reference_sum_3);
  end

  // Stage 5: clamp to 0..4095, in three copies for the three rows of the conversion matrix
  function automatic logic [11:0] clamp12(input logic [14:0] value);
    return (value[11:0] | {12{value[13] || value[12]}}) & {12{!value[14]}};
  endfunction

  for (genvar c = 0; c < 3; c++) begin : g_output
    logic [35:0] rgb;

    (* keep *) always_ff @(posedge output_clk) rgb <= {clamp12(red_4), green_4, clamp12(blue_4)};

    assign out_rgb[c*36 +: 36] = rgb;
  end

endmodule
