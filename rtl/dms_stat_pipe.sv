// Statistics bus pipe: two register stages on the fabric clock, south to north
module dms_stat_pipe (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [255:0] stat_in_data,
  input  logic [31:0]  stat_in_side,
  output logic [255:0] stat_out_data,
  output logic [31:0]  stat_out_side
);

  // Sixteen groups of data bits and two of sideband bits per stage
  localparam int DATA_GROUPS = 16;
  localparam int GROUPS = DATA_GROUPS + 2;
  localparam int GROUP_WIDTH = 16;

  // Fabric reset, one register per group and stage, so each drives 16 loads. The copies
  // are kept apart in synthesis, which would merge them.
  logic [GROUPS-1:0] stage1_reset;
  logic [GROUPS-1:0] stage2_reset;

  for (genvar g = 0; g < GROUPS; g++) begin : g_reset
    logic stage1_copy;
    logic stage2_copy;

    (* keep *) always_ff @(posedge fab_clk) stage1_copy <= ~fab_rst_n;
    (* keep *) always_ff @(posedge fab_clk) stage2_copy <= ~fab_rst_n;

    assign stage1_reset[g] = stage1_copy;
    assign stage2_reset[g] = stage2_copy;
  end

  // Bus stages
  logic [255:0] stage1_data;
  logic [31:0]  stage1_side;
  logic [255:0] stage2_data;
  logic [31:0]  stage2_side;

  always_ff @(posedge fab_clk) begin
    for (int g = 0; g < DATA_GROUPS; g++) begin
      stage1_data[g*GROUP_WIDTH +: GROUP_WIDTH] <= stage1_reset[g] ? '0 : stat_in_data[g*GROUP_WIDTH +: GROUP_WIDTH];
      stage2_data[g*GROUP_WIDTH +: GROUP_WIDTH] <= stage2_reset[g] ? '0 : stage1_data[g*GROUP_WIDTH +: GROUP_WIDTH];
    end
    for (int g = 0; g < 2; g++) begin
      stage1_side[g*GROUP_WIDTH +: GROUP_WIDTH] <= stage1_reset[DATA_GROUPS + g] ? '0
                                                 : stat_in_side[g*GROUP_WIDTH +: GROUP_WIDTH];
      stage2_side[g*GROUP_WIDTH +: GROUP_WIDTH] <= stage2_reset[DATA_GROUPS + g] ? '0
                                                 : stage1_side[g*GROUP_WIDTH +: GROUP_WIDTH];
    end
  end

  assign stat_out_data = stage2_data;
  assign stat_out_side = stage2_side;

endmodule
