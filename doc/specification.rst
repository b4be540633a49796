Biebrza-DMS specification
=========================

Biebrza-DMS is the X-Trans demosaic engine of the camera processor. It takes a
12-bit raw stripe, up to 512 pixels wide, on AXI4-Stream and returns 36-bit RGB
at one pixel per cycle on a 1.0 GHz pixel clock. It is hardened as one flat
ASAP7 block. The die carries two instances, each on its own vertical stripe.

The method follows "Adaptive Homogeneity-Directed Demosaicing Algorithm"
(Hirakawa and Parks), sections 3.2 to 3.5, extended from two directions to
four: horizontal (H), vertical (V) and the two diagonals (D45, D135). For each
pixel we build one full-colour candidate per direction, convert each candidate
to a luminance and two opponent-chroma terms, score how homogeneous each
candidate is around the pixel, pick the most homogeneous direction and clean
the result with median passes on the colour differences.

A second clock, the fabric clock, carries the fabric's 256-bit statistics
return bus and its 32 sideband bits across the block through two register
stages. Nothing joins that bus to the pixel logic.

The ports, the stream rules and everything seen at the ports are in the
interface specification (Biebrza-DMS interface, all sections). This document
fixes the arithmetic, the pipeline, the memories, clocking and the floorplan.
The reference model in ``model/`` implements the pixel arithmetic of this
document bit for bit, and every expected result of the testbench comes from it.

Parameters
----------

=====================  =========  ===========================================
Name                   Value      Meaning
=====================  =========  ===========================================
``CLEANUP_PASSES``     1          number of median passes (P), 1 to 3
``SCAN_PIX_CHAINS``    27         pixel-domain scan chains (K)
stripe width (W)       32 to 512  even, set by a configuration word
frame height (H)       8 to 8191  set by a configuration word
=====================  =========  ===========================================

P was set at the first synthesis to come nearest the planned 50,000 cells, and
K so that no chain holds more than 800 flops with about 10% spare. With two
passes and the hierarchy kept, synthesis gave 119,706 cells; flat with one pass
it gave 91,010 cells. A pass costs about 8,700 cells, so one pass comes
nearest the plan. The plan's estimate was low in every unit; the runs record
"First synthesis" gives the count by unit. The register clones that keep every
register output within 32 loads bring the design to 91,531 cells and 19,727
flops, 612 of them on fab_clk, so the 27 pixel chains hold 706 or 707 flops
each, 11.6% under the limit.

The RTL is frozen at commit 0e705b9, which carries the register clones and
the output resets that the first runs to the clock tree called for. After the
freeze an RTL change needs a reason from a report, a review or a failing test,
and the runs record it. These are the changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Change
     - Reason
     - Effect at the ports
   * - Register slice of two words at the raw stream port, in front of the
       input unit's framing (``u_input.u_slice``, ``dms_raw_slice``)
     - The release 1.0 sign-off timing report. The worst setup path at SS ran
       from raw_tuser[1] to ``u_input.rows_left[11]``, with ten cells and
       425 ps of logic behind the 450 ps input budget. It met at +10.4 ps only
       after the ECO stage had swapped 116 cells to LVT, and before the swaps
       45 endpoints failed, all fed from raw_tvalid and raw_tuser. With the
       slice the port pins load registers only.
     - One cycle more latency (2,679 cycles in the sustained workload).
       raw_tready is low for 4 + P + 2 cycles after a row end instead of
       4 + P, so rows need a gap of 4 + P + 2 cycles for full rate, and it is
       low for two cycles after each configuration word. Two framing cases
       still let a word wait in the slice, which the next change closes.
   * - The slice closes the port behind every frame start, not only one
       inside an open frame, and behind each pixel that the input unit takes
       in the last two columns of a frame's last row (``frame_ending``). The
       first version, commit b533ca2, used the last six columns.
     - The testbench's raw_slice run (design review row A3). A frame start
       right behind a frame's first pixel got past the slice, because the
       unit's frame state lagged the port by a cycle, and the first pixel
       after it left 792 cycles after its transfer at the port against a
       bound of 296. A last row that ended at column W-1 without raw_tlast
       let the next frame's start into the slice, and it left after 503
       cycles. The six-column rule closed both cases but held columns W-5 to
       W-2 of every last row for two cycles. Output rows 9 and 10 of the
       workload run left 536 cycles apart against 528, and in the line_gaps
       and raw_slice runs a few pixels missed the testbench's latency bound
       by one cycle (row A5). Two columns are enough, because while
       raw_tready is high the slice holds at most one word that the unit has
       not taken.
     - raw_tready is low for two cycles after every frame start, so a frame
       costs two cycles more at full rate. Column W-2 of a frame's last row
       closes the port only when it enters an empty slice, which costs two
       more cycles, and the stop behind column W-1 overlaps the flush. Rows
       leave 528 cycles apart in the workload run, and its latency grows from
       2,679 to 2,681 cycles (``signoff`` bench run ``slice-fix/bench2``).
   * - Register copies in the slice: two copies of ``spare_open`` enable the
       spare entry's 19 registers (10 and 9) in place of raw_tready, and two
       copies of ``spare_select`` steer the output entry's 19 registers in
       place of ``spare_valid``.
     - The fanout report of the release build ``rel-a`` (``make signoff`` at
       commit 1c4d667): raw_tready drove 41 leaf loads and ``spare_valid``
       40, against the requirement that no register drives more than 32
       loads after cloning. Both registers came with the slice. With one copy
       each, ``spare_open`` and ``spare_select`` drove 39 (run ``pace-b``),
       since each register hangs on its enable or select through about two
       gates.
     - None. Each copy equals its original in every cycle, so timing at the
       ports, latency and throughput stay as they were.
   * - pix_rst_n from the port also clears raw_tready (and its copy
       ``spare_open``), rgb_tvalid, rgb_tuser and rgb_tlast.
     - The requirement that no port accepts a transfer while the logic behind
       it is in reset, and AXI4-Stream's rule that TVALID is low during
       reset. Both port registers saw the reset only through the reset copies,
       one edge after e0, so a raw word offered after e0 was taken at e1 and
       dropped, and a waiting RGB word stayed valid through e1.
     - raw_tready and rgb_tvalid are low from just after e0 until er + 1, so
       no raw word is taken and no RGB transfer completes at e1 (interface
       specification, "Resets").
   * - The flush rows that end a whole frame begin one line period after the
       row before, the period being measured on the frame's rows from the
       port (next row). A frame cut short by an early frame start is not
       paced (last row).
     - The requirement that the tone block carries line metadata through a
       matched delay. The flush rows followed each other W + 4 + P cycles
       apart, so with a steady source the last 4 + P rows of a frame left
       earlier than the others, at P = 1 and 16-cycle gaps rows 11 to 15 of
       a 512 x 16 frame by 11 to 55 cycles.
     - Every row of a steady frame leaves the same number of cycles after it
       entered (``make check-latency``). The flush and drain take one line
       period a row, so the port reopens later after a frame's last pixel
       (integration notes, "Raw stream timing").
   * - The line period that paces those rows is the fewest cycles between the
       starts of two consecutive rows of the frame from the port, in place of
       the period of the frame's last two rows.
     - The interface specification, "Throughput and latency": a pause of the
       source delays a pixel by the pause. A pause before a frame's last row
       was repeated by every flush row behind it, so at P = 1 the rows before
       it left up to five times the pause late, and a frame started after a
       pause waited the paused period for every zero row of the cut frame.
     - A pause delays the rows that wait through it by the pause alone. A
       steady frame's latency and the port's reopening after its last pixel
       stay as they were.
   * - An early frame start clears the line period, so the zero rows that
       complete the cut frame and its flush rows are not paced: each begins
       as soon as the border slots of the row before have passed.
     - The interface specification, "Throughput and latency": a pause of the
       source delays a pixel by the pause. A frame cut short in row 1 has
       shown one period, from row 0 to row 1, and a pause ahead of row 1 lay
       in it, so each zero row and flush row of that frame waited the pause
       again. With a 1,000-cycle pause at P = 1 and W = 32, the frame started
       early left its first pixel 45,483 cycles after it was taken, against
       2,483 without the pause (``make check-latency``).
     - A pause ahead of the row cut short delays the rows taken before it by
       the pause, and the pixels taken after it keep their latency. A cut
       frame's rows leave sooner than those of a steady frame, and so does
       the frame started early: in the case above its first pixel leaves
       1,932 cycles after it was taken, with or without the pause. A whole
       frame is paced as before.

Pixel processing
----------------

All arithmetic is on integers. ``>>`` is an arithmetic shift (floor for
negative values), so ``(v + 2^(n-1)) >> n`` is division by ``2^n`` rounding
half up. ``clamp12`` limits a value to 0 to 4095.

Colour filter pattern
~~~~~~~~~~~~~~~~~~~~~

The sensor uses the 6x6 X-Trans pattern below, rows from the top. The
configured pattern phase (row offset ``ro`` and column offset ``co``, each 0 to
5) gives pixel (y, x) of the frame the colour ``PATTERN[(y + ro) mod 6][(x +
co) mod 6]``.

::

    G G R G G B
    G G B G G R
    B R G R B G
    G G B G G R
    G G R G G B
    R B G B R G

Border rule
~~~~~~~~~~~

Every neighbourhood in the engine (the 5x5 raw window and the 3x3 windows of the
later stages) reads outside the frame by mirroring without repeating the edge:
index ``-1`` reads ``1``, ``-2`` reads ``2``, ``N`` reads ``N-2`` and ``N+1``
reads ``N-3`` (N is the width or the height). A raw tap that is mirrored keeps
the colour that the pattern gives its source pixel, not the colour of the
position it stands in. Stripes are at least 32 pixels wide and frames at least
8 lines high, so one reflection always lands inside the frame.

Raw window
~~~~~~~~~~

For the pixel at (y, x), ``w(i, j)`` is the raw value of the tap at row offset i
and column offset j (each -2 to 2) after mirroring, and ``k(i, j)`` its colour.
The step of each direction, as (row, column), is H (0, 1), V (1, 0),
D45 (-1, 1) and D135 (1, 1). The ring is the eight taps around the centre,
listed in raster order: (-1,-1), (-1,0), (-1,1), (0,-1), (0,1), (1,-1), (1,0),
(1,1).

Green reference of a red or blue tap t: the green taps among its 4-neighbours
in the mirrored window, taken in the order left, right, up, down; the first two
are averaged, ``(g1 + g2 + 1) >> 1``. Every red or blue pixel of the pattern
has three green 4-neighbours, and a mirror removes at most one of them, so
there are always two.

Directional green
~~~~~~~~~~~~~~~~~

If the centre is green, ``G_d = w(0,0)`` in every direction. Otherwise, along
direction d with step s, each side (back, ``-s``; forward, ``+s``) contributes
the first green tap at distance 1 or 2. Then:

============================  =====================================
Nearest green, back/forward   G_d
============================  =====================================
equal distances               ``(gb + gf + 1) >> 1``
back at 1, forward at 2       ``(3 gb + gf + 2) >> 2``
back at 2, forward at 1       ``(gb + 3 gf + 2) >> 2``
only one side                 that side's green
============================  =====================================

This is the low-pass half of the paper's filterbank, section 3.2, equation (8),
with weights set by the distance to each green. The pattern has no red or blue
sample at distance 2 along most lines, so the high-pass term of the paper's
Bayer filter has no X-Trans counterpart and is left out. Across all 36 phases
and all border positions, one side always has a green within two taps (the
model's own test enumerates them), so no other case exists.

Red and blue from colour differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a colour X (red or blue): if the centre is X, ``X_d = w(0,0)``. Otherwise
the samples are the first two X taps in the ring taken in the order ``+s``,
``-s``, then the other six ring taps in raster order. With one such tap it is
used twice; with none, ``X_d = G_d``. With samples p1 and p2::

    diff = (w(p1) - gref(p1)) + (w(p2) - gref(p2))
    X_d  = clamp12(G_d + ((diff + 1) >> 1))

This is the paper's equation (11) with a two-tap low-pass filter on the
difference image, taken along the direction first.

Conversion
~~~~~~~~~~

Each candidate (R, G, B) maps to three tristimulus values through a fixed
matrix whose rows sum to 1024, so each value stays within 12 bits::

    X = (444 R + 385 G + 195 B + 512) >> 10
    Y = (218 R + 732 G +  74 B + 512) >> 10
    Z = ( 18 R + 112 G + 894 B + 512) >> 10

The rows are the usual linear-RGB to XYZ rows normalised to the D65 white. Each
value t goes through a 16-segment cube root, ``f(t) = base(k) + ((rise(k) *
(t - start(k)) + 2^(n(k)-1)) >> n(k))``, where segment k covers ``start(k)`` to
``start(k) + 2^n(k) - 1``:

===  =======  ====  =====  =====
k    start    n     base   rise
===  =======  ====  =====  =====
0    0        3     0      512
1    8        3     512    133
2    16       4     645    168
3    32       5     813    211
4    64       6     1024   266
5    128      6     1290   187
6    192      6     1477   148
7    256      7     1625   235
8    384      7     1860   188
9    512      9     2048   532
10   1024     9     2580   373
11   1536     9     2953   297
12   2048     9     3250   251
13   2560     9     3501   220
14   3072     9     3721   196
15   3584     9     3917   178
===  =======  ====  =====  =====

``base(k)`` is ``round(4095 * (start(k) / 4095)^(1/3))`` and ``rise(k)`` the
difference to the next segment's base (4095 after the last). From the three
cube roots fx, fy and fz::

    L = fy >> 2                                          (0 to 1023)
    a = clamp((69 * (fx - fy) + 32) >> 6, -256, 255)
    b = clamp((55 * (fy - fz) + 64) >> 7, -256, 255)

L, a and b are all in steps of a quarter of fy. The factors 69/64 and 55/128
are 500/116 and 200/116 of CIELAB, scaled to those steps, so distances in L and
in the a-b plane are comparable as in the paper's section 2.

Homogeneity score
~~~~~~~~~~~~~~~~~

For direction d, pixel n and a neighbour m (both mirrored into the frame), the
distances use direction d's own candidates::

    dL_d(n, m) = |L(n) - L(m)|
    dC_d(n, m) = (a(n) - a(m))^2 + (b(n) - b(m))^2

The thresholds follow the paper's section 3.5 over four directions. For each
direction d with step s, take the larger distance to the two neighbours along
s; each threshold is the smallest of these over the four directions::

    epsL(n) = min over d of max(dL_d(n, n - s_d), dL_d(n, n + s_d))
    epsC(n) = min over d of max(dC_d(n, n - s_d), dC_d(n, n + s_d))

The count of direction d is the number of 4-neighbours m (left, right, up,
down) with ``dL_d(n, m) <= epsL(n)`` and ``dC_d(n, m) <= epsC(n)``, 0 to 4.

Direction pick
~~~~~~~~~~~~~~

Each direction's counts are summed over the 3x3 neighbourhood of the pixel
(mirrored), 0 to 36. The direction with the largest sum wins; ties go to the
first in the order H, V, D45, D135. The pixel's RGB is the winner's candidate.

Cleanup
~~~~~~~

Each of the P passes takes the previous image. For every pixel, the 3x3
neighbourhood (mirrored) gives nine values of ``R - G`` and nine of ``B - G``::

    R' = clamp12(G + median(R - G))
    B' = clamp12(G + median(B - G))
    G' = G

This is steps 1 and 2 of the paper's section 3.3. A pass whose cleanup enable
bit is clear passes its input through unchanged, with the same latency.

Pipeline
--------

Pixels move through one pipeline under a single advance enable. In a cycle
with the enable high every stage moves one slot. A slot holds a pixel, a
flush position or nothing. The enable follows the output FIFO alone, so an idle
input cycle or a line gap enters as an empty slot and the pipeline keeps
moving.

Slot stream
~~~~~~~~~~~

Between units a slot carries these signals, all registered:

==========  ==================================================================
Signal      Meaning
==========  ==================================================================
valid       the slot holds a pixel or a flush position
sof         the slot is row 0, column 0 of a frame
eol         the slot is the last column (W-1) of its row
data        the unit's payload
==========  ==================================================================

Rows count from the slot with sof. Rows H and above are flush rows: their data
is ignored, but windows use them to emit the last rows of the frame. The input
unit sends 4 + P flush rows after the last row of each frame, each one line
period after the row before, the period being the cycles between the starts
of two consecutive rows of the frame from the port, the fewest that the frame
has shown so far. Every row of a steady frame then leaves the same number of
cycles after it entered, and a pause of the source delays only the rows that
wait through it, by the pause. A frame cut short by an early frame start is
completed with zero rows, and neither they nor its flush rows are paced: each
begins as soon as the border slots of the row before have passed, since every
period that such a frame has shown may hold a pause.

Window units
~~~~~~~~~~~~

The line store (radius R = 2), each candidate store, the selector's counts
store and each cleanup pass (R = 1) are window units. A window unit holds the
last 2R rows in its SRAM and forms the (2R+1) x (2R+1) neighbourhood, mirrored
as the border rule says. It emits the centre (y, x) in the slot where input
(y + R, x + R) arrives. For the last R columns of a row it uses the first R
empty slots after the slot with eol. So the unit delays every pixel by R rows
plus R slots, and it emits nothing for its first R input rows. Of the flush
rows it receives, the first R carry its last real rows, and it passes the rest
on as flush rows. Summed over the chain, R is 2 + 1 + 1 + P = 4 + P, which is
why the input unit sends 4 + P flush rows and leaves at least 4 + P empty slots
after each row.

A unit may carry a side field with its data that bypasses the SRAM. The side
field of input (y + R, x) leaves with the centre (y, x).

Units and cycle budget
~~~~~~~~~~~~~~~~~~~~~~

A unit's cycles count from the slot entering it to the slot leaving it, beyond
its line delay. A window unit's R column slots are part of its budget.

===============  ==================================================  ======  ======
Unit             Job                                                 Rows    Cycles
===============  ==================================================  ======  ======
input            register slice, configuration, framing, flush       0       3
line store       raw store, 5x5 window, colour map, four copies      2       5
estimators       four directional candidates (R, G, B)               0       5
conversion       four lanes to (L, a, b)                             0       8
candidate store  four stores of RGB and (L, a, b), 3x3 windows       1       4
scorer           distances, thresholds, counts                       0       6
selector         counts store, 3x3 sums, pick, RGB select            1       6
cleanup (each)   3x3 medians of R-G and B-G                          1       6
output           FIFO, AXI4-Stream master, echo                      0       2
===============  ==================================================  ======  ======

With P = 2 the budget is 51 cycles of the 56 allowed, and with the chosen
P = 1 it is 45. The input unit's third cycle is the register slice at the
port. The units as built take fewer cycles than their budgets (the window
units need only their R column slots and one register), and the sustained
workload stays within the bound of 5 x 528 + 56 = 2,696 cycles (its measured
latency is in the integration notes, section "Line metadata and latency").
Every pixel leaves ``(4 + P)`` line periods after it entered plus at most 56
cycles, where a line period is the time the source takes for one line (528
cycles for 512 pixels and a 16-cycle gap).

Candidate RGB path
~~~~~~~~~~~~~~~~~~

The selector picks the direction of pixel (y, x) about twelve cycles after the
candidate store has overwritten row y. So the candidate store reads the RGB of
all four candidates of row y (its oldest stored row, not mirrored) at the
scorer's centre (y + 1, x) and the scorer and selector carry these 144 bits as
their side field until the pick.

Memories
--------

Every memory is a single-port fakeram of the kit behind a wrapper. A word holds
two adjacent columns (2c and 2c + 1), so a stripe of 512 pixels needs 256
words. One word is read and one written in every pair of input slots: the read
in the slot of column 2c fetches word c + 1 (word 0 at the last even column of
a row, for the next row), and the write in the slot of column 2c + 1 stores
word c with the rows shifted by one. A read's data is captured in the cycle
after the read by a register that runs on the free clock, so a stall of the
advance enable cannot lose it. The SRAM is enabled only in slots that access it.

===============  ===================  =====  ==========================================
Store            Macro                Used   Word (per column: 2 columns in a word)
===============  ===================  =====  ==========================================
raw store        fakeram_256x128      96     rows r-4 to r-1, 12 bits each
candidate (x4)   fakeram7_256x256     256    rows r-2, r-1: R, G, B 12 bits, L 10, a 9, b 9
counts           fakeram_256x64       48     rows r-2, r-1: four 3-bit counts (H, V, D45, D135)
cleanup (xP)     fakeram7_256x256     152    rows r-2, r-1: G 12 bits, R-G 13, B-G 13
===============  ===================  =====  ==========================================

Within a word, column 2c fills the low half and column 2c + 1 the high half.
Within a column, the oldest row is in the lowest bits. The kit's simulation
models OR a write into the old word, so the testbench and gate simulation use a
model of our own with the same pins, which overwrites, and whose read data is
unknown after every clock edge without an enabled read.

Flow control
------------

The output unit computes the advance enable from its FIFO's fill level. The
enable is registered and cloned so that no register drives more than 32 loads;
the clones drive every pipeline clock gate and SRAM enable. The FIFO has 16
words and admits new slots while at least 6 words are free, which covers the
words that arrive while a low enable travels to the stages. Echo words join the
FIFO in cycles without a pixel.

A stage register in the pipeline is clocked through a clock gate whose enable
is the advance enable or the active pixel reset. The reset term opens every gate
while the reset is active, so a reset clears stages that hold pixels during an
input pause or a full-FIFO stall. Registers outside the pipeline (the SRAM read
capture, the FIFO, the input and output control) run on the free clock.

Reset
-----

Both resets are synchronous and active low. Each is sampled at its port by
register copies, and the logic behind them counts as in reset from the next
edge on. raw_tready, rgb_tvalid, rgb_tuser and rgb_tlast also take pix_rst_n
straight from the port, so both streams close at the edge that samples it low.
The interface specification gives the outcome at the ports cycle by cycle.
A pixel reset empties the pixel pipeline, drops what is in flight, clears the
echo queue and restores the configuration defaults, while the statistics bus
runs on. A fabric reset clears both bus stages while pixels keep moving. The
shortest reset pulse is one cycle low at one rising edge.

Clocks, modes and scan
----------------------

=====  =======  =======  =======  =========================  ==================
Mode   pix_clk  fab_clk  scan_en  Setup uncertainty          Hold uncertainty
=====  =======  =======  =======  =========================  ==================
func   1.0 ns   1.0 ns   0        30 ps pix, 35 ps fab       8 ps
shift  10 ns    10 ns    free     30 ps pix, 35 ps fab       8 ps
=====  =======  =======  =======  =========================  ==================

The two clocks are asynchronous and no path crosses between them. Timing is
signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

In func mode, case analysis holds scan_en at 0, so scan_en is untimed. In shift
mode it holds the scan flops' SE pins at 1 instead and leaves scan_en free, so
every flop behind a clock gate is clocked. scan_en is then timed on pix_clk to
the clock gates' SE pins (integration notes, section "Port budgets"). Its path
to the scan flops' SE pins is not timed by sign-off in either mode.

All flops are plain D flops (the resets are synchronous). After the floorplan
they are swapped to the kit's scan flop, SDFH, which has only an inverting
output, so the chains invert. After global placement the flops are stitched by
location into K pixel-domain chains and one fabric-domain chain, each within
one domain and at most 800 flops long. Inside a chain the flops of one clock
gate stay together, so that neighbours share a branch of the tree and shift
hold needs few buffers. The clock gates are ICGx1 cells with
scan_en on their test enable. The scan ports stand in the RTL with their
outputs tied low.

The pixel tree has its root at the pix_clk port on the west edge, and the
fabric tree stays inside the bus span. The SRAM clock pins are hung on the
register tree after the tree is built, about 50 ps ahead of the mean arrival at
their own window's registers, because the SRAM views ask 50 ps of hold at every
corner. At SS with the layout's parasitics each tree must meet these limits at
the register clock pins. They are on nominal arrivals, because the timing checks
apply the 5% OCV derate on top:

========================  ========  ==================================================
Figure                    Limit     Reason
========================  ========  ==================================================
insertion delay           0.70 ns   keeps the 5% late derate on the tree under 35 ps
skew (latest - earliest)  0.15 ns   hold repair stays near one buffer an endpoint
========================  ========  ==================================================

Floorplan
---------

The core outline is a rectangle of about 3:2, long side east-west, at 54%
utilization. The raw stream enters on the west edge and RGB leaves on the east.
The statistics bus enters on the south edge and leaves on the north in the
fabric's bit order, through a span about 40 um wide near the middle of the die
with no macro at either edge. Its two stages are fenced in that span at about
one third and two thirds of the height. Signals route on M2 to M7 and power
on M8 and M9. The flow's floorplan section of the integration notes gives the
macro places and the derivation of the outline.

Power grid
----------

Each supply is a mesh of vertical M9 straps, 1.2 um wide, that also form the
block's supply pins. Every standard cell row has M1 and M2 rails (18 nm wide)
stacked to each M9 strap of its net that it crosses, with two cuts a level.
The SRAMs have M5 straps across their M4 supply pins and horizontal M8 straps
from those to M9.

We size the grid from the workload's power at SS. Run full-f2 drew 121 mW at
0.63 V, about 192 mA on each rail, and the drop limit of 3% leaves 18.9 mV per
rail. With the platform's RC values, an M1 and M2 rail pair is 28 ohm/um and a
stack from M2 to M9 about 46 ohm (V2 to V4 at 17.2 and 11.8 ohm a cut, V5 a
single cut of 11.8, V6 to V8 at 8.2 and 6.3). About 75,000 um of rail per net
gives an average load of 2.6 uA/um, and clock buffers and register banks
reach about five times that.

With the straps of one net at pitch P, a rail span between two stacks drops
``i r P^2 / 8`` and a stack carries ``i P``. A rail that ends at an SRAM or at
the core edge is fed from one side, so its tail drops ``i r P^2 / 2``, and
this is the worst case. At five times the average load:

========  ===========  ===========  =========
P (um)    tail (mV)    stack (mV)   sum (mV)
========  ===========  ===========  =========
10.8      21           6.5          27
5.4       5.3          3.2          8.5
========  ===========  ===========  =========

The block uses P = 5.4 um, which leaves about half of the budget for the top
level's bumps and straps. The via arrays are legal by construction: a cut pitch
of 0.098 um keeps V6 and V7 cuts 66 nm apart (rule 45 nm) and V8 cuts 58 nm
(rule 57 nm), and the M8 to M9 arrays over the SRAMs use 0.114 um.

Verification
------------

The self-checking testbench drives the block at its ports only and takes
every expected word from the reference model. Its runs are listed in the
testbench notes (section "Runs"). Three of them answer the verification
requirements by name. Edges e0, e1 and er are those of the interface
specification, section "Resets".

=======================  =======================  ==================================================
Requirement              Run                      Checked
=======================  =======================  ==================================================
pixel reset alone, in    ``test=pixel_reset``     pix_rst_n is low for one cycle while words move on
mid-traffic, and an                               both streams, and later in an input pause and in a
access in the first                               full-FIFO stall. fab_rst_n stays high and the
cycle after it ends                               statistics bus is compared in each cycle around
                                                  the reset. The next word is taken at edge er + 2.
fabric reset alone, in   ``test=fabric_reset``    fab_rst_n is low for one, four and two cycles
mid-traffic, and an                               while pixel words move and pix_rst_n stays high.
access in the first                               stat_out is zero after edge er + 1, and the
cycle after it ends                               stat_in word sampled at edge er + 1 leaves after
                                                  edge er + 2.
sustained workload for   ``test=workload``        One 512 x 16 frame with 16-cycle gaps and
throughput and power                              rgb_tready high. Output rows are at most 528
                                                  cycles apart (figure ``bench_line_cycles``) and
                                                  every pixel meets the latency bound. The whole
                                                  run gives the activity for power.
=======================  =======================  ==================================================
