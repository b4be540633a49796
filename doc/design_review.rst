Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each row of the first two
tables is a fault they showed with a concrete case, the fix now in the
specification, and the test or run that covers it. The last table holds the
cases found after the RTL freeze, in the same form. Runs named ``test=...`` are
the testbench's runs (see ``tb/README.rst``); runs under ``runs/`` are flow
runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - P = 2, 512-pixel stripe, 16-cycle gap. If the pipeline stops in line
       gaps, columns 462 to 511 leave 10 cycles past the bound, and at a
       32-pixel stripe every pixel misses.
     - serious
     - The advance enable follows the output FIFO alone. Gaps enter as empty
       slots, and each window unit finishes a row's right border in them.
     - ``test=workload`` (latency of every pixel, ``FIGURE latency_cycles``);
       ``test=stripe32`` (bound per pixel at a 32-pixel stripe)
   * - R2
     - One 32 x 8 frame, then idle input: the flush rows alone leave the last
       pixels inside, and a later configuration word is echoed out of order.
     - serious
     - After the 4 + P flush rows the engine keeps advancing until the frame's
       last pixel is in the output FIFO, with raw_tready low.
     - ``test=frame_idle``
   * - R3
     - The candidate word of columns 2c and 2c + 1 is rewritten before the
       direction of pixel (k - 2, 2c) is known.
     - moderate
     - The candidate store reads the four candidates' RGB of the oldest row at
       the scorer's centre, and the scorer and selector carry them (144 bits).
     - bit-exact comparison in every run, with images whose direction changes
       in every column phase (``test=workload``); cell count by unit in the
       runs record "First synthesis"
   * - R4
     - A registered rgb_tvalid with only a registered rgb_tready sends a word
       twice or drops valid before the handshake.
     - serious
     - rgb_tready is the output register's load enable; only the copy that
       feeds the FIFO level is registered.
     - protocol checks in ``test=backpressure`` under random one-cycle and
       long rgb_tready drops
   * - R5
     - A word offered in the first cycle of a pixel reset is taken and lost
       without a rule; the outputs still show data in reset.
     - serious
     - Each reset is registered at its port; the outcome at every edge from
       the sampling edge on is specified in the interface's reset tables.
     - ``test=pixel_reset``, ``test=fabric_reset`` (cycle-by-cycle checks and
       a transfer in the first cycle after each reset); ``test=raw_slice`` (a
       word offered at edge er + 1 of every pixel reset is held and taken at
       er + 2, and one offered after a fabric reset is taken at once)
   * - R6
     - With configuration words taken only between frames, a word inside a
       frame deadlocks the stream.
     - moderate
     - Every configuration word is taken when it arrives; see the second
       review's case 3 for the echo rule.
     - ``test=config``
   * - R7
     - Hold repair at the SRAM inputs and on shift paths adds 8,800 to 11,900
       cells that the budgets left out.
     - moderate
     - A repair row in the cell budget, a clock lead for the SRAMs and an
       outline derived from the total.
     - placed-cell and hold-buffer counts in ``runs/`` for every trial
       placement; utilization from the floorplan check
   * - R8
     - A third cleanup store does not fit on the north edge beside the counts
       store.
     - moderate
     - The counts store moves just west of the bus span; the cleanup stores
       alone take the north-east end.
     - the floorplan check's channel widths and the global-route congestion
       map of the trial placement

Second review
-------------

A second reading of the plan against the requirements found three more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A stall right after an SRAM read leaves the capture register without a
       clock while the macro disables its output; the word is lost, and a
       model that holds its output hides it.
     - serious
     - The read data is captured in the cycle after the read by a register on
       the free clock. The project's SRAM models return inverted data after
       every edge without an enabled read.
     - ``test=backpressure`` with the project's SRAM models
   * - S2
     - A synchronous pixel reset does not reach stages whose clocks are gated
       during an input pause or a full-FIFO stall, so old pixels survive it.
     - serious
     - Every pipeline clock gate's enable is a register copy of the advance
       enable or the active reset.
     - ``test=pixel_reset`` (reset during an input pause and during a
       full-FIFO stall)
   * - S3
     - Holding in-frame configuration words until the frame ends cannot echo
       every word: with N entries, word N + 1 either deadlocks the stream or is
       lost.
     - serious
     - In-frame words are echoed in output beats without a pixel from a queue
       of four; the input unit stops taking words only while four wait (each
       word also holds raw_tready low for two cycles, see A2), and empty slots
       always reach the output, so the queue drains. Each register keeps only
       its newest pending value.
     - ``test=config`` (six words in a row inside a frame)

After the RTL freeze
--------------------

These rows come from the release 1.0 sign-off report and from the testbench.
Row A1 puts a register slice at the raw port, which changes the input unit's
architecture, and A2 and A3 are the cases that the slice raised. A4 is the
matching input on the RGB side, which is left as it is. A5 is the cost of the
first fix for A3 and its correction.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Release 1.0 sign-off at SS: raw_tuser[1] reaches
       ``u_input.rows_left[11]`` through ten cells and 425 ps of logic behind
       the 450 ps input budget. Before the ECO stage 45 endpoints failed
       setup, all fed from raw_tvalid and raw_tuser, and the path met at
       +10.4 ps only after the stage had swapped 116 cells to LVT.
     - serious
     - A register slice of two words at the port (``dms_raw_slice``). The
       port pins load registers only, and raw_tready is a register. A word
       waits in the output entry until the input unit takes it, and a second
       word goes to a spare entry while raw_tready falls. Latency grows by one
       cycle.
     - the next sign-off's setup timing at SS, which has not run yet;
       ``test=raw_slice`` and the raw port rules of every run
   * - A2
     - A slice that only fills and drains lets words wait behind a word that
       stops the input unit. We removed that rule from a copy of the RTL. The
       testbench fails it at the first configuration word and the first row
       end, and with those two checks left out, segment 0 of
       ``test=raw_slice`` goes like this. The port takes the last pixel of
       frame 0 at edge 300, then pixels (0, 0) and (0, 1) of frame 1 at edges
       301 and 302, while the unit enters the border slots and the flush. Both pixels wait in the slice through the flush and the
       drain, and the port takes the next word at edge 525. Pixel (0, 0)
       leaves at edge 803, 502 cycles after its transfer at the port, against
       a bound of 5 x 48 + 56 = 296. With the rule the port holds it until
       edge 543, and it leaves 282 cycles later.
     - serious
     - After a pixel with raw_tlast, a configuration word or a frame start
       inside a frame, raw_tready stays low until the slice is empty and the
       input unit is ready again.
     - ``test=raw_slice`` (latency from the port, raw_tready after each
       stopping word, row timing); raw_tready after every stopping word and
       the row timing in every run with regular rows
   * - A3
     - Two cases got past the rule of A2. In segment 2 of ``test=raw_slice`` a
       frame start follows right behind the pixel that opened the frame. The
       slice tested the unit's framing state, which is one cycle behind the
       port, so the port took the two pixels after it at once, and they waited
       while the one-pixel frame was padded, flushed and drained. A trace of
       that run showed the first of them leaving 792 cycles after its
       transfer, against 296. In segment 3 the last row of a frame ends at
       column W-1 without raw_tlast, so no word stopped the input, and the
       next frame's start, taken right after it, waited through the flush and
       left 503 cycles after its transfer.
     - moderate
     - The slice closes the port behind every frame start, between frames or
       inside one, and behind each pixel that the input unit takes in the
       last columns of a frame's last row (``frame_ending``, from the unit's
       own row and column counters). Commit b533ca2 took the last six
       columns, and row A5 brings that down to two. With the unit keeping up
       the port now closes behind column W-1, and behind W-2 as well when it
       enters an empty slice.
     - ``test=raw_slice``, which now meets both cases. In segment 2 the port
       takes the word after each early frame start only once every pixel
       before it has left (256 of 256 and 768 of 768), and the largest
       latency in segment 3 is 281 cycles against 296 (``signoff`` bench
       run ``slice-fix/bench2``, with the two-column rule of A5). Segment 2
       also sends column W-2 into an empty slice. Every run checks raw_tready
       after each frame start and after the last pixel of each frame. The
       same testbench on the RTL before b533ca2 misses both cases again. The
       word after the second early start is taken one edge later with 256 of
       768 pixels still inside, and segment 3 reaches 503 cycles.
   * - A4
     - rgb_tready is the output register's load enable and reaches 113
       register endpoints through at most eight cells. Its worst setup slack
       at SS was +1.0 ps on run ``full-f3``'s routed database and +70.2 ps
       after the ECO stage's swaps (run ``eco-e6``).
     - moderate
     - None. R4 keeps rgb_tready as a direct load enable. If a later
       sign-off misses on it, a register slice on the RGB side is the fix.
     - the next sign-off's setup timing at SS
   * - A5
     - The first fix for A3 (commit b533ca2) closed the port behind each
       pixel that the input unit took in the last six columns of a frame's
       last row. With the unit keeping up, that held each of columns W-5 to
       W-2 for two cycles at the port, so the last row entered in W + 8
       cycles. In ``test=workload`` (W = 512, 16-cycle gaps) output rows 9
       and 10 left 536 cycles apart, against the 528 of the specification's
       throughput rule and of the sign-off goal ``bench_line_cycles``. In
       ``test=line_gaps`` and segment 0 of ``test=raw_slice``, frames with a
       gap of 4 + P cycles or less had the pixels of row H-1-(4+P) leave one
       cycle after the testbench's latency bound (242 against 241 at W = 32,
       282 against 281 at W = 40).
     - serious
     - The threshold is two columns. While raw_tready is high the slice's
       spare entry is empty, so the slice holds at most one word that the
       unit has not taken. A word taken at the port can then be the frame's
       last pixel only when the unit has at most two pixels of the frame
       left. The port closes behind column W-1 of every frame, and behind
       W-2 only when it enters an empty slice (with rgb_tready high, when the
       edge before took no word). At full rate the last row enters in W
       cycles. The stop behind W-2 costs at most two cycles once per frame,
       and the stop behind W-1 overlaps the flush.
     - ``test=workload``, whose rows now leave 528 cycles apart with a
       largest latency of 2,681 cycles, and ``test=line_gaps`` and
       ``test=raw_slice`` with no latency miss (``signoff`` bench run
       ``slice-fix/bench2``, 16 of 16 items). Every run checks that the port
       closes behind column W-1. The runs with rgb_tready held high also
       check that W-2 closes it when it entered an empty slice, and the runs
       with regular rows that it does not close it otherwise. Segment 2 of
       ``test=raw_slice`` puts a configuration word right before column W-2,
       and the run fails unless some second-to-last pixel of a frame entered
       an empty slice with rgb_tready high. The cases of A3 still pass there.
