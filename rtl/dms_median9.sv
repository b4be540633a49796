// Median of nine signed 13-bit differences, added back to a 12-bit base and clamped. The
// first stage compares all 36 pairs and finds the value with exactly four values ranking
// below it, where a value ranks below another when it is smaller, or equal with the lower
// index. That order is strict, so exactly one value is picked. The second stage adds the
// pick to the base. With bypass set the centre value is picked instead.
module dms_median9 (
  input  logic            clk,
  input  logic            stage_enable,
  input  logic            scan_en,
  input  logic [9*13-1:0] in_values,
  input  logic [11:0]     in_base,
  input  logic            in_bypass,
  output logic [11:0]     out_value
);

  localparam int CENTRE = 4;

  // Clock gates
  logic clk_rank;
  logic clk_rebuild;

  dms_clock_gate u_gate_rank (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_rank));
  dms_clock_gate u_gate_rebuild (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(clk_rebuild));

  // Stage 1: ranks, with below[j][i] set when value j ranks below value i
  logic signed [12:0] value [9];
  logic [8:0][8:0]    below;
  logic [8:0]         median;
  logic [8:0]         picked;
  logic [9*13-1:0]    rank_values;
  logic [11:0]        rank_base;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      value[i] = in_values[i*13 +: 13];
    end
    for (int i = 0; i < 9; i++) begin
      below[i][i] = 1'b0;
      for (int j = i + 1; j < 9; j++) begin
        below[i][j] = value[i] <= value[j];
        below[j][i] = ~below[i][j];
      end
    end
    for (int i = 0; i < 9; i++) begin
      automatic logic [3:0] rank = '0;
      for (int j = 0; j < 9; j++) begin
        rank = rank + 4'(below[j][i]);
      end
      median[i] = rank == 4'd4;
    end
  end

  always_ff @(posedge clk_rank) begin
    picked <= in_bypass ? 9'(1 << CENTRE) : median;
    rank_values <= in_values;
    rank_base <= in_base;
  end

  // Stage 2: picked value on the base, clamped to 12 bits
  logic [12:0] difference;
  logic [13:0] sum;

  always_comb begin
    difference = '0;
    for (int i = 0; i < 9; i++) begin
      difference = difference | ({13{picked[i]}} & rank_values[i*13 +: 13]);
    end
    sum = {2'b00, rank_base} + {difference[12], difference};
  end

  always_ff @(posedge clk_rebuild) begin
    if (sum[13]) begin
      out_value <= 12'd0;
    end else if (sum[12]) begin
      out_value <= 12'd4095;
    end else begin
      out_value <= sum[11:0];
    end
  end

endmodule
