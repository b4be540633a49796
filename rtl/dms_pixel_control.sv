// Pixel-domain control fan-out. Every unit gets its own register copies of the
// pixel reset, the advance enable and the stage enable, and every window unit its
// own copy of the active width and height, so that no register drives more than
// 32 loads. Each reset copy samples pix_rst_n at the port, so all pixel logic
// enters and leaves reset at the same edge. The stage enable copies are built
// from the same inputs as the others and equal advance | reset exactly.
module dms_pixel_control #(
  parameter int             UNITS = 16,
  parameter logic [UNITS-1:0] ADVANCE_UNITS = '1,
  parameter logic [UNITS-1:0] STAGE_UNITS = '1,
  parameter int             CONFIG_COPIES = 5
) (
  input  logic                       clk,
  input  logic                       pix_rst_n,
  input  logic                       advance_next,
  input  logic [9:0]                 width,
  input  logic [12:0]                height,
  output logic [UNITS-1:0]           advance,
  output logic [UNITS-1:0]           stage_enable,
  output logic [UNITS-1:0]           reset,
  output logic [CONFIG_COPIES*10-1:0] width_copy,
  output logic [CONFIG_COPIES*13-1:0] height_copy
);

  // Synthesis would merge copies with the same input, so each is kept on its own
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic reset_copy;

    (* keep *) always_ff @(posedge clk) reset_copy <= ~pix_rst_n;

    assign reset[u] = reset_copy;

    if (ADVANCE_UNITS[u]) begin : g_advance
      logic advance_copy;

      (* keep *) always_ff @(posedge clk) advance_copy <= advance_next & pix_rst_n;

      assign advance[u] = advance_copy;
    end else begin : g_no_advance
      assign advance[u] = 1'b0;
    end

    if (STAGE_UNITS[u]) begin : g_stage
      logic stage_copy;

      (* keep *) always_ff @(posedge clk) stage_copy <= advance_next | ~pix_rst_n;

      assign stage_enable[u] = stage_copy;
    end else begin : g_no_stage
      assign stage_enable[u] = 1'b0;
    end
  end

  // The copies follow the active registers one cycle later. The input unit changes
  // those with pixel (0, 0), which reaches the first window unit one cycle after that.
  for (genvar c = 0; c < CONFIG_COPIES; c++) begin : g_config
    logic [9:0]  width_value;
    logic [12:0] height_value;

    (* keep *) always_ff @(posedge clk) begin
      width_value <= width;
      height_value <= height;
    end

    assign width_copy[c*10 +: 10] = width_value;
    assign height_copy[c*13 +: 13] = height_value;
  end

endmodule
