// Statistics bus traffic, fabric resets and the two-stage check for the Biebrza-DMS testbench
module biebrza_dms_tb_stat (
  input  logic         fab_clk,
  output logic         fab_rst_n,
  output logic [255:0] stat_in_data,
  output logic [31:0]  stat_in_side,
  input  logic [255:0] stat_out_data,
  input  logic [31:0]  stat_out_side,
  input  int unsigned  seed,
  input  int           reset_request,
  input  int           reset_cycles,
  output int           resets_done,
  output int           compared,
  output bit           failed
);
  timeunit 1ns;
  timeprecision 1ps;

  int unsigned state = 32'h1234_5678;
  bit          seeded = 1'b0;
  int unsigned edges = 0;
  int          low_left = 4;
  int          requests_seen = 0;
  int          e0 = 0;
  int          er = -1;

  // bench copy of the two stages and the port register of the reset
  logic         model_reset_q = 1'b1;
  logic [287:0] model_stage1 = '0;
  logic [287:0] model_stage2 = '0;
  logic         model_known = 1'b0;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    fab_rst_n = 1'b1;
    stat_in_data = '0;
    stat_in_side = '0;
    resets_done = 0;
    compared = 0;
    failed = 1'b0;
  end

  always @(posedge fab_clk) begin
    model_reset_q <= fab_rst_n;
    if (!model_reset_q) begin
      model_stage1 <= '0;
      model_stage2 <= '0;
      model_known <= 1'b1;
    end else begin
      model_stage1 <= {stat_in_side, stat_in_data};
      model_stage2 <= model_stage1;
    end
  end

  // Everything changes on the falling edge, half a cycle away from the sampling edge.
  always @(negedge fab_clk) begin
    edges++;
    if (!seeded) begin
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) state = 1;
      seeded = 1'b1;
    end

    // compare the value after edge 'edges'
    if (model_known && {stat_out_side, stat_out_data} !== model_stage2) begin
      $display("stat_out after fab_clk edge %0d (reset e0 %0d, er %0d)", edges, e0, er);
      $display("  expected side %h data %h", model_stage2[287:256], model_stage2[255:0]);
      $display("  got      side %h data %h", stat_out_side, stat_out_data);
      $display("BENCH FAIL statistics bus mismatch");
      failed = 1'b1;
      $finish;
    end
    if (model_known) compared++;

    // reset for the next edge
    if (reset_request != requests_seen) begin
      requests_seen = reset_request;
      low_left = reset_cycles;
    end
    if (low_left > 0) begin
      if (fab_rst_n) begin
        e0 = edges + 1;
        er = -1;
      end
      fab_rst_n = 1'b0;
      low_left--;
    end else if (!fab_rst_n) begin
      fab_rst_n = 1'b1;
      er = edges + 1;
      resets_done++;
    end

    for (int i = 0; i < 8; i++) stat_in_data[32 * i +: 32] = next_random();
    stat_in_side = next_random();
  end
endmodule
