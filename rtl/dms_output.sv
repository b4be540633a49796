// Output unit: the 16-word FIFO in front of the RGB stream, the echo queue and
// the advance enable. A slot leaving the pipeline is pushed while its frame is
// open, from the slot with sof to pixel (H-1, W-1), so rows from H on are
// dropped. In an advancing cycle without a pixel the oldest echo is pushed
// instead. rgb_tready loads the output register directly; the advance enable sees
// a read only through the registered occupancy, one cycle later. Reset [0] clears the
// FIFO and the output register, reset [1] the frame window and the echo queue. pix_rst_n
// from the port also clears rgb_tvalid, rgb_tuser and rgb_tlast, so that they are low from
// the edge that samples the reset low (e0), one edge ahead of the reset copies.
module dms_output (
  input  logic        clk,
  input  logic        advance,
  input  logic [1:0]  reset,
  input  logic        pix_rst_n,
  input  logic [12:0] height,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [35:0] in_rgb,
  input  logic        echo_valid,
  input  logic [15:0] echo_data,
  input  logic [1:0]  echo_user,
  input  logic        echo_last,
  output logic        echo_release,
  output logic        frame_done,
  output logic        advance_next,
  input  logic        rgb_tready,
  output logic        rgb_tvalid,
  output logic [35:0] rgb_tdata,
  output logic [1:0]  rgb_tuser,
  output logic        rgb_tlast
);

  localparam int DEPTH = 16;
  localparam int ADMIT = 6;

  // Frame window
  logic        in_frame;
  logic [12:0] rows_left;
  logic        last_row;
  logic        keep;
  logic        pixel;
  logic        frame_end;

  assign keep = in_valid & (in_sof | in_frame);
  assign pixel = advance & keep;
  assign frame_end = pixel & in_eol & last_row;

  always_ff @(posedge clk) begin
    if (reset[1]) begin
      in_frame <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_end;
      if (pixel & in_sof) begin
        in_frame <= 1'b1;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel & in_sof) begin
      rows_left <= height - 13'd1;
      last_row <= 1'b0;
    end else if (pixel & in_eol) begin
      rows_left <= rows_left - 13'd1;
      last_row <= rows_left == 13'd1;
    end
  end

  // Both queues keep binary pointers and one-hot copies of them, which select the entries.
  // Pointers and copies load the same next values, and the reset clears those next values
  // rather than each register, so the copies reset with the pointers and the reset copy
  // gains no loads. The entry under the write pointer takes the input in every cycle and
  // keeps it when the pointer moves on. Each queue is split into slices of at most 10 bits,
  // each with its own one-hot copies, so that no select register drives more than 24 loads.

  // Echo queue: {last, user, data}
  localparam int ECHO_SLICES = 2;
  localparam int ECHO_SLICE = 10;

  logic [1:0]  echo_write_pointer;
  logic [1:0]  echo_read_pointer;
  logic [1:0]  echo_write_next;
  logic [1:0]  echo_read_next;
  logic [2:0]  echo_count;
  logic [2:0]  echo_count_next;
  logic        echo_send;
  logic [18:0] echo_in;
  logic [18:0] echo_word;

  assign echo_send = advance & ~keep & (echo_count != 3'd0);
  assign echo_count_next = reset[1] ? 3'd0 : echo_count + {2'b00, echo_valid} - {2'b00, echo_send};
  assign echo_write_next = reset[1] ? 2'd0 : echo_write_pointer + {1'b0, echo_valid};
  assign echo_read_next = reset[1] ? 2'd0 : echo_read_pointer + {1'b0, echo_send};
  assign echo_in = {echo_last, echo_user, echo_data};

  always_ff @(posedge clk) begin
    echo_write_pointer <= echo_write_next;
    echo_read_pointer <= echo_read_next;
    echo_count <= echo_count_next;
    echo_release <= echo_send & ~reset[1];
  end

  for (genvar c = 0; c < ECHO_SLICES; c++) begin : g_echo
    localparam int LOW = c * ECHO_SLICE;
    localparam int SIZE = (c == ECHO_SLICES - 1) ? 19 - LOW : ECHO_SLICE;

    logic [SIZE-1:0] entry [4];
    logic [3:0]      write_select;
    logic [3:0]      read_select;
    logic [SIZE-1:0] word;

    // a full queue writes nowhere, as its write pointer is on the oldest echo
    (* keep *) always_ff @(posedge clk) begin
      write_select <= (echo_count_next == 3'd4) ? 4'b0000 : 4'b0001 << echo_write_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      read_select <= 4'b0001 << echo_read_next;
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (write_select[i]) begin
          entry[i] <= echo_in[LOW +: SIZE];
        end
      end
    end

    always_comb begin
      word = '0;
      for (int i = 0; i < 4; i++) begin
        word = word | (entry[i] & {SIZE{read_select[i]}});
      end
    end

    assign echo_word[LOW +: SIZE] = word;
  end

  // FIFO: {last, user, data}. The admit rule keeps at least five words free, so the
  // entry under the write pointer never holds a waiting word.
  localparam int WORD = 39;
  localparam int SLICES = 4;
  localparam int SLICE = 10;

  logic [3:0]      write_pointer;
  logic [3:0]      read_pointer;
  logic [3:0]      write_next;
  logic [3:0]      read_next;
  logic [4:0]      occupancy;
  logic            push;
  logic [WORD-1:0] push_word;
  logic [WORD-1:0] head;
  logic            load;
  logic            available;
  logic            read;

  assign push = pixel | echo_send;
  assign push_word = keep ? {in_eol, 1'b0, in_sof, in_rgb}
                          : {echo_word[18:16], 20'd0, echo_word[15:0]};
  assign write_next = reset[0] ? 4'd0 : write_pointer + {3'd0, push};
  assign read_next = reset[0] ? 4'd0 : read_pointer + {3'd0, read};

  always_ff @(posedge clk) begin
    write_pointer <= write_next;
    read_pointer <= read_next;
  end

  for (genvar c = 0; c < SLICES; c++) begin : g_fifo
    localparam int LOW = c * SLICE;
    localparam int SIZE = (c == SLICES - 1) ? WORD - LOW : SLICE;

    logic [SIZE-1:0]  entry [DEPTH];
    logic [DEPTH-1:0] write_select;
    logic [DEPTH-1:0] read_select;
    logic [SIZE-1:0]  word;

    (* keep *) always_ff @(posedge clk) write_select <= DEPTH'(1) << write_next;
    (* keep *) always_ff @(posedge clk) read_select <= DEPTH'(1) << read_next;

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_select[i]) begin
          entry[i] <= push_word[LOW +: SIZE];
        end
      end
    end

    always_comb begin
      word = '0;
      for (int i = 0; i < DEPTH; i++) begin
        word = word | (entry[i] & {SIZE{read_select[i]}});
      end
    end

    assign head[LOW +: SIZE] = word;
  end

  // Output register. It also loads while empty, so a word never waits for rgb_tready.
  assign load = rgb_tready | ~rgb_tvalid;
  assign available = occupancy != 5'd0;
  assign read = load & available;

  always_ff @(posedge clk) begin
    if (reset[0]) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {4'd0, push} - {4'd0, read};
    end
  end

  always_ff @(posedge clk) begin
    if (reset[0] | ~pix_rst_n) begin
      rgb_tvalid <= 1'b0;
    end else if (load) begin
      rgb_tvalid <= available;
    end
  end

  // rgb_tuser and rgb_tlast load low when no word is available, so they are never unknown
  // after a reset and stay low while rgb_tvalid is low
  always_ff @(posedge clk) begin
    if (reset[0] | ~pix_rst_n) begin
      {rgb_tlast, rgb_tuser} <= '0;
    end else if (load) begin
      {rgb_tlast, rgb_tuser} <= head[WORD-1:36] & {3{available}};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rgb_tdata <= head[35:0];
    end
  end

  // Admit slots while at least ADMIT words are free after this edge. The occupancy
  // register holds the reads of earlier edges only, so rgb_tready reaches the advance
  // enable through a register.
  assign advance_next = occupancy + {4'd0, push} <= 5'(DEPTH - ADMIT);

endmodule
