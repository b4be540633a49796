// Direction pick of the selector. Each direction's counts are summed over the 3x3
// neighbourhood, the largest sum wins with ties going to the first in the order H, V, D45,
// D135, and the winner's candidate RGB is taken from the side field.
module dms_direction_pick (
  input  logic         clk,
  input  logic         stage_enable,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_eol,
  input  logic [107:0] in_counts,
  input  logic [143:0] in_rgb4,
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_eol,
  output logic [35:0]  out_rgb
);

  // Clock gates
  logic clk_sum;
  logic clk_pick;

  dms_clock_gate u_gate_sum (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_sum));
  dms_clock_gate u_gate_pick (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_pick));

  // Stage 1: 3x3 sums, 0 to 36, H first
  logic [2:0]      sum_control;
  logic [3:0][5:0] sum;
  logic [143:0]    sum_rgb4;

  always_ff @(posedge clk_sum) begin
    sum_control <= reset ? 3'b000 : {in_valid, in_sof, in_eol};
    sum_rgb4 <= in_rgb4;
    for (int d = 0; d < 4; d++) begin
      automatic logic [5:0] total = '0;
      for (int k = 0; k < 9; k++) begin
        total = total + 6'(in_counts[k*12 + (3-d)*3 +: 3]);
      end
      sum[d] <= total;
    end
  end

  // Stage 2: one-hot winner and RGB select
  logic [3:0] winner;

  always_comb begin
    winner[0] = sum[0] >= sum[1] && sum[0] >= sum[2] && sum[0] >= sum[3];
    winner[1] = sum[1] > sum[0] && sum[1] >= sum[2] && sum[1] >= sum[3];
    winner[2] = sum[2] > sum[0] && sum[2] > sum[1] && sum[2] >= sum[3];
    winner[3] = sum[3] > sum[0] && sum[3] > sum[1] && sum[3] > sum[2];
  end

  always_ff @(posedge clk_pick) begin
    {out_valid, out_sof, out_eol} <= reset ? 3'b000 : sum_control;
    out_rgb <= ({36{winner[0]}} & sum_rgb4[143:108]) | ({36{winner[1]}} & sum_rgb4[107:72]) |
               ({36{winner[2]}} & sum_rgb4[71:36]) | ({36{winner[3]}} & sum_rgb4[35:0]);
  end

endmodule
