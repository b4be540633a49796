Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each row is a fault they showed
with a concrete case, the fix now in the specification, and the test or run
that covers it. Runs named ``test=...`` are the testbench's runs (see
``tb/README.rst``); runs under ``runs/`` are flow runs.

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
       a transfer in the first cycle after each reset)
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
       of four; raw_tready falls only while four wait, and empty slots always
       reach the output, so the queue drains. Each register keeps only its
       newest pending value.
     - ``test=config`` (six words in a row inside a frame)
