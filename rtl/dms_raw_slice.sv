// Register slice between the raw stream port and the input unit's framing logic. The port
// pins load registers only, and raw_tready is a register. A word waits in the output entry
// until the input unit takes it, and a word that arrives while the output entry is held goes
// to the spare entry, with raw_tready low until the spare has moved on. After a word that can
// stop the unit (a row end, a configuration word, a frame start) and after the last two
// pixels of a frame, raw_tready stays low until the unit has taken the word and is ready
// again, so that no word taken at the port waits in the slice through a gap, a flush or a
// full echo queue. raw_tready takes pix_rst_n from the port as well as the reset copy, so it
// is low from the edge that samples the reset low (e0), one edge ahead of the copy.
module dms_raw_slice (
  input  logic        clk,
  input  logic        reset,
  input  logic        pix_rst_n,
  input  logic [15:0] raw_tdata,
  input  logic [1:0]  raw_tuser,
  input  logic        raw_tlast,
  input  logic        raw_tvalid,
  output logic        raw_tready,
  input  logic        frame_ending,
  output logic [15:0] out_tdata,
  output logic [1:0]  out_tuser,
  output logic        out_tlast,
  output logic        out_tvalid,
  input  logic        out_tready
);

  logic        take;
  logic        load;
  logic        spare_valid;
  logic        spare_next;
  logic [18:0] spare_word;
  logic        boundary;
  logic        boundary_next;
  logic        ready_next;
  logic        open_next;
  logic [1:0]  spare_open;
  logic [1:0]  spare_select;

  assign take = raw_tvalid & raw_tready;

  // output entry free after this edge
  assign load = ~out_tvalid | out_tready;

  assign spare_next = ~reset & ~load & (spare_valid | take);

  // A stopping word has passed on once the slice is empty and the unit ready.
  assign boundary_next = ~reset & ((take & (raw_tlast | (|raw_tuser) | frame_ending))
                                   | (boundary & (out_tvalid | ~out_tready)));

  assign ready_next = ~reset & ~spare_next & ~boundary_next;

  // No word is taken at the edge after e0, while the reset copy is still on its way.
  assign open_next = ready_next & pix_rst_n;

  // Output entry
  always_ff @(posedge clk) begin
    if (reset) begin
      out_tvalid <= 1'b0;
    end else if (load) begin
      out_tvalid <= spare_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_tdata[9:0] <= spare_select[0] ? spare_word[9:0] : raw_tdata[9:0];
      {out_tlast, out_tuser, out_tdata[15:10]} <= spare_select[1] ? spare_word[18:10]
                                                                  : {raw_tlast, raw_tuser, raw_tdata[15:10]};
    end
  end

  // The spare entry copies the port in every cycle while it is empty, rather than on a
  // transfer, so that raw_tvalid does not reach its 19 load enables.
  always_ff @(posedge clk) begin
    if (spare_open[0]) begin
      spare_word[9:0] <= raw_tdata[9:0];
    end
    if (spare_open[1]) begin
      spare_word[18:10] <= {raw_tlast, raw_tuser, raw_tdata[15:10]};
    end
  end

  always_ff @(posedge clk) boundary <= boundary_next;

  // Copies that keep raw_tready and spare_valid within 32 loads. Each scan flop reaches its
  // enable or select through about two gates, so each copy serves about ten registers: the
  // two bits of spare_open enable the spare registers in place of raw_tready (10 and 9), and
  // the two bits of spare_select steer the output registers in place of spare_valid (10 and
  // 9). Each copy equals its original in every cycle, and synthesis would merge the copies
  // into one register unless every one is kept.
  (* keep *) always_ff @(posedge clk) raw_tready <= open_next;
  (* keep *) always_ff @(posedge clk) spare_open[0] <= open_next;
  (* keep *) always_ff @(posedge clk) spare_open[1] <= open_next;
  (* keep *) always_ff @(posedge clk) spare_valid <= spare_next;
  (* keep *) always_ff @(posedge clk) spare_select[0] <= spare_next;
  (* keep *) always_ff @(posedge clk) spare_select[1] <= spare_next;

endmodule
