First synthesis
===============

The first synthesis of the full design ran with the hierarchy kept, two cleanup
passes and LVT, RVT and SLVT allowed (commit 1586be0's parent, ``flow/`` as then
configured). It gave 119,706 cells and 34,838 um2, against the plan's estimate
of about 54,000 cells before repair. Every unit came out above its estimate.

=================  ===========  ==========
Unit               Cells        Plan
=================  ===========  ==========
candidate store    24,185       2,500
scorer             22,994       13,000
conversion (4)     23,717       17,000
estimators (4)     13,315       5,000
cleanup (each)     8,743        2,500
line store         7,346        3,000
output             4,116        1,000
selector           3,333        5,500
statistics pipe    1,801        1,200
input              1,018        800
pixel control      363
=================  ===========  ==========

Three causes stand out. Each ASAP7 flop with a plain output costs a DFFHQN and
an inverter, and the pipelines carry wide words (the conversion lanes carry
RGB for eight stages, the scorer the four candidates' RGB for six). The
windows register every column of every tap row before mirroring, which is four
64-bit windows in the candidate store. And with the hierarchy kept, logic that
drives unread outputs (the candidate store's mirrored RGB taps) is not removed.

The cleanup pass count is the size knob that the specification allows. A pass
costs about 8,700 cells, so one pass comes nearest the planned 50,000. A second
synthesis with one pass, the hierarchy flattened and LVT and RVT only (SLVT is
capped at 25% of cells, and the unit runs showed ABC's speed script using 33%
SLVT) gave:

::

    Chip area for module '\biebrza_dms': 28526.006200
      of which used for sequential elements: 5291.956800 (18.55%)
        90663 2.85E+04 cells
      18148 DFFHQNx1_ASAP7_75t_L

Of the 18,148 flops, 594 are on fab_clk (the two bus stages and the fabric
reset copies), which gives 25 chains of about 702, 12% under the 800-flop
limit. CLEANUP_PASSES is therefore 1. SCAN_PIX_CHAINS was set to 26 from a flop
count of 19,324 read from a stale floorplan log; the placement then stitched
26 chains of 675 or 676 flops (16% spare). 25 chains come nearer the plan's 10%
spare, and K returns to 25 at the next synthesis.

Not checked here: timing (synthesis timing is not a sign-off figure) and the
cell count after scan, tree and repair, which the trial placement gives.
