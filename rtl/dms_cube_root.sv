// Sixteen-segment cube root of a 12-bit value, scaled so that 4095 maps to 4095.
// We left-align the offset into a segment to 9 bits, so every segment ends in
// the same product shift: (rise * offset * 2^(9-n) + 256) >> 9 equals the
// segment's own (rise * offset + 2^(n-1)) >> n exactly. Latency is 3 cycles.
module dms_cube_root (
  input  logic        clk,
  input  logic        stage_enable,
  input  logic        scan_en,
  input  logic [11:0] in_value,
  output logic [11:0] out_root
);

  logic stage_clk;

  dms_clock_gate u_gate_root (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(stage_clk));

  // Segment start values and slopes
  localparam logic [11:0] BASE [16] = '{
    12'd0, 12'd512, 12'd645, 12'd813, 12'd1024, 12'd1290, 12'd1477, 12'd1625,
    12'd1860, 12'd2048, 12'd2580, 12'd2953, 12'd3250, 12'd3501, 12'd3721, 12'd3917
  };
  localparam logic [9:0] RISE [16] = '{
    10'd512, 10'd133, 10'd168, 10'd211, 10'd266, 10'd187, 10'd148, 10'd235,
    10'd188, 10'd532, 10'd373, 10'd297, 10'd251, 10'd220, 10'd196, 10'd178
  };

  // Segment and aligned offset from the leading one
  logic upper;
  logic [5:0] lead;
  logic [3:0] segment;
  logic [8:0] offset;

  assign upper = in_value[11:9] != 3'd0;
  assign lead[5] = !upper && in_value[8];
  assign lead[4] = !upper && in_value[8:7] == 2'b01;
  assign lead[3] = !upper && in_value[8:6] == 3'b001;
  assign lead[2] = !upper && in_value[8:5] == 4'b0001;
  assign lead[1] = !upper && in_value[8:4] == 5'b00001;
  assign lead[0] = !upper && in_value[8:4] == 5'b00000;

  assign segment = ({4{upper}} & {1'b1, in_value[11:9]})
                 | ({4{lead[5]}} & (4'd7 + {3'd0, in_value[7]}))
                 | ({4{lead[4]}} & (4'd5 + {3'd0, in_value[6]}))
                 | ({4{lead[3]}} & 4'd4)
                 | ({4{lead[2]}} & 4'd3)
                 | ({4{lead[1]}} & 4'd2)
                 | ({4{lead[0]}} & {3'd0, in_value[3]});

  assign offset = ({9{upper}} & in_value[8:0])
                | ({9{lead[5]}} & {in_value[6:0], 2'b00})
                | ({9{lead[4] || lead[3]}} & {in_value[5:0], 3'b000})
                | ({9{lead[2]}} & {in_value[4:0], 4'b0000})
                | ({9{lead[1]}} & {in_value[3:0], 5'b00000})
                | ({9{lead[0]}} & {in_value[2:0], 6'b000000});

  logic [3:0] segment_1;
  logic [9:0] rise_1;
  logic [8:0] offset_1;

  always_ff @(posedge stage_clk) begin
    segment_1 <= segment;
    rise_1 <= RISE[segment];
    offset_1 <= offset;
  end

  // Product; bits below 8 never reach the result
  logic [18:0] product;
  logic [3:0] segment_2;
  logic [10:0] product_2;

  assign product = rise_1 * offset_1;

  always_ff @(posedge stage_clk) begin
    segment_2 <= segment_1;
    product_2 <= product[18:8];
  end

  // Segment start value plus the rounded product
  always_ff @(posedge stage_clk) begin
    out_root <= BASE[segment_2] + {2'b00, product_2[10:1]} + {11'd0, product_2[0]};
  end

endmodule
