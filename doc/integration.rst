Integration notes
=================

Biebrza-DMS is a flat ASAP7 hard block of 295.92 x 198.72 um with two clock
domains. The pixel domain (pix_clk) takes raw pixels from the sensor front end
on the west edge and hands RGB to the tone block on the east edge. The fabric
domain (fab_clk) carries the statistics return bus from the south edge to the
north edge through two register stages. No signal crosses between the domains.
The die carries two instances. The interface specification defines the ports
cycle by cycle, and the specification defines the arithmetic.

Figures marked with a run come from that run. The release run is ``eco-e6``,
which is run ``full-f3`` after its ECO stage, judged by ``make signoff`` at the
release 1.0 commit. Figures still marked ``full-f2`` come from the run before.

Two instances and their stripes
-------------------------------

The image is cut into vertical stripes of at most 512 columns, and each
instance demosaics its own stripes. Every window in the engine mirrors at the
stripe edge (specification, section "Border rule"), which is right at the edge
of the image but not at an edge that another stripe continues. An output pixel
depends on the raw columns up to 4 + P away from it (2 in the line store, 1 in
the candidate store, 1 in the selector and 1 for each cleanup pass), so with P = 1 the
last five output columns before an inner stripe edge differ from what one wide
engine would give.

Neighbouring stripes therefore share 2 (4 + P) = 10 raw columns. The sensor
front end sends these columns to both instances, and the tone block keeps the
outputs of the left stripe up to five columns before its inner edge and those
of the right stripe from its sixth column on. For example, a 1,000-column
image can be split like this:

==============  ===============  =====  ================  ====================
Stripe          Raw columns      W      Outputs kept      Column offset
==============  ===============  =====  ================  ====================
left            0 to 509         510    0 to 504          co
right           500 to 999       500    505 to 999        (co + 500) mod 6
==============  ===============  =====  ================  ====================

Here co is the column offset of the image's column 0, and W must be even. The
row offset of the pattern phase is the same for both stripes, and the column
offset of a stripe is that of its first column, so the front end sets it with a
configuration word before each stripe.

The overlap sets the throughput. An inner stripe of 512 columns yields 502 new
columns in each 528-cycle line period (512 pixels and the 16-cycle gap), so two
instances give 2 x 502 / 528 x 1.0 GHz = 1.90 Gpixel/s against the 1.60
Gpixel/s that 40-megapixel bursts at 40 frames per second need. Each stripe also
costs 4 + P flush rows and the drain at its end, which is small against a
stripe of a few thousand rows.

The statistics bus pins have the same x position and layer on the south and
north edges. If the two instances are stacked north to south, the bus passes
from one to the other by abutment, bit for bit, and takes four fab_clk cycles
through both.

Floorplan
---------

Flat synthesis with one cleanup pass gives about 12,750 um2 of cells with scan
and taps. The clock tree and timing and hold repair add about 12%, so about
14,300 um2 of cells and 16,071 um2 of SRAM fill a core of 291.6 x 194.4 um
(3:2) at 54%. Both core edges are multiples of 2.16 um, so they lie on the
row, site and M4 track grids. The die adds 2.16 um on each side. Run
``full-f2`` routed 16,993 um2 of cells, 58.3% of the core.

The statistics bus runs through a span 40 um wide at the middle of the core
(x = 127.96 to 167.96 um). No macro stands in the span, and its two register
stages are fenced in regions of about 36 x 8.1 um centred at one and two
thirds of the core height. The SRAMs are placed from the data flow:

====================  =================  =====================  ===========
Store                 Macro              Origin (um)            Orientation
====================  =================  =====================  ===========
raw store             fakeram_256x128    2.16, 2.16             MY
candidate H           fakeram7_256x256   32.88, 2.16            R0
candidate V           fakeram7_256x256   66.13, 2.16            MY
candidate D45         fakeram7_256x256   167.96, 2.16           R0
candidate D135        fakeram7_256x256   201.21, 2.16           MY
counts                fakeram_256x64     111.24, 154.56         MY
cleanup pass 0        fakeram7_256x256   260.51, 112.56         R0
====================  =================  =====================  ===========

The raw store sits in the south-west corner under the raw pins, with a 14 um
channel for the window logic between it and candidate H. The candidate stores
line the south edge on both sides of the span. The counts store touches the
west side of the span on the north edge, facing the scorer. The cleanup store
takes the north-east corner, above the RGB pins, and the corner has room for
two more passes.

Pins
----

=====  =================  =========  ===========================================
Edge   Ports              Layer      Placement
=====  =================  =========  ===========================================
west   pix_clk,           M4         placed by the pin placer between
       pix_rst_n, raw_*              y = 92.16 and 190.56 um, above the raw store
east   rgb_*              M4         placed by the pin placer between
                                     y = 8.16 and 106.56 um, below the cleanup
                                     stores
south  stat_in_*,         M5, M7     fixed by the pin script, inside the span
       fab_clk,
       fab_rst_n
north  stat_out_*,        M5, M7     fixed by the pin script, with scan_pix_*
       scan_*                        spread over the rest of the edge
top    VDD, VSS           M9         the grid's straps
=====  =================  =========  ===========================================

The sensor front end abuts the west edge and the tone block the east edge, so
their M4 pins must meet ours at the same y. The pin placer orders the west and
east pins within their ranges in each run, so the neighbours must take those
positions from the release LEF. In run
``full-f2`` the raw pins and pix_rst_n lay between y = 150.25 and 161.39 um
with pix_clk at 190.48 um, and the RGB pins between y = 102.64 and 106.48 um.

The statistics bus keeps the fabric's bit order from west to east:
stat_*_data[0] is westmost, the data bits rise eastward and the sideband bits
follow east of data bit 255. Bit n of the 288 (data bits first, then the
sideband) is aimed at x = 130.74 + 0.12 n um and snapped to the track grid of
its layer. Even bits are on M5 (pins of 0.024 x 0.084 um, 0.24 um apart) and
odd bits on M7 (0.032 x 0.070 um). The positions follow from the outline
alone, so they are the same in every run with this outline:

=====================  =========  ==========
Pin                    Layer      x (um)
=====================  =========  ==========
fab_clk (south)        M5         129.756
scan_fab_in (north)    M5         129.756
scan_en (north)        M5         128.748
stat_*_data[0]         M5         130.764
stat_*_data[1]         M7         130.832
stat_*_data[127]       M7         146.000
stat_*_data[128]       M5         146.124
stat_*_data[255]       M7         161.360
stat_*_side[0]         M5         161.484
stat_*_side[31]        M7         165.200
fab_rst_n (south)      M5         166.188
scan_fab_out (north)   M5         166.188
=====================  =========  ==========

The 27 pairs of scan_pix_in[k] and scan_pix_out[k] sit on M5 on the north
edge, 1.0 um apart within a pair, spread evenly over the edge outside the span
(x = 6.30 um for scan_pix_in[0] to 289.60 um for scan_pix_out[26] in run
``full-f2``).

Clocks
------

=====  =======  =======  =======  =========================  ==================
Mode   pix_clk  fab_clk  scan_en  Setup uncertainty          Hold uncertainty
=====  =======  =======  =======  =========================  ==================
func   1.0 ns   1.0 ns   0        30 ps pix, 35 ps fab       8 ps
shift  10 ns    10 ns    free     30 ps pix, 35 ps fab       8 ps
=====  =======  =======  =======  =========================  ==================

The two clocks are asynchronous and no path crosses between them, so the
top-level SDC needs no exception between them inside the block. The pixel tree
is rooted at the pix_clk pin on the west edge, and the fabric tree stays inside
the bus span.

The top-level tree should treat each clock pin as a sink with the block's mean
insertion delay below, so that the block's registers are clocked, on average,
together with the registers of the sensor front end, the tone block and the
fabric. The port budgets count from this mean arrival. Each figure is the mean
over the registers of the midpoint between early and late arrival, from the
sign-off of run ``pace-b`` (``runs/16_reset_pacing_shift.rst``).

=======  ======  =================  ======================
Clock    Corner  Mean arrival (ns)  Registers (ns)
=======  ======  =================  ======================
pix_clk  SS      0.520              0.481 to 0.577
pix_clk  TT      0.387
pix_clk  FF      0.311
fab_clk  SS      0.174              0.166 to 0.182
fab_clk  TT      0.128
fab_clk  FF      0.103
=======  ======  =================  ======================

The range over all registers was measured at SS only, by the clock tree check
on nominal arrivals and the extracted parasitics. Every port register lies
within 26.3 ps of the mean at every corner, against the 50 ps that sign-off
allows. In shift mode every register is clocked, those behind the clock gates
included, and the arrivals are the same as in func mode.

Port budgets
------------

A budget is the part of the 1.0 ns cycle that the block leaves to the outside,
counted from the mean clock arrival at the block's registers. An input budget
of 450 ps means the neighbour's data reaches our pin at most 450 ps after that
edge. An output budget of 400 ps means our data reaches the pin early enough
to leave the neighbour 400 ps before the next edge, so at 600 ps minus the
uncertainty. Every minimum delay is 0 ps. Every input is driven by a BUFx2 in
the constraints, the clock pins too, and every output drives 10 fF.

=================================  =========  ==========  ==========  ==========  =================
Ports                              func in    func out    shift in    shift out   Neighbour
=================================  =========  ==========  ==========  ==========  =================
raw_* (raw_tready is the output)   450 ps     450 ps      450 ps      450 ps      sensor front end
rgb_* (rgb_tready is the input)    400 ps     400 ps      400 ps      400 ps      tone block
stat_in_*, stat_out_*              550 ps     550 ps      550 ps      550 ps      fabric
pix_rst_n, fab_rst_n               500 ps                 500 ps                  reset logic
scan_en                            200 ps                 3.0 ns                  test controller
scan_pix_*, scan_fab_*             200 ps     200 ps      3.0 ns      3.0 ns      test controller
=================================  =========  ==========  ==========  ==========  =================

In func mode, case analysis holds scan_en at 0, so scan_en is untimed and its
200 ps figure times nothing there. The other scan ports are timed at 200 ps so
that they stay constrained. In shift mode, case analysis holds the scan flops'
SE pins at 1 instead and leaves scan_en free, so every flop behind a clock gate
is clocked. scan_en is then timed on pix_clk to the clock gates' SE pins,
because every clock gate is in the pixel domain. Its delay to the scan flops'
SE pins is not timed by sign-off in either mode.

In shift mode the tester may change scan_en from the shift clock edge up to
3.0 ns after it, counted like every budget from the mean clock arrival at the
registers, and must keep it steady until the next change. scan_en reaches
about 19,900 SE pins through a long buffer chain, so a change takes several
nanoseconds to settle at SS. The scan flops nearest the port would miss hold
at their SE pins with a change right at the edge, so the ECO stage times
scan_en to every SE pin in shift mode and delays those pins with buffers on
the scan_en tree, each right after the driver of a net that reaches them. The
scan enable check (``make check-scan-enable``) times scan_en in the window of
the shift-mode constraints to every scan flop and clock gate SE pin
at SS and FF on the routed database. In shift mode the functional ports keep
their budgets.

The raw inputs now go to a register slice at the port, so raw_tvalid,
raw_tuser, raw_tlast and raw_tdata load registers only. In the release 1.0
layout (runs ``full-f3`` and ``eco-e6``) raw_tuser[1] reached
``u_input.rows_left[11]`` through ten cells and 425 ps of logic, and met the
450 ps budget only after the ECO stage's threshold swaps. No flow run has timed
the slice yet, so the raw row of the table above rests on the release 1.0
figures until one does.

rgb_tready is unchanged. It is the output register's load enable and reaches
113 register endpoints through at most eight cells. In release 1.0 its worst
setup slack at SS was +1.0 ps on run ``full-f3``'s routed database and +70.2 ps
after the ECO stage's swaps (run ``eco-e6``). So it met its 400 ps budget
before the swaps with almost no margin, and a register slice on the RGB side
is the fix if a later sign-off misses there.

Resets
------

Both resets are synchronous and active low, and each acts on its own domain
alone. The block samples each reset in registers at its port and has no
synchronizer, so the top must assert and release each reset on its own clock
and meet the 500 ps budget. The shortest reset is one cycle low. Below, e0 is
the first rising edge that samples the reset low, e1 the edge after it, and er
the first edge that samples it high again.

Pixel reset (pix_rst_n, on pix_clk):

=====================  ==================================  ====================================
Edges                  Raw stream                          RGB stream
=====================  ==================================  ====================================
e0                     a word taken here is dropped        a transfer completes normally
after e0 to er + 1     raw_tready low, so no word is       rgb_tvalid, rgb_tuser and rgb_tlast
                       taken at e1 and a word offered at   low, so no transfer completes at e1
                       er + 1 is held
er + 2 on              raw_tready is high and the first    words follow as the new frame
                       word is taken at er + 2             leaves
=====================  ==================================  ====================================

A pixel reset empties the register slice at the raw port, the pipeline, the
output FIFO and the echo queue, and restores the configuration defaults. A
frame in progress is abandoned, so the tone block sees it end early and must
wait for the next rgb_tuser[0]. The statistics bus runs on untouched.

Fabric reset (fab_rst_n, on fab_clk):

=====================  ============================================================
Edges                  Statistics bus
=====================  ============================================================
e0 to er               words sampled on stat_in are lost
after e1 to er + 1     stat_out_data and stat_out_side are zero
er + 1                 stat_in is sampled again, and this word leaves after er + 2
=====================  ============================================================

The pixel streams are not disturbed by a fabric reset. The testbench checks
each reset alone in mid-traffic and the first access after it (specification,
section "Verification").

Configuration words
-------------------

A raw word with raw_tuser[1] high is a configuration word. Bits [15:13] select
a register and bits [12:0] carry the value:

======  =================  ===============================================  ============
Select  Register           Value taken                                      Default
======  =================  ===============================================  ============
0       stripe width W     value with bit 0 cleared, limited to 32 to 512   512
1       frame height H     value limited to 8 to 8191                       1024
2       pattern phase      row offset [5:3], column offset [2:0]; 6 and 7   0, 0
                           are taken as 0 and 1
3       cleanup enable     bit p enables pass p                             all on
4 to 7  none               echoed only
======  =================  ===============================================  ============

A word is taken as soon as raw_tready allows, even inside a frame, and becomes
active at the next frame start. So the front end can send the width, height and
phase of the next stripe while the current one is still running. Every word is
echoed on the RGB stream with rgb_tdata[15:0] equal to the word,
rgb_tdata[35:16] zero, rgb_tuser equal to its raw_tuser and rgb_tlast equal to
its raw_tlast. The tone block tells echoes from pixels by rgb_tuser[1]. Echoes
keep the order of their words, follow every pixel of the frames that ended
before the word was taken and precede the first pixel of every later frame.
Four echoes can wait, and raw_tready stays low while four wait. Every
configuration word also holds raw_tready low for the two cycles after it, so a
word sent inside a row costs the row three cycles.

Raw stream timing
-----------------

The front end sees raw_tready fall only after a cycle in which it sent a word.
With rgb_tready high that happens after a row's last pixel, after a
configuration word, after every frame start and after the last pixel of each
frame. With P = 1:

==============================  ==============================================
Word sent at edge t             Next word taken at
==============================  ==============================================
pixel inside a row              t + 1
configuration word              t + 3, later while four echoes wait
frame start between frames      t + 3 without raw_tlast
column W-2 of the last row of   t + 3 when the word before it was sent two or
a frame                         more cycles earlier, otherwise t + 1
last pixel of a row, on         t + 8, so a gap of 7 cycles or more costs
column W-1                      nothing
last pixel of a row, on         t + (W-1-c) + 8, for example t + 23 at
column c before W-1             W = 32 and c = 16 (a frame start with
                                raw_tlast is such a row, one pixel long)
last pixel of a frame           one edge after the frame's last pixel
                                leaves, (4 + P) (L + 5) + 15 cycles later
                                for a line period L (table below)
early frame start               after the frame in progress has been completed
==============================  ==============================================

So a frame costs the front end two cycles more than its pixels and gaps, all
after pixel (0, 0). The block closes the port behind column W-2 of the last row
only when that pixel follows a pause or a configuration word, and then the
frame costs two cycles more, at most once per frame. The stop behind the last
pixel costs nothing, because the flush follows it. A steady source never
meets the stop behind column W-2, so the last row enters in W cycles like the
others. In the testbench's workload run (W = 512, 16-cycle gaps) no output row
leaves more than 528 cycles after the one before (``signoff`` bench run
``slice-fix/bench2``).

The flush rows of a whole frame follow each other at the frame's own line
period L, the fewest cycles between the starts of two consecutive rows of the
frame, so the flush and drain take one line period a row. With rgb_tready high, a 16-cycle gap and no configuration word
inside the frame, the last pixel leaves (4 + P) (L + 5) + 14 cycles after the
edge that took it, and the port reopens one edge later
(``make latency-frame-end``):

=====  ======  =====  ========================  =========================
P      W       L      last pixel out (cycles)   raw_tready high (cycles)
=====  ======  =====  ========================  =========================
1      32      48     279                       280
1      512     528    2,679                     2,680
2      32      48     332                       333
2      512     528    3,212                     3,213
3      32      48     385                       386
3      512     528    3,745                     3,746
=====  ======  =====  ========================  =========================

A line period over 4,095 cycles paces the flush rows at 4,095. A frame cut
short by an early frame start is not paced, because each period that it has
shown may hold a pause: the zero rows that complete it and its flush rows
each begin as soon as the border slots of the row before have passed, so its
rows leave sooner than those of a steady frame. A pause of the source delays
the rows that wait through it by the pause, and the rows after it, the flush
rows and a frame started after it keep their latency (``make check-latency``,
with a 1,000-cycle pause ahead of a whole frame's last row and ahead of the
row in which an early start cuts a frame short, row 1 or row 4).

When the tone block holds rgb_tready low, the block still takes up to two
words that it cannot use yet, and keeps them in order. A source that stops
when raw_tready falls therefore needs no buffer of its own for the words it
has already sent. No word of the next frame waits in the block through a
frame's flush, whether or not the frame's last pixel carries raw_tlast.

Line metadata and latency
-------------------------

The tone block carries line metadata through a matched delay. With rgb_tready
high and a source that keeps its line period L (W pixels plus a gap G of at
least 4 + P + 2 cycles), a pixel leaves 4 + P = 5 rows plus a few tens of
cycles after it was taken at the port. In the testbench's workload run
(W = 512, G = 16) the largest latency is 2,681 = 5 L + 41 cycles, against
2,679 with the slice alone and 2,678 in release 1.0 (``signoff`` bench run
``slice-fix/bench2``). The specification allows up to (4 + P) L + 56 cycles,
so a design change may still move the 41.

The latency check (``make check-latency``) measures 443 cycles at W = 64
against 456 and 1,123 at W = 200 against 1,136 on the same RTL.

Every row of a steady frame leaves the same number of cycles after it entered,
the last 4 + P rows included, because the flush rows that push them out keep
the frame's line period. The latency check holds every pixel but (0, 0) of a
512 x 16 frame to one latency: 2,679 cycles with 16-cycle gaps and 2,799 with
40-cycle gaps at P = 1, and 3,745 and 3,913 at P = 3. Pixel (0, 0) leaves two
cycles later, behind the frame start's two-cycle stop. A matched delay of that
many cycles therefore carries the metadata of every row. A pause of the source
or a low rgb_tready cycle shifts every later row, so a delay in cycles fits
steady traffic only. rgb_tuser[0] marks pixel (0, 0) and rgb_tlast marks the
last pixel of each row, so a tone block that must also follow unsteady traffic
can match the metadata of row y to the y-th row end after the frame start.

Power
-----

The sign-off power of run ``rel-a`` is taken at SS on the activity of the
testbench's workload run, averaged over its whole 11,167 ns. This includes the
cycles before the first pixel leaves (the workload latency of section "Line
metadata and latency") and the drain after the last input row, so it is an
average over filling, full rate and draining rather than a full-rate figure.

=========================  ==========
Group                      Power (mW)
=========================  ==========
clock network              25.6
registers                  28.9
combinational logic        16.6
SRAM macros                50.3
total                      121.3
=========================  ==========

Leakage is 1.6 mW of the total. At 0.63 V the total is about 192 mA on each
rail.

VDD and VSS are brought out as the vertical M9 straps of the block's grid,
1.2 um wide, running over the whole core height. The straps of the two nets
alternate at a pitch of 5.4 um for each net, derived in the specification's
section "Power grid". Run ``full-f3`` has 54 straps of each net, with VSS at
x = 4.86 + 5.4 k um and VDD at x = 7.56 + 5.4 k um (k = 0 to 53, centres).
The top-level grid must connect to every strap.

The block's static IR-drop limit is 3% of 0.63 V on each rail, with 5 mW for
each 256x256 macro, 3 mW for the 256x128 and 2 mW for the 256x64. Run
``full-f2`` dropped 1.99% on VDD and 3.84% on VSS, which misses the limit, on
the older 10.8 um grid. The top level's drop to the block's straps adds to the
block's own, so the chip's share for each instance must allow for both.

Estimates
---------

The SRAMs are the kit's fakeram macros, whose Liberty views are typical only.
Every timing figure that involves them is an estimate: the slacks, the clock
insertion delays and port register spreads above, and the port budgets as
met. The constraints derate the SRAMs by 10% instead of 5% for this reason.
The SRAM power is what their Liberty and the stated macro powers give, so the
power and the IR drop are estimates too, and the activity comes from a
simulation without delays, which leaves glitch power out. The cycle counts
(latency, throughput and the matched delay), the pin positions and the outline
do not rest on these views.

Scan
----

Every flop is an SDFH scan flop after the floorplan stage, stitched by location
into 27 pixel-domain chains of 706 or 707 flops and one fabric-domain chain of
612 (the limit is 800). Within a chain the flops of one clock gate follow each
other. SDFH has only an inverting output, so every chain inverts and a tester
expects the shifted-out stream inverted once for each flop. scan_en also drives
the test enable of every clock gate.

Views
-----

``make`` targets build every view from the RTL and the flow scripts in this
repository, and nothing of a run is committed.

==============  ==========================================================
View            Made by
==============  ==========================================================
netlist         synthesis (``make synth``), then the routed netlist
SDC             ``constraints/func.sdc`` and ``constraints/shift.sdc``
DEF, ODB        ``make place``, ``make cts``, ``make route``, ``make final``
GDS             ``make final``, streamed with the platform's layer map
SPEF            extracted by ``signoff`` from the routed database
LEF, Liberty    written from the routed database for the release, one corner
                a session (not written for run ``full-f2``)
==============  ==========================================================
