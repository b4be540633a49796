// Self-checking top-level testbench of Biebrza-DMS
module biebrza_dms_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The bench sees CLEANUP_PASSES only through the interface, so it keeps its own copy.
  localparam int PASSES = 1;
  localparam int BORDER = 4 + PASSES;
  localparam int SLACK = 56;
  localparam int SCAN_CHAINS = 27;
  localparam int MAX_WORDS = 16383;
  localparam int MAX_PIXELS = 16383;
  localparam int MAX_ECHOES = 255;
  localparam int QUIET = 100;

  // ports
  logic         pix_clk = 1'b0;
  logic         pix_rst_n = 1'b1;
  logic [15:0]  raw_tdata = '0;
  logic [1:0]   raw_tuser = '0;
  logic         raw_tlast = 1'b0;
  logic         raw_tvalid = 1'b0;
  wire          raw_tready;
  wire  [35:0]  rgb_tdata;
  wire  [1:0]   rgb_tuser;
  wire          rgb_tlast;
  wire          rgb_tvalid;
  logic         rgb_tready = 1'b0;
  logic         fab_clk = 1'b0;
  wire          fab_rst_n;
  wire  [255:0] stat_in_data;
  wire  [31:0]  stat_in_side;
  wire  [255:0] stat_out_data;
  wire  [31:0]  stat_out_side;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_pix_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_pix_out;
  logic         scan_fab_in = 1'b0;
  wire          scan_fab_out;

  biebrza_dms dut (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .raw_tdata    (raw_tdata),
    .raw_tuser    (raw_tuser),
    .raw_tlast    (raw_tlast),
    .raw_tvalid   (raw_tvalid),
    .raw_tready   (raw_tready),
    .rgb_tdata    (rgb_tdata),
    .rgb_tuser    (rgb_tuser),
    .rgb_tlast    (rgb_tlast),
    .rgb_tvalid   (rgb_tvalid),
    .rgb_tready   (rgb_tready),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .stat_in_data (stat_in_data),
    .stat_in_side (stat_in_side),
    .stat_out_data(stat_out_data),
    .stat_out_side(stat_out_side),
    .scan_en      (scan_en),
    .scan_pix_in  (scan_pix_in),
    .scan_pix_out (scan_pix_out),
    .scan_fab_in  (scan_fab_in),
    .scan_fab_out (scan_fab_out)
  );

  // statistics bus
  int unsigned seed = 1;
  int          fab_reset_request = 0;
  int          fab_reset_cycles = 0;
  int          fab_resets_done;
  int          stat_compared;
  bit          stat_failed;

  biebrza_dms_tb_stat stat (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .stat_in_data (stat_in_data),
    .stat_in_side (stat_in_side),
    .stat_out_data(stat_out_data),
    .stat_out_side(stat_out_side),
    .seed         (seed),
    .reset_request(fab_reset_request),
    .reset_cycles (fab_reset_cycles),
    .resets_done  (fab_resets_done),
    .compared     (stat_compared),
    .failed       (stat_failed)
  );

  // clocks
  real   period_ns = 1.0;
  string test = "";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) pix_clk = ~pix_clk;
  end

  // fab_clk is offset so that its edges never meet those of pix_clk
  initial begin
    #0.37;
    forever #0.5 fab_clk = ~fab_clk;
  end

  // stimulus and expected streams of the current segment
  logic [31:0] raw_words [0:MAX_WORDS];
  logic [38:0] expected_pixels [0:MAX_PIXELS];
  logic [59:0] expected_echoes [0:MAX_ECHOES];
  int          word_count = 0;
  int          pixel_count = 0;
  int          echo_count = 0;
  string       segment_name = "";

  // edge that took each input pixel, and the edge by which it must leave
  int          taken_edge [0:MAX_PIXELS];
  int          deadline [0:MAX_PIXELS];

  // run options
  bit          check_latency = 1'b0;
  bit          check_rows = 1'b0;
  bit          steady_sink = 1'b0;
  bit          random_ready = 1'b0;
  bit          random_idles = 1'b0;
  int          watchdog = 0;

  bit          failed = 1'b0;
  int unsigned edges = 0;
  int unsigned random_state = 32'h2545_F491;

  // source
  bit          source_active = 1'b0;
  int          source_index = 0;
  int          source_idle = 0;
  bit          source_offer = 1'b0;
  bit          source_poison = 1'b0;
  int          configs_taken = 0;
  int          pixels_taken = 0;
  int          line_period = 0;
  int          events = 0;
  int          row_end_in = -1000;
  bit          row_continues = 1'b0;
  int          raw_hold_left = 0;
  int          refused = 0;
  int          refused_run = 0;
  int          refused_most = 0;

  // raw port, as the register slice behind it shows there
  bit          port_known = 1'b0;
  bit          ready_before = 1'b0;
  int          take_edge = -1000;
  int          out_edge = -1000;
  int          stop_edge = -1000;
  int          config_edge = -1000;
  bit          last_take_stops = 1'b0;
  int          starts_taken = 0;
  int          endings_taken = 0;
  int          second_last_closes = 0;
  int          first_held = 0;
  int          fabric_first_offers = 0;
  int          fabric_first_takes = 0;
  int          misses = 0;

  // sink
  bit          sink_active = 1'b0;
  int          pixels_out = 0;
  int          echoes_out = 0;
  int          frame_index = -1;
  int          row_index = 0;
  int          column_index = 0;
  int          ready_low = 0;
  bit          ready_held_low = 1'b0;
  bit          held = 1'b0;
  logic [38:0] held_word = '0;
  int          row_end_out = -1;
  int          line_cycles = 0;
  int          line_row = 0;
  int          latency_cycles = 0;
  int          segment_latency = 0;

  // pixel reset, with e0 the first edge that samples pix_rst_n low and er the first that samples it high
  typedef enum {OFFER_NONE, OFFER_POISON, OFFER_NEXT} reset_offer_t;
  int           reset_left = 0;
  int           reset_cycles = 0;
  bit           reset_busy = 1'b0;
  reset_offer_t reset_offer = OFFER_NONE;
  logic [2:0]   reset_mark = '0;
  bit           reset_under = 1'b0;
  bit           ready_at_e0 = 1'b0;
  bit           sink_hold = 1'b0;
  int           reset_e0 = -1;
  int           reset_er = -1;
  bit           next_waiting = 1'b0;
  int           next_offers = 0;
  int           under_resets = 0;
  string        reset_next_name = "";
  int           reset_next_segment = 0;
  int           poison_index = 0;
  int           poison_taken = 0;
  logic [18:0]  poison [0:1];

  initial begin
    // Offered at e0 and e1 of some resets. A height word (H = 9) or a frame start that survived
    // the reset would corrupt the stream after it.
    poison[0] = {1'b0, 2'b10, 3'd1, 13'd9};
    poison[1] = {1'b0, 2'b01, 16'h0ABC};
  end

  // reporting

  // The failing process stops here, so nothing after it can print a pass.
  task automatic fail(string message);
    failed = 1'b1;
    $display("at pix_clk edge %0d (%s, pixels out %0d of %0d, echoes out %0d of %0d, words in %0d of %0d)",
             edges, segment_name, pixels_out, pixel_count, echoes_out, echo_count, source_index, word_count);
    $display("BENCH FAIL %s", message);
    $finish;
    forever @(negedge pix_clk);
  endtask

  // A check that records its failure and lets the run go on, so that one run shows every case
  // that misses. The run still ends in BENCH FAIL.
  task automatic miss(string message);
    misses++;
    if (misses <= 20)
      $display("at pix_clk edge %0d (%s, pixels out %0d of %0d, words in %0d of %0d): MISS %s", edges, segment_name,
               pixels_out, pixel_count, source_index, word_count, message);
  endtask

  // The slice closes the port behind a row end, a configuration word, any frame start and the
  // last two pixels of a frame's last row. The second-to-last closes it only when it was taken
  // into an empty slice, which with rgb_tready high means that the edge before took no word.
  function automatic bit closes_port(logic [31:0] word, int ending, bit into_empty);
    if (word[18] || word[17] || word[16]) return 1'b1;
    if (!word[30]) return 1'b0;
    return ending > 1 || into_empty;
  endfunction

  function automatic string show_word(logic [38:0] word);
    return $sformatf("R %03h G %03h B %03h tuser %b tlast %b", word[35:24], word[23:12], word[11:0], word[37:36],
                     word[38]);
  endfunction

  // pix_clk edge 'number' named after the pixel reset that covers it
  function automatic string reset_edge_name(int number);
    if (number == reset_e0 + 1) return "e1";
    if (reset_er >= 0 && number == reset_er + 1) return "er + 1";
    return $sformatf("e1 + %0d", number - reset_e0 - 1);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // case files

  task automatic load_segment(string name, int segment);
    string stem;
    stem = $sformatf("tests/cases/%s_%0d", name, segment);
    segment_name = $sformatf("%s segment %0d", name, segment);
    raw_words[0] = '1;
    expected_pixels[0] = '1;
    expected_echoes[0] = '1;
    $readmemh({stem, "_in.hex"}, raw_words);
    $readmemh({stem, "_pix.hex"}, expected_pixels);
    $readmemh({stem, "_echo.hex"}, expected_echoes);
    if (raw_words[0] == 0 || raw_words[0] > 32'(MAX_WORDS) || expected_pixels[0] > 39'(MAX_PIXELS) ||
        expected_echoes[0] > 60'(MAX_ECHOES))
      fail($sformatf("case files %s_* missing or too large", stem));
    word_count = int'(raw_words[0]);
    pixel_count = int'(expected_pixels[0]);
    echo_count = int'(expected_echoes[0]);

    source_active = 1'b1;
    source_index = 0;
    source_offer = 1'b0;
    configs_taken = 0;
    pixels_taken = 0;
    starts_taken = 0;
    endings_taken = 0;
    line_period = 0;
    row_end_in = -1000;
    row_continues = 1'b0;
    events = 0;
    start_word();

    sink_active = 1'b1;
    pixels_out = 0;
    echoes_out = 0;
    frame_index = -1;
    row_index = 0;
    column_index = 0;
    held = 1'b0;
    row_end_out = -1;
    segment_latency = 0;
  endtask

  // source

  function automatic logic [31:0] raw_word(int index);
    return raw_words[index + 1];
  endfunction

  // The source's line period of the frame starting at word 'first': its first row plus the
  // gap before the second row, and never less than the 4 + P border slots.
  function automatic int frame_period(int first);
    int index;
    int width;
    int gap;
    index = first;
    width = 0;
    while (index < word_count) begin
      if (!raw_word(index)[17]) begin
        width++;
        if (raw_word(index)[18]) break;
      end
      index++;
    end
    gap = index + 1 < word_count ? int'(raw_word(index + 1)[29:20]) : 0;
    return width + (gap > BORDER ? gap : BORDER);
  endfunction

  function automatic void start_word();
    logic [31:0] word;
    if (source_index >= word_count) return;
    word = raw_word(source_index);
    source_idle = int'(word[29:20]);
    if (random_idles && next_random() % 5 == 0) source_idle += 1 + int'(next_random() % 6);
    if (word[31]) events++;
  endfunction

  task automatic check_drain(logic [31:0] word);
    logic [59:0] echo;
    echo = expected_echoes[configs_taken + 1];
    if (echoes_out != configs_taken || pixels_out != int'(echo[39:20]))
      fail($sformatf("output not drained before configuration word %04h: %0d of %0d pixels and %0d of %0d echoes out",
                     word[15:0], pixels_out, echo[39:20], echoes_out, configs_taken));
  endtask

  // Chooses the raw word for the next edge and returns whether it will be taken there.
  task automatic drive_source(output bit taken, output logic [18:0] word);
    int target;
    target = int'(edges) + 1;
    word = '0;
    if (reset_busy) begin
      if (reset_offer == OFFER_POISON && (target == reset_e0 || target == reset_e0 + 1)) begin
        if (!source_offer) begin
          source_offer = 1'b1;
          source_poison = 1'b1;
        end
      end else if (reset_offer == OFFER_NEXT && target == reset_e0 + 1) begin
        source_offer = 1'b1;
        source_poison = 1'b0;
        next_waiting = 1'b1;
      end else if (reset_er < 0 || target <= reset_er) begin
        if (reset_offer != OFFER_NEXT || target == reset_e0) source_offer = 1'b0;
      end else begin
        if (source_poison) source_offer = 1'b0;
        reset_busy = 1'b0;
      end
    end
    if (!reset_busy && source_active && !source_offer && source_index < word_count) begin
      if (source_idle > 0) begin
        source_idle--;
      end else begin
        if (raw_word(source_index)[19]) check_drain(raw_word(source_index));
        source_offer = 1'b1;
        source_poison = 1'b0;
      end
    end
    if (source_offer) word = source_poison ? poison[poison_index] : raw_word(source_index)[18:0];
    raw_tvalid = source_offer;
    raw_tdata = word[15:0];
    raw_tuser = word[17:16];
    raw_tlast = word[18];
    taken = source_offer && raw_tready;
  endtask

  task automatic take_source(logic [18:0] word);
    int target;
    bit into_empty;
    target = int'(edges) + 1;
    source_offer = 1'b0;
    into_empty = (check_rows || steady_sink) && take_edge != target - 1;
    take_edge = target;
    if (source_poison) begin
      last_take_stops = word[18] || word[17] || word[16];
    end else begin
      if (word[17:16] == 2'b01) endings_taken = 0;
      if (raw_word(source_index)[30]) endings_taken++;
      last_take_stops = closes_port(raw_word(source_index), endings_taken, into_empty);
      if (raw_word(source_index)[30] && endings_taken == 1 && into_empty) second_last_closes++;
    end
    if (last_take_stops) stop_edge = target;
    if (word[17]) config_edge = target;
    if (source_poison) begin
      poison_taken++;
      if (poison_index == 0) poison_index = 1;
      return;
    end
    if (reset_busy) begin
      source_index++;
      return;
    end
    if (word[17]) begin
      configs_taken++;
    end else begin
      if (word[16]) begin
        line_period = frame_period(source_index);
        starts_taken++;
      end
      if (pixels_taken < MAX_PIXELS) begin
        taken_edge[pixels_taken] = target;
        deadline[pixels_taken] = target + BORDER * line_period + SLACK;
      end
      pixels_taken++;
      if (word[18]) begin
        row_end_in = target;
        row_continues = source_index + 1 < word_count && raw_word(source_index + 1)[17:16] == 2'b00;
      end
    end
    if (raw_hold_left > 0) fail($sformatf("raw word %05h taken while the flush must hold raw_tready low", word));
    source_index++;
    start_word();
  endtask

  // sink

  task automatic take_pixel(logic [38:0] word, int target);
    logic [38:0] expected;
    int          latency;
    if (pixels_out >= pixel_count) fail($sformatf("pixel beyond the expected stream: %s", show_word(word)));
    expected = expected_pixels[pixels_out + 1];
    if (expected[36]) begin
      frame_index++;
      row_index = 0;
      column_index = 0;
      row_end_out = -1;
    end
    if (word !== expected) begin
      $display("pixel mismatch in frame %0d, row %0d, column %0d", frame_index, row_index, column_index);
      $display("  expected %s", show_word(expected));
      $display("  got      %s", show_word(word));
      fail("pixel mismatch");
    end
    if (echoes_out < echo_count && int'(expected_echoes[echoes_out + 1][59:40]) < pixels_out + 1)
      fail($sformatf("echo %04h must precede pixel %0d of the stream", expected_echoes[echoes_out + 1][15:0],
                     pixels_out));
    if (check_latency) begin
      if (pixels_out >= pixels_taken) fail($sformatf("pixel %0d left before it was taken", pixels_out));
      latency = target - taken_edge[pixels_out];
      if (latency > latency_cycles) latency_cycles = latency;
      if (latency > segment_latency) segment_latency = latency;
      if (target > deadline[pixels_out])
        miss($sformatf("frame %0d row %0d column %0d left %0d cycles after it was taken at the port, bound %0d",
                       frame_index, row_index, column_index, latency, deadline[pixels_out] - taken_edge[pixels_out]));
    end
    out_edge = target;
    if (expected[38]) begin
      if (row_end_out >= 0 && target - row_end_out > line_cycles) begin
        line_cycles = target - row_end_out;
        line_row = row_index;
      end
      row_end_out = target;
      row_index++;
      column_index = 0;
    end else begin
      column_index++;
    end
    pixels_out++;
  endtask

  task automatic take_echo(logic [38:0] word);
    logic [59:0] expected;
    if (echoes_out >= echo_count) fail($sformatf("echo beyond the expected stream: tdata %09h tuser %b tlast %b",
                                                word[35:0], word[37:36], word[38]));
    expected = expected_echoes[echoes_out + 1];
    if (word !== {expected[18:16], 20'h0, expected[15:0]}) begin
      $display("echo %0d mismatch", echoes_out);
      $display("  expected tdata %09h tuser %b tlast %b", {20'h0, expected[15:0]}, expected[17:16], expected[18]);
      $display("  got      tdata %09h tuser %b tlast %b", word[35:0], word[37:36], word[38]);
      fail("echo mismatch");
    end
    if (pixels_out < int'(expected[39:20]) || pixels_out > int'(expected[59:40]))
      fail($sformatf("echo %04h after %0d pixels, allowed %0d to %0d", expected[15:0], pixels_out, expected[39:20],
                     expected[59:40]));
    echoes_out++;
  endtask

  task automatic drive_sink(input bit exempt);
    logic [38:0] word;
    bit          ready;
    word = {rgb_tlast, rgb_tuser, rgb_tdata};

    // a word not yet taken must stay unchanged
    if (sink_active && held && !exempt) begin
      if (!rgb_tvalid) fail($sformatf("rgb_tvalid fell before the transfer of %s", show_word(held_word)));
      if (word !== held_word)
        fail($sformatf("rgb word changed before its transfer: %s, then %s", show_word(held_word), show_word(word)));
    end

    if (reset_under && int'(edges) + 1 == reset_e0 + 1) begin
      ready = 1'b1;
    end else if (!sink_active || ready_held_low || sink_hold) begin
      ready = 1'b0;
    end else if (ready_low > 0) begin
      ready = 1'b0;
      ready_low--;
    end else if (random_ready) begin
      if (next_random() % 1000 < 3) begin
        ready_low = 20 + int'(next_random() % 150);
        ready = 1'b0;
      end else begin
        ready = next_random() % 4 != 0;
      end
    end else begin
      ready = 1'b1;
    end
    rgb_tready = ready;

    held = sink_active && rgb_tvalid && !ready;
    held_word = word;
    if (sink_active && rgb_tvalid && ready) begin
      if (reset_e0 >= 0 && int'(edges) + 1 == reset_e0 + 1) fail("RGB transfer at edge e1 of a pixel reset");
      if (rgb_tuser[1]) take_echo(word);
      else take_pixel(word, int'(edges) + 1);
    end
  endtask

  // one pixel clock cycle

  // Everything happens at the falling edge. The outputs seen here are those after rising edge
  // 'edges', and the inputs set here are sampled at rising edge 'edges' + 1.
  task automatic tick();
    bit          taken;
    bit          exempt;
    bit          in_reset;
    int          after;
    logic [18:0] word;
    @(negedge pix_clk);
    edges++;
    if (watchdog > 0 && int'(edges) > watchdog) fail("watchdog: the run did not finish in time");

    // pixel reset table, with both ports closed at edges e1 to er + 1
    exempt = 1'b0;
    if (reset_e0 >= 0 && int'(edges) >= reset_e0 && (reset_er < 0 || int'(edges) <= reset_er)) begin
      exempt = 1'b1;
      if (raw_tready !== 1'b0)
        fail($sformatf("raw_tready high at edge %s of a pixel reset", reset_edge_name(int'(edges) + 1)));
      if ({rgb_tvalid, rgb_tuser, rgb_tlast} !== 4'b0)
        fail($sformatf("rgb_tvalid %b, rgb_tuser %b and rgb_tlast %b at edge %s of a pixel reset", rgb_tvalid,
                       rgb_tuser, rgb_tlast, reset_edge_name(int'(edges) + 1)));
    end
    if (reset_er >= 0 && int'(edges) == reset_er + 1) begin
      exempt = 1'b1;
      if (raw_tready !== 1'b1) fail("raw_tready low at edge er + 2, the first edge that may take a word after reset");
    end
    if (reset_e0 >= 0 && int'(edges) == reset_e0 && reset_next_name != "") begin
      load_segment(reset_next_name, reset_next_segment);
      reset_next_name = "";
    end

    // Outside a pixel reset, which here starts at e0, raw_tready falls only at an edge that took a
    // word, and it is low at the two edges after a word that closes the port. The reset drops a
    // word taken at e0.
    in_reset = reset_e0 >= 0 && int'(edges) >= reset_e0 && (reset_er < 0 || int'(edges) <= reset_er + 1);
    if (reset_e0 >= 0 && int'(edges) == reset_e0) begin
      stop_edge = -1000;
      config_edge = -1000;
    end
    if (port_known && !in_reset) begin
      if (ready_before && raw_tready !== 1'b1 && take_edge != int'(edges))
        fail("raw_tready fell after an edge that took no word");
      if (raw_tready !== 1'b0 && (int'(edges) == stop_edge || int'(edges) == stop_edge + 1))
        miss($sformatf("raw_tready high at edge %0d after a word that closes the port",
                       int'(edges) + 1 - stop_edge));
    end
    if (reset_er >= 0 && int'(edges) == reset_er + 1) port_known = 1'b1;
    ready_before = raw_tready === 1'b1;

    // A reset with a mark waits for a word with those bits of {rgb_tlast, rgb_tuser} on the RGB
    // port, holds it there with rgb_tready low until raw_tready is high too, and then starts.
    sink_hold = 1'b0;
    if (reset_mark != '0 && rgb_tvalid === 1'b1 && ({rgb_tlast, rgb_tuser} & reset_mark) == reset_mark) begin
      sink_hold = 1'b1;
      if (raw_tready === 1'b1) begin
        reset_left = reset_cycles;
        reset_busy = 1'b1;
        reset_mark = '0;
        reset_under = 1'b1;
        under_resets++;
      end
    end

    // pixel reset for the next edge
    if (reset_left > 0) begin
      if (pix_rst_n) begin
        reset_e0 = int'(edges) + 1;
        reset_er = -1;
        ready_at_e0 = raw_tready === 1'b1;
      end
      pix_rst_n = 1'b0;
      reset_left--;
    end else if (!pix_rst_n) begin
      pix_rst_n = 1'b1;
      reset_er = int'(edges) + 1;
    end

    drive_sink(exempt);

    // Rows run at full rate, apart from the border slots after each row and two cycles after each
    // other word that closes the port. The unit takes a row end one edge after the port and is
    // ready again 4 + P slots later. The port opens one edge after that, so it is closed at edges
    // 1 to 4 + P + 2 after the row end.
    if (check_rows && source_active && !reset_busy) begin
      after = int'(edges) + 1 - row_end_in;
      if (after >= 1 && after <= BORDER + 2 && raw_tready !== 1'b0)
        fail($sformatf("raw_tready high at edge %0d after a row end, inside the %0d border slots", after, BORDER));
      if (row_continues && after == BORDER + 3 && raw_tready !== 1'b1)
        fail($sformatf("raw_tready still low at edge %0d after a row end", after));
      if (int'(edges) + 1 == config_edge + 3 && configs_taken - echoes_out <= 3 && raw_tready !== 1'b1)
        fail("raw_tready still low at edge 3 after a configuration word, with room in the echo queue");
    end

    drive_source(taken, word);
    if (check_rows && source_offer && !taken && !source_poison && !word[17] && !word[16] &&
        int'(edges) + 1 > row_end_in + BORDER + 2 && int'(edges) + 1 > stop_edge + 2)
      fail("raw_tready low for a pixel inside a row with rgb_tready high");
    if (reset_e0 >= 0 && int'(edges) + 1 == reset_e0 + 1 && taken) fail("raw word taken at edge e1 of a pixel reset");
    if (reset_er >= 0 && int'(edges) + 1 == reset_er + 1 && source_offer && !source_poison) begin
      if (taken) fail("raw word taken at edge er + 1 of a pixel reset");
      first_held++;
    end
    if (next_waiting && taken) begin
      next_waiting = 1'b0;
      if (ready_at_e0 && int'(edges) + 1 == reset_er + 2) next_offers++;
    end
    if (source_offer && !taken && word[17]) begin
      refused++;
      refused_run++;
      if (refused_run > refused_most) refused_most = refused_run;
    end else begin
      refused_run = 0;
    end
    if (taken) take_source(word);
    if (raw_hold_left > 0) raw_hold_left--;
  endtask

  // run steps

  // 'offer' says what the source offers at e0 and e1, and a nonzero 'mark' makes the reset wait
  // for a word with those bits of {rgb_tlast, rgb_tuser} on the RGB port.
  task automatic pixel_reset(int cycles, reset_offer_t offer, logic [2:0] mark, string next_name, int next_segment);
    logic [38:0] under_word;
    reset_cycles = cycles;
    reset_offer = offer;
    reset_mark = mark;
    reset_under = 1'b0;
    reset_next_name = next_name;
    reset_next_segment = next_segment;
    poison_index = 0;
    poison_taken = 0;
    reset_e0 = -1;
    reset_er = -1;
    if (mark == '0) begin
      reset_left = cycles;
      reset_busy = 1'b1;
    end
    while (reset_e0 < 0) tick();
    under_word = held_word;
    while (reset_er < 0 || int'(edges) < reset_er + 2) tick();
    case (offer)
      OFFER_POISON: $display("pixel reset of %0d cycles at edge %0d, %0d words taken at e0", cycles, reset_e0,
                             poison_taken);
      OFFER_NEXT:   $display("pixel reset of %0d cycles at edge %0d, the next word offered from e1", cycles, reset_e0);
      default:      $display("pixel reset of %0d cycles at edge %0d", cycles, reset_e0);
    endcase
    if (reset_under) $display("  under %s, rgb_tready low at e0 and high at e1", show_word(under_word));
  endtask

  task automatic wait_event(int count);
    while (events < count) tick();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // Runs the segment to its end, then watches a quiet output for a while.
  task automatic finish_segment();
    while (source_index < word_count || pixels_out < pixel_count || echoes_out < echo_count) tick();
    repeat (QUIET) tick();
    if (rgb_tvalid !== 1'b0) fail("rgb_tvalid high after the end of the expected stream");
    if (raw_tready !== 1'b1) fail("raw_tready low with the engine idle");
    $display("%s: %0d words in, %0d pixels and %0d echoes out", segment_name, word_count, pixels_out, echoes_out);
    if (check_latency) $display("%s: largest latency %0d cycles", segment_name, segment_latency);
  endtask

  task automatic start(string name, int limit);
    watchdog = limit;
    pixel_reset(4, OFFER_NONE, '0, name, 0);
  endtask

  // each reset alone

  int          raw_first_accesses = 0;
  int          fabric_first_accesses = 0;
  int          fabric_reset_moves = 0;

  // Started after the run's first reset, which takes both domains at once. It looks a quarter
  // cycle ahead of each rising edge, where the bench's inputs and the outputs of a netlist have
  // settled, and counts the transfers of rising edge 'edges' + 1.
  task automatic watch_pixel_side();
    forever begin
      @(negedge pix_clk);
      #(period_ns / 4.0);
      if (!pix_rst_n && !fab_rst_n) fail("pix_rst_n and fab_rst_n low together");
      if (reset_er >= 0 && int'(edges) + 1 == reset_er + 2 && raw_tvalid && raw_tready) raw_first_accesses++;
      if (!fab_rst_n && ((raw_tvalid && raw_tready) || (rgb_tvalid && rgb_tready))) fabric_reset_moves++;
    end
  endtask

  // The word that edge er + 1 samples on stat_in is the first to leave, after edge er + 2.
  task automatic watch_fabric_side();
    logic         was_low;
    logic [287:0] first_word;
    was_low = 1'b0;
    forever begin
      @(posedge fab_clk);
      if (!was_low || !fab_rst_n) begin
        was_low = !fab_rst_n;
        continue;
      end
      was_low = 1'b0;

      @(posedge fab_clk);
      first_word = {stat_in_side, stat_in_data};
      @(negedge fab_clk);
      if ({stat_out_side, stat_out_data} !== '0) fail("stat_out not zero after edge er + 1 of a fabric reset");
      @(negedge fab_clk);
      if ({stat_out_side, stat_out_data} !== first_word)
        fail("stat_in of edge er + 1 not at stat_out after edge er + 2 of a fabric reset");
      fabric_first_accesses++;
    end
  endtask

  // runs

  task automatic run_workload();
    check_latency = 1'b1;
    check_rows = 1'b1;
    start("workload", 16000);
    finish_segment();
    $display("FIGURE line_cycles %0d", line_cycles);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    $display("FIGURE cleanup_passes %0d", PASSES);
    if (line_cycles > 528)
      fail($sformatf("output rows %0d and %0d are %0d cycles apart, more than 528", line_row - 1, line_row, line_cycles));
  endtask

  task automatic run_backpressure();
    random_ready = 1'b1;
    random_idles = 1'b1;
    start("backpressure", 20000);

    // rgb_tready dropped as a flush starts, so the configuration word waits it out
    wait_event(1);
    ready_low = 300;
    raw_hold_left = 300;

    // rgb_tready dropped while an echo waits for room in a full FIFO
    wait_event(2);
    wait_cycles(2);
    ready_low = 200;
    finish_segment();
  endtask

  task automatic run_stripe32();
    check_latency = 1'b1;
    check_rows = 1'b1;
    start("stripe32", 40000);
    finish_segment();
    $display("largest latency %0d cycles", latency_cycles);
  endtask

  task automatic run_frame_idle();
    check_latency = 1'b1;
    check_rows = 1'b1;
    start("frame_idle", 6000);
    finish_segment();
  endtask

  task automatic run_config();
    start("config", 12000);
    wait_event(1);
    refused = 0;
    refused_most = 0;
    while (source_index < word_count && raw_word(source_index)[17]) tick();

    // Each configuration word closes the port for two cycles, so a longer wait is the full echo queue.
    if (refused_most <= 2)
      fail("seven configuration words in a row inside a frame, and none waited for the echo queue");
    $display("configuration burst refused for %0d cycles, at most %0d for one word", refused, refused_most);
    finish_segment();
  endtask

  task automatic run_framing();
    start("framing", 12000);
    finish_segment();
  endtask

  task automatic run_pixel_reset();
    start("pixel_reset", 14000);
    fork
      watch_pixel_side();
    join_none

    // one cycle low in mid-traffic
    wait_event(1);
    if (pixels_out <= 256 || rgb_tvalid !== 1'b1) fail("pixel traffic not flowing before the mid-traffic reset");
    pixel_reset_alone("pixel_reset", 1, OFFER_POISON, '0, 1);

    // during an input pause
    wait_event(1);
    wait_cycles(20);
    if (pixels_out != 256) fail("first frame incomplete before the reset in the input pause");
    pixel_reset_alone("pixel_reset", 5, OFFER_NONE, '0, 2);

    // during a full-FIFO stall, with echoes still queued
    wait_event(1);
    ready_held_low = 1'b1;
    begin
      int low = 0;
      while (low < 30) begin
        tick();
        low = raw_tready ? 0 : low + 1;
      end
    end
    if (echoes_out >= configs_taken) fail("no echo waiting when the stall reset starts");
    pixel_reset_alone("pixel_reset", 3, OFFER_POISON, '0, 3);
    ready_held_low = 1'b0;
    finish_segment();

    // The next segment's first word is offered from e1 while raw_tready was high at e0, and must
    // wait until er + 2. First with the engine idle.
    pixel_reset_alone("pixel_reset", 1, OFFER_NEXT, '0, 4);

    // under a row end held on the RGB port, and then under an echo with rgb_tuser 3 and rgb_tlast
    wait_event(1);
    pixel_reset_alone("pixel_reset", 2, OFFER_NEXT, 3'b100, 5);
    wait_event(1);
    pixel_reset_alone("pixel_reset", 3, OFFER_NEXT, 3'b111, 6);
    finish_segment();
    if (next_offers != 3)
      fail($sformatf("%0d of 3 words offered from e1, with raw_tready high at e0, taken at er + 2", next_offers));
    if (under_resets != 2) fail($sformatf("%0d of 2 resets under a word held on the RGB port", under_resets));
    if (fab_resets_done != 1) fail("fab_rst_n asserted after the start of the run");
  endtask

  // The statistics bus must be compared in each cycle around the reset, and the next segment's
  // first word taken at edge er + 2.
  task automatic pixel_reset_alone(string name, int cycles, reset_offer_t offer, logic [2:0] mark, int next_segment);
    int compared_before;
    int edges_before;
    compared_before = stat_compared;
    edges_before = int'(edges);
    pixel_reset(cycles, offer, mark, name, next_segment);
    if (stat_compared - compared_before < int'(edges) - edges_before - 1)
      fail($sformatf("statistics bus compared in %0d of %0d cycles around the pixel reset",
                     stat_compared - compared_before, int'(edges) - edges_before));
    if (raw_first_accesses != next_segment)
      fail("no raw transfer at edge er + 2, the first edge after the pixel reset");
  endtask

  // The pixel side of the first pix_clk edge after edge er of each fabric reset.
  task automatic watch_fabric_release();
    forever begin
      @(posedge fab_rst_n);
      @(posedge fab_clk);
      @(negedge pix_clk);
      #(period_ns / 4.0);
      if (raw_tvalid) fabric_first_offers++;
      if (raw_tvalid && raw_tready) fabric_first_takes++;
    end
  endtask

  task automatic run_fabric_reset();
    check_latency = 1'b1;
    check_rows = 1'b1;
    start("fabric_reset", 4000);
    fork
      watch_pixel_side();
      watch_fabric_side();
    join_none

    wait_cycles(300);
    fabric_reset_alone(1, 250);
    fabric_reset_alone(4, 400);
    fabric_reset_alone(2, 150);
    finish_segment();
    if (fab_resets_done != 4) fail($sformatf("%0d fabric resets completed, expected 4", fab_resets_done));
    if (fabric_first_accesses != 3)
      fail($sformatf("%0d of 3 fabric resets showed their first stat_in word", fabric_first_accesses));
  endtask

  // Pixel words must move while fab_rst_n is low.
  task automatic fabric_reset_alone(int cycles, int after);
    int moves_before;
    moves_before = fabric_reset_moves;
    fab_reset_cycles = cycles;
    fab_reset_request++;
    wait_cycles(after);
    if (fabric_reset_moves == moves_before) fail("no pixel transfer while fab_rst_n was low");
  endtask

  task automatic run_defaults();
    start("defaults", 24000);
    finish_segment();
    pixel_reset(2, OFFER_NONE, '0, "defaults", 1);
    finish_segment();
  endtask

  // register slice at the raw port

  // Index in the segment's pixel stream of the first pixel of frame 'count'
  function automatic int frame_first_pixel(int count);
    int found;
    found = 0;
    for (int index = 0; index < pixel_count; index++) begin
      if (expected_pixels[index + 1][36]) found++;
      if (found == count) return index;
    end
    return pixel_count;
  endfunction

  // A frame start inside a frame closes the port until the frame in progress is complete and the
  // held pixel has started the next. So the word after it is taken only once at most 17 pixels of
  // the completed frame are still inside (the output FIFO and the output register), and with
  // rgb_tready high not before the second edge after the last of them has left.
  task automatic early_start_stall(int count);
    int index;
    int first;
    int taken_at;
    wait_event(count);
    index = source_index;
    while (source_index == index) tick();
    taken_at = take_edge;
    first = frame_first_pixel(starts_taken);
    while (source_index == index + 1 && source_index < word_count) tick();
    $display("frame start inside a frame at edge %0d, next word at edge %0d, %0d of the %0d pixels before it out, the last at edge %0d",
             taken_at, take_edge, pixels_out, first, out_edge);
    if (pixels_out + 17 < first)
      miss($sformatf("word after a frame start inside a frame taken %0d edges later, with %0d of %0d pixels out",
                     take_edge - taken_at, pixels_out, first));
    if (pixels_out >= first && take_edge - out_edge < 2)
      miss($sformatf("word after a frame start inside a frame taken %0d edge after the completed frame's last pixel left",
                     take_edge - out_edge));
  endtask

  // A fabric reset in mid-row leaves the port alone: a word is offered at the first pix_clk edge
  // after edge er, and it is taken there.
  task automatic fabric_reset_in_row(int cycles);
    int offers_before;
    int takes_before;
    int done_before;
    offers_before = fabric_first_offers;
    takes_before = fabric_first_takes;
    done_before = fab_resets_done;
    fab_reset_cycles = cycles;
    fab_reset_request++;
    while (fab_resets_done == done_before) tick();
    wait_cycles(3);
    if (fabric_first_offers != offers_before + 1 || fabric_first_takes != takes_before + 1)
      fail($sformatf("fabric reset of %0d cycles: %0d words offered and %0d taken at the first pix_clk edge after it",
                     cycles, fabric_first_offers - offers_before, fabric_first_takes - takes_before));
  endtask

  task automatic run_raw_slice();
    int low;
    check_latency = 1'b1;
    check_rows = 1'b1;
    start("raw_slice", 30000);
    fork
      watch_pixel_side();
      watch_fabric_release();
    join_none

    // segment 0: rows back to back, configuration words inside rows, then fabric resets in mid-row
    wait_event(1);
    fabric_reset_in_row(1);
    wait_event(2);
    fabric_reset_in_row(2);

    // a pixel reset at a row end, with a word offered while the port is closed
    wait_event(3);
    check_latency = 1'b0;
    check_rows = 1'b0;
    random_ready = 1'b1;
    pixel_reset_alone("raw_slice", 1, OFFER_NONE, '0, 1);

    // segment 1: random rgb_tready and input idles, then rgb_tready held low until the slice is
    // full, and a pixel reset that drops the two words in it
    random_idles = 1'b1;
    wait_event(1);
    ready_held_low = 1'b1;
    low = 0;
    while (low < 30) begin
      tick();
      low = raw_tready ? 0 : low + 1;
      if (source_index >= word_count) fail("the source ran out before rgb_tready low filled the slice");
    end
    if (last_take_stops) fail("the slice holds a word that closes the port, not two pixels, before the reset");
    random_ready = 1'b0;
    random_idles = 1'b0;
    pixel_reset_alone("raw_slice", 2, OFFER_NONE, '0, 2);
    ready_held_low = 1'b0;

    // segment 2: frame starts inside a frame, then the second-to-last pixel of a frame into an empty
    // slice, rgb_tready high
    steady_sink = 1'b1;
    early_start_stall(1);
    early_start_stall(2);
    finish_segment();

    // segment 3: a last row without raw_tlast and the next frame at once, latency from the port
    check_latency = 1'b1;
    pixel_reset_alone("raw_slice", 1, OFFER_POISON, '0, 3);
    finish_segment();
    $display("largest latency %0d cycles", latency_cycles);
    if (first_held != 4) fail($sformatf("a word held at edge er + 1 after %0d of 4 pixel resets", first_held));
    if (second_last_closes == 0) fail("no second-to-last pixel of a frame entered an empty slice with rgb_tready high");
  endtask

  task automatic run_line_gaps();
    check_latency = 1'b1;
    check_rows = 1'b1;
    start("line_gaps", 10000);
    finish_segment();
    $display("largest latency %0d cycles", latency_cycles);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h2C1B_3C6D + 32'h297A_2D39;
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("test %s, seed %0d, pix_clk period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "stripe32":     run_stripe32();
      "frame_idle":   run_frame_idle();
      "config":       run_config();
      "framing":      run_framing();
      "pixel_reset":  run_pixel_reset();
      "fabric_reset": run_fabric_reset();
      "line_gaps":    run_line_gaps();
      "defaults":     run_defaults();
      "raw_slice":    run_raw_slice();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    if (stat_compared < int'(edges) / 2) fail($sformatf("statistics bus compared in only %0d cycles", stat_compared));
    if (misses > 0) fail($sformatf("%0d checks missed", misses));
    $display("FIGURE cycles %0d", edges);
    if (!failed && !stat_failed) $display("BENCH PASS");
    $finish;
  end

  // backstop in simulated time, in case the pixel clock stops
  initial begin
    #(1ms);
    $display("BENCH FAIL watchdog: simulated time ran out");
    $finish;
  end
endmodule
