Biebrza-DMS interface
=====================

The block has two clock domains. The pixel domain (pix_clk) takes a raw
AXI4-Stream on the west edge and returns RGB on an AXI4-Stream on the east
edge. The fabric domain (fab_clk) passes the fabric's statistics return bus
from the south edge to the north edge. No signal crosses between the domains,
so either clock may stop and restart while the other runs, and its domain
resumes where it stopped. Everything below is as seen at the ports, cycle by
cycle where it matters, so that a testbench can check it without looking
inside.

Ports
-----

==================  ===  =====  ========  =====  ==============================================
Port                Dir  Width  Clock     Edge   Use
==================  ===  =====  ========  =====  ==============================================
pix_clk             in   1                west   pixel clock, 1.0 GHz
pix_rst_n           in   1      pix_clk   west   synchronous reset, active low, of both
                                                 AXI4-Stream interfaces (the raw source and
                                                 the RGB sink need not share it)
raw_tdata           in   16     pix_clk   west   pixel in [11:0], or a configuration word
raw_tuser           in   2      pix_clk   west   [0] first pixel of a frame, [1] configuration word
raw_tlast           in   1      pix_clk   west   last pixel of a line
raw_tvalid          in   1      pix_clk   west
raw_tready          out  1      pix_clk   west   registered
rgb_tdata           out  36     pix_clk   east   R [35:24], G [23:12], B [11:0], or an echo in [15:0]
rgb_tuser           out  2      pix_clk   east   [0] first pixel of a frame, [1] echo
rgb_tlast           out  1      pix_clk   east   last pixel of a line
rgb_tvalid          out  1      pix_clk   east   registered
rgb_tready          in   1      pix_clk   east   load enable of the output register, with rgb_tvalid low
fab_clk             in   1                south  fabric clock, 1.0 GHz, asynchronous to pix_clk
fab_rst_n           in   1      fab_clk   south  synchronous reset, active low
stat_in_data        in   256    fab_clk   south  statistics bus from the fabric
stat_in_side        in   32     fab_clk   south  its sideband
stat_out_data       out  256    fab_clk   north  the same bus, two cycles later
stat_out_side       out  32     fab_clk   north  its sideband, two cycles later
scan_en             in   1      both      north  shift enable, and the clock gates' test enable
scan_pix_in         in   K      pix_clk   north  pixel-domain scan inputs (K = 27)
scan_pix_out        out  K      pix_clk   north  pixel-domain scan outputs
scan_fab_in         in   1      fab_clk   north  fabric-domain scan input
scan_fab_out        out  1      fab_clk   north  fabric-domain scan output
==================  ===  =====  ========  =====  ==============================================

A word moves on either stream in a cycle where tvalid and tready are both high
at the rising edge. scan_en is held low in functional operation.

Raw stream
----------

A word with raw_tuser[1] low is a pixel, with its value in raw_tdata[11:0];
raw_tdata[15:12] is ignored. A word with raw_tuser[1] high is a configuration
word.

The raw port pins go to registers only. Every word is taken into a register
slice of two words, and the engine uses it from there one cycle later at the
earliest. The slice keeps the words in order, and raw_tready says whether it
can take one more (see raw_tready below).

Configuration words
~~~~~~~~~~~~~~~~~~~

Bits [15:13] of a configuration word select a register and bits [12:0] carry
the value.

======  =================  ===============================================  ============
Select  Register           Value taken                                      Default
======  =================  ===============================================  ============
0       stripe width W     value with bit 0 cleared, limited to 32 to 512    512
1       frame height H     value limited to 8 to 8191                        1024
2       pattern phase      row offset [5:3], column offset [2:0]; 6 and 7    0, 0
                           are taken as 0 and 1
3       cleanup enable     bit p enables pass p (bits from P up ignored)     all passes on
4 to 7  none               echoed only
======  =================  ===============================================  ============

Every configuration word is taken as soon as raw_tready allows, whatever the
state of the frame, and echoed. The value goes to
a pending copy of its register, so a later word to the same register replaces
an earlier one. The pending copies become active at the next frame start, so a
word never changes the frame in progress.

An echo is a word on the RGB stream with rgb_tdata[15:0] equal to the
configuration word, rgb_tdata[35:16] zero, rgb_tuser equal to the word's
raw_tuser (so rgb_tuser[1] is high; a word sent with raw_tuser[0] high is
echoed with rgb_tuser equal to 3, so a sink tells echoes from pixels by bit 1)
and rgb_tlast equal to its raw_tlast.
Echoes wait in a queue of four and leave in the order their words were taken.
An echo joins the output in the first cycle in which the pipeline advances and
delivers no pixel, so its place among the pixels of the frame in progress is
free. Two things are fixed: an echo follows every pixel of the frames that
ended before its word was taken, and it precedes the first pixel of every frame
that starts after its word was taken. While four echoes wait, raw_tready is
low.

Frames and lines
~~~~~~~~~~~~~~~~

Between frames, a pixel with raw_tuser[0] high starts a frame and becomes its
pixel (0, 0); the pending configuration becomes active at that moment. A pixel
that arrives between frames with raw_tuser[0] low is taken and dropped.

Inside a frame, pixels fill each row from column 0 to W-1. The output framing
holds in every case below:

=========================  =================================================================
Input                      Outcome
=========================  =================================================================
raw_tlast on column W-1    the row ends normally
raw_tlast before W-1       short row: the row is padded with pixels of value 0 up to W-1
no raw_tlast on W-1        long row: the row ends at W-1, and the pixels that follow are
                           dropped up to and including the next one with raw_tlast
raw_tuser[0] in a frame    early frame start: the pixel is taken and held, the frame in
                           progress is completed with pixels of value 0 (rest of the row
                           and all remaining rows, unpaced, see below), and once that
                           frame's last pixel has entered the output FIFO the held pixel
                           starts the next frame.
                           This also applies while a long row's pixels are being dropped
=========================  =================================================================

After each row, the engine needs 4 + P empty slots to finish the right border
of the row in every unit. raw_tready is low for 4 + P + 2 cycles after the
row's last pixel, so a gap of at least 4 + P + 2 cycles (7 with P = 1) keeps
the source at full rate, and a 16-cycle gap does so with room to spare. After
the last row of a frame, the engine runs 4 + P flush rows of its own, each
one line period after the row before, and then keeps advancing until the
frame's last pixel has entered the output FIFO. raw_tready is low meanwhile.
The line period here is the shortest time between the starts of two
consecutive rows of the frame, so a pause of the source does not slow the
flush. A frame cut short by an early frame start is not paced: every period
that it has shown may hold a pause, so its rows of value 0 and its flush rows
each begin as soon as the border slots of the row before have passed.

raw_tready
~~~~~~~~~~

raw_tready is a register. During a pixel reset it follows the reset table
below (low from just after e0 until er + 1). Otherwise it falls only after
an edge that took a word, for one of two reasons.

The first is a word that closes the port. These are a pixel with raw_tlast, a
configuration word, any pixel with raw_tuser[0] (a frame start, inside a frame
or between frames), and each pixel taken while the engine is at one of the
last two columns of a frame's last row. raw_tready is then low for at least
the next two edges, and it stays low until the engine has used the word and
can take another. While raw_tready is high the slice's spare entry is empty,
so the slice holds at most one word that the engine has not used. With the
engine keeping up, the slice takes each word one edge before the engine uses
it, and the last-row rule closes the port behind column W-1. Column W-2 closes
it only when it enters an empty slice, for example right after a
configuration word or a pause of the source. The port is closed behind the
last pixel of every frame, with or without raw_tlast, and no word of the next
frame waits in the slice through the flush. With rgb_tready high that is:

==================================  ==============================================================
Word taken at edge t                raw_tready low at
==================================  ==============================================================
configuration word                  edges t + 1 and t + 2, and on until an echo leaves if four
                                    echoes wait
frame start between frames,         edges t + 1 and t + 2
without raw_tlast
pixel with raw_tlast between        edges t + 1 and t + 2
frames (dropped)
column W-2 of a frame's last row,   edges t + 1 and t + 2
when it entered an empty slice
pixel with raw_tlast inside a       edges t + 1 to t + 4 + P + 2 (the border slots); the next
frame, on column W-1                word can be taken at edge t + 4 + P + 3
pixel with raw_tlast inside a       edges t + 1 to t + (W-1-c) + 4 + P + 2 (the padding and the
frame, on column c before W-1       border slots); the next word can be taken at edge
                                    t + (W-1-c) + 4 + P + 3
last pixel of a frame               edge t + 1 until the frame's last pixel has left, one line
                                    period for each flush row (integration notes, "Raw stream
                                    timing")
early frame start                   edge t + 1 until the frame in progress has been completed and
                                    its last pixel has entered the output FIFO. With rgb_tready
                                    high, the next word can be taken from the second edge after
                                    that pixel has left the block
==================================  ==============================================================

The second is a word that the engine cannot use at once, because its input
buffer is full (the advance enable has been low) or it is in the border slots
after a long row. The slice takes that word and the one after it, and then
raw_tready is low until the engine has used the older of the two.

For example, with P = 1 and rgb_tready high, let the last pixel of a row be
taken at edge t and the next row follow at once. raw_tready is low at edges
t + 1 to t + 7, and the first pixel of the next row is taken at edge t + 8, so
the row took its width plus 7 cycles. If that row was short and ended at
column c, the padding adds W-1-c cycles, so W = 32 and c = 16 give edge t + 23
and W = 512 and c = 256 give edge t + 263. A frame start with raw_tlast is such
a row, one pixel long. A configuration word taken in the middle of a row at
edge t holds the next pixel until edge t + 3, and so do a frame start between
frames and a pixel with raw_tlast that is dropped between frames.

At full rate the rule costs each frame two cycles at the port, behind pixel
(0, 0), and the last row enters in W cycles like every other row. When column
W-2 enters an empty slice, its stop costs two more cycles, at most once per
frame. The last pixel's stop costs nothing, because the flush follows it.

Conditions inside the engine are seen through registers, so raw_tready can stay
low up to three cycles after they end: after the fourth echo has left the
queue, and after the frame's last pixel has entered the output FIFO.

RGB stream
----------

Pixels leave in raster order, exactly W per row and H rows per frame.
rgb_tuser[0] is high on pixel (0, 0) and rgb_tuser[1] is low; rgb_tlast is
high on column W-1. rgb_tdata holds R in [35:24], G in [23:12] and B in [11:0].
The values are those of the reference model for the frame as completed by the
rules above.

The output register loads when rgb_tready is high or rgb_tvalid is low, so a
sink may wait for rgb_tvalid before it raises rgb_tready. Once rgb_tvalid is
high, rgb_tvalid, rgb_tdata, rgb_tuser and rgb_tlast hold until the cycle of the
transfer. After a transfer the next word follows in the next cycle when one is
ready. No word is repeated or lost under any pattern of rgb_tready. While
rgb_tvalid is low, rgb_tuser and rgb_tlast are low.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With rgb_tready high, the engine takes one pixel per cycle. A 512-pixel row
followed by a 16-cycle gap takes 528 cycles in and 528 cycles out. With a
steady source, a pixel leaves at most (4 + P) line periods plus 56 cycles after
the cycle in which it was taken at the port, where a line period is the
source's time for one row including its gap. The bound rests on the rows that
follow the pixel: a pixel can leave only once the next 4 + P rows (or the flush
rows) have entered, so a pause of the source delays it by the pause.

A steady source never meets the stop behind column W-2 of a frame's last row.
That pixel follows column W-3 at the next edge, so it does not enter an empty
slice, and the last row enters in W cycles like the others.

Statistics bus
--------------

stat_out_data and stat_out_side show stat_in_data and stat_in_side two cycles
later: the value sampled at rising edge e leaves at stat_out after edge e + 1.
Bit n of each bus keeps its position on both edges (see the floorplan in the
specification).

Resets
------

Each reset is synchronous and active low, and acts on its own domain alone.
Let e0 be the first rising edge of the domain's clock that samples the reset
low, e1 the edge after it, and er the first edge that samples it high again.

Pixel reset:

====================  ===========================================================
When                  Seen at the ports
====================  ===========================================================
edge e0               a raw word taken here is dropped; an RGB transfer completes
                      normally
edge e1               no raw word is taken and no RGB transfer completes; the
                      pixel logic is cleared
after e0 until er+1   raw_tready and rgb_tvalid are low (rgb_tuser and rgb_tlast
                      with rgb_tvalid), so a word offered at edge er + 1 is held
after er+1            raw_tready is high; the first word is taken at edge er + 2
====================  ===========================================================

A pixel reset restores the configuration defaults, empties the register slice
at the port, the pipeline, the output FIFO and the echo queue, and drops every
word in flight. A frame that was in progress is abandoned: the next pixel with
raw_tuser[0] starts a frame. The statistics bus is not disturbed. The shortest
reset is one cycle low.

Fabric reset:

====================  ===========================================================
When                  Seen at the ports
====================  ===========================================================
edge e1 to er         both bus stages are cleared; stat_out is zero after e1
after er              stage 1 takes stat_in again from edge er + 1, so the first
                      real value shows at stat_out after edge er + 2
====================  ===========================================================

The pixel streams are not disturbed by a fabric reset.

Requests that meet
------------------

================================================  ================================================
Case                                              Outcome
================================================  ================================================
configuration word inside a frame                 taken at once; echoed in the first empty output
                                                  slot; active from the next frame start
configuration word right after a frame's last     waits while raw_tready is low for the flush and
pixel                                             drain; taken between frames; its echo follows
                                                  the frame's last pixel
more configuration words than the queue holds     raw_tready falls until an echo leaves; no word
                                                  is lost
early frame start during a short or long row      the early start wins: the row is padded and
                                                  the frame completed
rgb_tready low during the flush                   the flush and drain wait for the advance
                                                  enable; raw_tready stays low
rgb_tready low in the middle of a row             the slice takes up to two words that the
                                                  engine cannot use yet, then raw_tready falls;
                                                  no word is lost
pixel reset while words wait in the slice         the words are dropped; raw_tready follows the
                                                  reset table
echo ready while the FIFO is full                 the echo waits for room; pixels keep order
pixel reset against a raw transfer                a word taken at edge e0 is dropped, and none
                                                  is taken at e1
pixel reset against an RGB transfer               a transfer at edge e0 completes, none
                                                  completes at e1, and later words are gone
fabric reset during pixel traffic                 no effect on the pixel streams
pixel reset during bus traffic                    no effect on the statistics bus
================================================  ================================================
