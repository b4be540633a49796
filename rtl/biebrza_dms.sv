// Biebrza-DMS top: the pixel pipeline from the raw stream to the RGB stream, its
// control fan-out, and the statistics bus pipe on the fabric clock
module biebrza_dms #(
  parameter int CLEANUP_PASSES = 1,
  parameter int SCAN_PIX_CHAINS = 27
) (
  input  logic                       pix_clk,
  input  logic                       pix_rst_n,
  input  logic [15:0]                raw_tdata,
  input  logic [1:0]                 raw_tuser,
  input  logic                       raw_tlast,
  input  logic                       raw_tvalid,
  output logic                       raw_tready,
  output logic [35:0]                rgb_tdata,
  output logic [1:0]                 rgb_tuser,
  output logic                       rgb_tlast,
  output logic                       rgb_tvalid,
  input  logic                       rgb_tready,
  input  logic                       fab_clk,
  input  logic                       fab_rst_n,
  input  logic [255:0]               stat_in_data,
  input  logic [31:0]                stat_in_side,
  output logic [255:0]               stat_out_data,
  output logic [31:0]                stat_out_side,
  input  logic                       scan_en,
  input  logic [SCAN_PIX_CHAINS-1:0] scan_pix_in,
  output logic [SCAN_PIX_CHAINS-1:0] scan_pix_out,
  input  logic                       scan_fab_in,
  output logic                       scan_fab_out
);

  // Control copies, one set per unit. The line store, the selector and each cleanup pass
  // have a second set for their window, the candidate store one per window, the input unit
  // two resets for its configuration and the output unit a second reset for its echo queue.
  localparam int UNIT_INPUT = 0;
  localparam int UNIT_INPUT_CONFIG = 1;
  localparam int UNIT_INPUT_PHASE = 2;
  localparam int UNIT_LINE_STORE = 3;
  localparam int UNIT_LINE_WINDOW = 4;
  localparam int UNIT_ESTIMATOR = 5;
  localparam int UNIT_CONVERSION = 9;
  localparam int UNIT_CANDIDATE = 13;
  localparam int UNIT_SCORER = 17;
  localparam int UNIT_SELECTOR = 18;
  localparam int UNIT_SELECTOR_WINDOW = 19;
  localparam int UNIT_OUTPUT = 20;
  localparam int UNIT_OUTPUT_ECHO = 21;
  localparam int UNIT_CLEANUP = 22;
  localparam int UNITS = UNIT_CLEANUP + 2 * CLEANUP_PASSES;

  // Cleanup pass p has unit UNIT_CLEANUP + 2p and its window the unit after it
  function automatic logic [UNITS-1:0] cleanup_units(int offset);
    logic [UNITS-1:0] units;
    units = '0;
    for (int pass = 0; pass < CLEANUP_PASSES; pass++) begin
      units[UNIT_CLEANUP + 2 * pass + offset] = 1'b1;
    end
    return units;
  endfunction

  localparam logic [UNITS-1:0] ONE = UNITS'(1);
  localparam logic [UNITS-1:0] ADVANCE_UNITS = (ONE << UNIT_INPUT) | (ONE << UNIT_LINE_WINDOW)
                                             | (((ONE << 4) - ONE) << UNIT_CANDIDATE)
                                             | (ONE << UNIT_SELECTOR_WINDOW) | (ONE << UNIT_OUTPUT)
                                             | cleanup_units(1);
  localparam logic [UNITS-1:0] STAGE_UNITS = (ONE << UNIT_INPUT) | (ONE << UNIT_LINE_STORE)
                                           | (ONE << UNIT_LINE_WINDOW)
                                           | (((ONE << 12) - ONE) << UNIT_ESTIMATOR)
                                           | (ONE << UNIT_SCORER) | (ONE << UNIT_SELECTOR)
                                           | (ONE << UNIT_SELECTOR_WINDOW) | cleanup_units(0)
                                           | cleanup_units(1);

  // Width and height copies, one per window unit outside the input unit
  localparam int COPY_LINE_STORE = 0;
  localparam int COPY_CANDIDATE = 1;
  localparam int COPY_SELECTOR = 2;
  localparam int COPY_CLEANUP = 3;
  localparam int CONFIG_COPIES = COPY_CLEANUP + CLEANUP_PASSES;

  logic [UNITS-1:0]           advance;
  logic [UNITS-1:0]           stage_enable;
  logic [UNITS-1:0]           reset;
  logic                       advance_next;
  logic [9:0]                 width;
  logic [12:0]                height;
  logic [CONFIG_COPIES*10-1:0] width_copy;
  logic [CONFIG_COPIES*13-1:0] height_copy;

  dms_pixel_control #(
    .UNITS         (UNITS),
    .ADVANCE_UNITS (ADVANCE_UNITS),
    .STAGE_UNITS   (STAGE_UNITS),
    .CONFIG_COPIES (CONFIG_COPIES)
  ) u_pixel_control (
    .clk          (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .advance_next (advance_next),
    .width        (width),
    .height       (height),
    .advance      (advance),
    .stage_enable (stage_enable),
    .reset        (reset),
    .width_copy   (width_copy),
    .height_copy  (height_copy)
  );

  // Input
  logic                      frame_done;
  logic                      echo_release;
  logic                      echo_valid;
  logic [15:0]               echo_data;
  logic [1:0]                echo_user;
  logic                      echo_last;
  logic [8:0]                phase_row;
  logic [8:0]                phase_col;
  logic [CLEANUP_PASSES-1:0] cleanup_enable;
  logic [1:0]                input_valid;
  logic                      input_sof;
  logic                      input_eol;
  logic [11:0]               input_data;

  dms_input #(
    .CLEANUP_PASSES (CLEANUP_PASSES)
  ) u_input (
    .clk            (pix_clk),
    .advance        (advance[UNIT_INPUT]),
    .stage_enable   (stage_enable[UNIT_INPUT]),
    .reset          (reset[UNIT_INPUT]),
    .config_reset   (reset[UNIT_INPUT_CONFIG]),
    .phase_reset    (reset[UNIT_INPUT_PHASE]),
    .pix_rst_n      (pix_rst_n),
    .scan_en        (scan_en),
    .raw_tdata      (raw_tdata),
    .raw_tuser      (raw_tuser),
    .raw_tlast      (raw_tlast),
    .raw_tvalid     (raw_tvalid),
    .raw_tready     (raw_tready),
    .frame_done     (frame_done),
    .echo_release   (echo_release),
    .echo_valid     (echo_valid),
    .echo_data      (echo_data),
    .echo_user      (echo_user),
    .echo_last      (echo_last),
    .width          (width),
    .height         (height),
    .phase_row      (phase_row),
    .phase_col      (phase_col),
    .cleanup_enable (cleanup_enable),
    .out_valid      (input_valid),
    .out_sof        (input_sof),
    .out_eol        (input_eol),
    .out_data       (input_data)
  );

  // Line store
  logic          window_valid;
  logic          window_sof;
  logic          window_eol;
  logic [1199:0] window_taps;
  logic [199:0]  window_colours;

  dms_line_store u_line_store (
    .clk          (pix_clk),
    .advance      (advance[UNIT_LINE_WINDOW]),
    .stage_enable (stage_enable[UNIT_LINE_WINDOW:UNIT_LINE_STORE]),
    .reset        (reset[UNIT_LINE_WINDOW:UNIT_LINE_STORE]),
    .scan_en      (scan_en),
    .width        (width_copy[COPY_LINE_STORE*10 +: 10]),
    .height       (height_copy[COPY_LINE_STORE*13 +: 13]),
    .phase_row    (phase_row),
    .phase_col    (phase_col),
    .in_valid     (input_valid),
    .in_sof       (input_sof),
    .in_eol       (input_eol),
    .in_data      (input_data),
    .out_valid    (window_valid),
    .out_sof      (window_sof),
    .out_eol      (window_eol),
    .out_taps     (window_taps),
    .out_colours  (window_colours)
  );

  // Estimators, H, V, D45 and D135
  logic [3:0]   estimate_valid;
  logic [3:0]   estimate_sof;
  logic [3:0]   estimate_eol;
  logic [431:0] estimate_rgb;

  dms_estimator #(
    .DIRECTION (0)
  ) u_est_h (
    .clk          (pix_clk),
    .stage_enable (stage_enable[UNIT_ESTIMATOR+0]),
    .reset        (reset[UNIT_ESTIMATOR+0]),
    .scan_en      (scan_en),
    .in_valid     (window_valid),
    .in_sof       (window_sof),
    .in_eol       (window_eol),
    .in_taps      (window_taps[0*300 +: 300]),
    .in_colours   (window_colours[0*50 +: 50]),
    .out_valid    (estimate_valid[0]),
    .out_sof      (estimate_sof[0]),
    .out_eol      (estimate_eol[0]),
    .out_rgb      (estimate_rgb[0*108 +: 108])
  );

  dms_estimator #(
    .DIRECTION (1)
  ) u_est_v (
    .clk          (pix_clk),
    .stage_enable (stage_enable[UNIT_ESTIMATOR+1]),
    .reset        (reset[UNIT_ESTIMATOR+1]),
    .scan_en      (scan_en),
    .in_valid     (window_valid),
    .in_sof       (window_sof),
    .in_eol       (window_eol),
    .in_taps      (window_taps[1*300 +: 300]),
    .in_colours   (window_colours[1*50 +: 50]),
    .out_valid    (estimate_valid[1]),
    .out_sof      (estimate_sof[1]),
    .out_eol      (estimate_eol[1]),
    .out_rgb      (estimate_rgb[1*108 +: 108])
  );

  dms_estimator #(
    .DIRECTION (2)
  ) u_est_d45 (
    .clk          (pix_clk),
    .stage_enable (stage_enable[UNIT_ESTIMATOR+2]),
    .reset        (reset[UNIT_ESTIMATOR+2]),
    .scan_en      (scan_en),
    .in_valid     (window_valid),
    .in_sof       (window_sof),
    .in_eol       (window_eol),
    .in_taps      (window_taps[2*300 +: 300]),
    .in_colours   (window_colours[2*50 +: 50]),
    .out_valid    (estimate_valid[2]),
    .out_sof      (estimate_sof[2]),
    .out_eol      (estimate_eol[2]),
    .out_rgb      (estimate_rgb[2*108 +: 108])
  );

  dms_estimator #(
    .DIRECTION (3)
  ) u_est_d135 (
    .clk          (pix_clk),
    .stage_enable (stage_enable[UNIT_ESTIMATOR+3]),
    .reset        (reset[UNIT_ESTIMATOR+3]),
    .scan_en      (scan_en),
    .in_valid     (window_valid),
    .in_sof       (window_sof),
    .in_eol       (window_eol),
    .in_taps      (window_taps[3*300 +: 300]),
    .in_colours   (window_colours[3*50 +: 50]),
    .out_valid    (estimate_valid[3]),
    .out_sof      (estimate_sof[3]),
    .out_eol      (estimate_eol[3]),
    .out_rgb      (estimate_rgb[3*108 +: 108])
  );

  // Conversion lanes. The four lanes carry the same framing, and each candidate store takes
  // that of its own lane, with two copies of the valid.
  logic [7:0]   convert_valid;
  logic [3:0]   convert_sof;
  logic [3:0]   convert_eol;
  logic [255:0] convert_words;

  dms_conversion u_conv_h (
    .clk          (pix_clk),
    .stage_enable (stage_enable[UNIT_CONVERSION+0]),
    .reset        (reset[UNIT_CONVERSION+0]),
    .scan_en      (scan_en),
    .in_valid     (estimate_valid[0]),
    .in_sof       (estimate_sof[0]),
    .in_eol       (estimate_eol[0]),
    .in_rgb       (estimate_rgb[0*108 +: 108]),
    .out_valid    (convert_valid[0*2 +: 2]),
    .out_sof      (convert_sof[0]),
    .out_eol      (convert_eol[0]),
    .out_word     (convert_words[0*64 +: 64])
  );

  dms_conversion u_conv_v (
    .clk          (pix_clk),
    .stage_enable (stage_enable[UNIT_CONVERSION+1]),
    .reset        (reset[UNIT_CONVERSION+1]),
    .scan_en      (scan_en),
    .in_valid     (estimate_valid[1]),
    .in_sof       (estimate_sof[1]),
    .in_eol       (estimate_eol[1]),
    .in_rgb       (estimate_rgb[1*108 +: 108]),
    .out_valid    (convert_valid[1*2 +: 2]),
    .out_sof      (convert_sof[1]),
    .out_eol      (convert_eol[1]),
    .out_word     (convert_words[1*64 +: 64])
  );

  dms_conversion u_conv_d45 (
    .clk          (pix_clk),
    .stage_enable (stage_enable[UNIT_CONVERSION+2]),
    .reset        (reset[UNIT_CONVERSION+2]),
    .scan_en      (scan_en),
    .in_valid     (estimate_valid[2]),
    .in_sof       (estimate_sof[2]),
    .in_eol       (estimate_eol[2]),
    .in_rgb       (estimate_rgb[2*108 +: 108]),
    .out_valid    (convert_valid[2*2 +: 2]),
    .out_sof      (convert_sof[2]),
    .out_eol      (convert_eol[2]),
    .out_word     (convert_words[2*64 +: 64])
  );

  dms_conversion u_conv_d135 (
    .clk          (pix_clk),
    .stage_enable (stage_enable[UNIT_CONVERSION+3]),
    .reset        (reset[UNIT_CONVERSION+3]),
    .scan_en      (scan_en),
    .in_valid     (estimate_valid[3]),
    .in_sof       (estimate_sof[3]),
    .in_eol       (estimate_eol[3]),
    .in_rgb       (estimate_rgb[3*108 +: 108]),
    .out_valid    (convert_valid[3*2 +: 2]),
    .out_sof      (convert_sof[3]),
    .out_eol      (convert_eol[3]),
    .out_word     (convert_words[3*64 +: 64])
  );

  // Candidate store
  logic          candidate_valid;
  logic          candidate_sof;
  logic          candidate_eol;
  logic [1007:0] candidate_lab;
  logic [111:0]  candidate_lab_centre;
  logic [143:0]  candidate_rgb4;

  dms_candidate_store u_candidate_store (
    .clk            (pix_clk),
    .advance        (advance[UNIT_CANDIDATE +: 4]),
    .stage_enable   (stage_enable[UNIT_CANDIDATE +: 4]),
    .reset          (reset[UNIT_CANDIDATE +: 4]),
    .scan_en        (scan_en),
    .width          (width_copy[COPY_CANDIDATE*10 +: 10]),
    .height         (height_copy[COPY_CANDIDATE*13 +: 13]),
    .in_valid       (convert_valid),
    .in_sof         (convert_sof),
    .in_eol         (convert_eol),
    .in_words       (convert_words),
    .out_valid      (candidate_valid),
    .out_sof        (candidate_sof),
    .out_eol        (candidate_eol),
    .out_lab        (candidate_lab),
    .out_lab_centre (candidate_lab_centre),
    .out_rgb4       (candidate_rgb4)
  );

  // Scorer
  logic [1:0]   score_valid;
  logic         score_sof;
  logic         score_eol;
  logic [11:0]  score_counts;
  logic [143:0] score_rgb4;

  dms_scorer u_scorer (
    .clk            (pix_clk),
    .stage_enable   (stage_enable[UNIT_SCORER]),
    .reset          (reset[UNIT_SCORER]),
    .scan_en        (scan_en),
    .in_valid       (candidate_valid),
    .in_sof         (candidate_sof),
    .in_eol         (candidate_eol),
    .in_lab         (candidate_lab),
    .in_lab_centre  (candidate_lab_centre),
    .in_rgb4        (candidate_rgb4),
    .out_valid      (score_valid),
    .out_sof        (score_sof),
    .out_eol        (score_eol),
    .out_counts     (score_counts),
    .out_rgb4       (score_rgb4)
  );

  // Selector, the head of the cleanup chain
  logic [CLEANUP_PASSES:0] chain_valid;
  logic [CLEANUP_PASSES:0] chain_sof;
  logic [CLEANUP_PASSES:0] chain_eol;
  logic [35:0]             chain_rgb [CLEANUP_PASSES+1];

  dms_selector u_selector (
    .clk          (pix_clk),
    .advance      (advance[UNIT_SELECTOR_WINDOW]),
    .stage_enable (stage_enable[UNIT_SELECTOR_WINDOW:UNIT_SELECTOR]),
    .reset        (reset[UNIT_SELECTOR_WINDOW:UNIT_SELECTOR]),
    .scan_en      (scan_en),
    .width        (width_copy[COPY_SELECTOR*10 +: 10]),
    .height       (height_copy[COPY_SELECTOR*13 +: 13]),
    .in_valid     (score_valid),
    .in_sof       (score_sof),
    .in_eol       (score_eol),
    .in_counts    (score_counts),
    .in_rgb4      (score_rgb4),
    .out_valid    (chain_valid[0]),
    .out_sof      (chain_sof[0]),
    .out_eol      (chain_eol[0]),
    .out_rgb      (chain_rgb[0])
  );

  // Cleanup passes
  if (CLEANUP_PASSES > 0) begin : g_clean_0
    dms_cleanup u_clean (
      .clk          (pix_clk),
      .advance      (advance[UNIT_CLEANUP+1]),
      .stage_enable (stage_enable[UNIT_CLEANUP+0 +: 2]),
      .reset        (reset[UNIT_CLEANUP+0 +: 2]),
      .scan_en      (scan_en),
      .width        (width_copy[(COPY_CLEANUP+0)*10 +: 10]),
      .height       (height_copy[(COPY_CLEANUP+0)*13 +: 13]),
      .enable       (cleanup_enable[0]),
      .in_valid     (chain_valid[0]),
      .in_sof       (chain_sof[0]),
      .in_eol       (chain_eol[0]),
      .in_rgb       (chain_rgb[0]),
      .out_valid    (chain_valid[1]),
      .out_sof      (chain_sof[1]),
      .out_eol      (chain_eol[1]),
      .out_rgb      (chain_rgb[1])
    );
  end

  if (CLEANUP_PASSES > 1) begin : g_clean_1
    dms_cleanup u_clean (
      .clk          (pix_clk),
      .advance      (advance[UNIT_CLEANUP+3]),
      .stage_enable (stage_enable[UNIT_CLEANUP+2 +: 2]),
      .reset        (reset[UNIT_CLEANUP+2 +: 2]),
      .scan_en      (scan_en),
      .width        (width_copy[(COPY_CLEANUP+1)*10 +: 10]),
      .height       (height_copy[(COPY_CLEANUP+1)*13 +: 13]),
      .enable       (cleanup_enable[1]),
      .in_valid     (chain_valid[1]),
      .in_sof       (chain_sof[1]),
      .in_eol       (chain_eol[1]),
      .in_rgb       (chain_rgb[1]),
      .out_valid    (chain_valid[2]),
      .out_sof      (chain_sof[2]),
      .out_eol      (chain_eol[2]),
      .out_rgb      (chain_rgb[2])
    );
  end

  if (CLEANUP_PASSES > 2) begin : g_clean_2
    dms_cleanup u_clean (
      .clk          (pix_clk),
      .advance      (advance[UNIT_CLEANUP+5]),
      .stage_enable (stage_enable[UNIT_CLEANUP+4 +: 2]),
      .reset        (reset[UNIT_CLEANUP+4 +: 2]),
      .scan_en      (scan_en),
      .width        (width_copy[(COPY_CLEANUP+2)*10 +: 10]),
      .height       (height_copy[(COPY_CLEANUP+2)*13 +: 13]),
      .enable       (cleanup_enable[2]),
      .in_valid     (chain_valid[2]),
      .in_sof       (chain_sof[2]),
      .in_eol       (chain_eol[2]),
      .in_rgb       (chain_rgb[2]),
      .out_valid    (chain_valid[3]),
      .out_sof      (chain_sof[3]),
      .out_eol      (chain_eol[3]),
      .out_rgb      (chain_rgb[3])
    );
  end

  // Output
  dms_output u_output (
    .clk          (pix_clk),
    .advance      (advance[UNIT_OUTPUT]),
    .reset        (reset[UNIT_OUTPUT_ECHO:UNIT_OUTPUT]),
    .pix_rst_n    (pix_rst_n),
    .height       (height),
    .in_valid     (chain_valid[CLEANUP_PASSES]),
    .in_sof       (chain_sof[CLEANUP_PASSES]),
    .in_eol       (chain_eol[CLEANUP_PASSES]),
    .in_rgb       (chain_rgb[CLEANUP_PASSES]),
    .echo_valid   (echo_valid),
    .echo_data    (echo_data),
    .echo_user    (echo_user),
    .echo_last    (echo_last),
    .echo_release (echo_release),
    .frame_done   (frame_done),
    .advance_next (advance_next),
    .rgb_tready   (rgb_tready),
    .rgb_tvalid   (rgb_tvalid),
    .rgb_tdata    (rgb_tdata),
    .rgb_tuser    (rgb_tuser),
    .rgb_tlast    (rgb_tlast)
  );

  // Statistics bus
  dms_stat_pipe u_stat_pipe (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .stat_in_data  (stat_in_data),
    .stat_in_side  (stat_in_side),
    .stat_out_data (stat_out_data),
    .stat_out_side (stat_out_side)
  );

  // Scan chains are stitched after placement
  assign scan_pix_out = '0;
  assign scan_fab_out = 1'b0;

endmodule
