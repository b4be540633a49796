// Simulation model of the kit's ICGx1_ASAP7_75t_R for the project's own checks, not a kit view
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // The latch is open while CLK is low. A clock at X with a changing enable leaves the latch
  // at X, so an unknown clock never passes as a clean one.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
