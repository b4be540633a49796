Clock tree and scan hops
========================

Release 1.0 missed the clock slew limit at two register clock pins and the
slew limit at one scan input. Both were mended at the stage that made them:
the clock tree stage (``flow/cts_post.tcl``) and the scan stitcher
(``flow/scan_stitch.tcl``). The first build with the raw slice (run
``repro-a``, commit 52a351c) then showed a third fault in the tree, branch
buffers far from their loads, which is fixed in the same stage.

Registers on trunk nets
-----------------------

The tree builder can leave a register out of its sink clusters and wire it
straight to a trunk above the leaf buffers, even beside other registers of its
branch. In run ``full-f3`` that happened to ``u_cand_d45`` centre register 24
(at the far end of a 70 um net) and ``u_scorer.luma_step_max[31]``, which read
69.2 ps of clock slew at TT once routed, and in the clean rebuild to one
register at 102.3 ps. The tree stage now gives each such register a BUFx4
leaf beside it, shared by registers of the same trunk within 10 um, and the
stage fails (``FLW-0753``) if any register clock pin is left on a net that
also drives a clock buffer or gate. Its log counts them (``FLW-0752``) and
gives the worst TT clock slew on the placement estimate with its margin to
60 ps (``FLW-0755``), measured in a second OpenROAD session with the TT
libraries.

On run ``full-f3``'s placed database (trial ``cts-f3``):

========================================  ==========  ==========
Figure                                    before      after
========================================  ==========  ==========
register clock pins on trunk nets         3           0
worst TT register clock slew, estimate    68.9 ps     34.7 ps
own clock tree check                      FAIL, skew  PASS, skew
                                          0.163 ns    0.149 ns
hold buffers of the tree stage            8,423       4,323
========================================  ==========  ==========

We did not trace why the hold buffer count fell by half in that trial.

Branch buffers far from their loads
-----------------------------------

In run ``repro-a`` the tree stage moved two registers off trunks, yet its log
read::

    [INFO FLW-0755] clock slew at TT, placement estimate: worst 62.4 ps at 19739 register clock pins (u_scorer.out_counts[2]$_DFF_P_/CLK), -2.4 ps of margin to 60 ps, 3 over it
    [INFO FLW-0756] clock slew at TT on the clock buffer and gate inputs, not judged: worst 161.2 ps (clkbuf_leaf_256_pix_clk_regs/A)
    [INFO RSZ-0032] Inserted 12996 hold buffers.
    worst slack min -31.77

The worst hold path ended at ``u_cand_h.capture[2]``, whose leaf buffer took
88 ps at FF. Its driver ``clkbuf_5_0__f_pix_clk_regs`` stood at x = 101.5 um,
just east of ``u_cand_v``, and drove ten leaf buffers in the channel between
the raw store and ``u_cand_h`` at x = 22 to 29 um, up to 130 um away. The
builder splits the sink region geometrically and puts each branch point that
falls on a macro at the macro's nearest edge, so on this floorplan, with four
candidate stores along the south edge, 32 clock buffers drove a load over
60 um away. The stage now moves every builder buffer whose loads' centre lies
over 20 um away to the free point nearest that centre, the deepest level
first, so that a parent follows its moved children.

Hold repair also stopped (``RSZ-0064``) on scan hops between gated branches,
for example ``u_scorer.s2_carry[151]`` to ``u_output.g_fifo[0].entry[0][19]``
SI at -18.6 ps with three buffers in place, although the hop had 759 ps of
setup slack at SS. Each SI pin left under the 15 ps hold margin now gets BUFx2
stages of its own on its scan path (``FLW-0758``).

On run ``repro-a``'s placement (trial ``cts-t1``, commit 33b26a4):

=======================================  ============  ============
Figure                                   ``repro-a``   ``cts-t1``
=======================================  ============  ============
buffers moved toward their loads         none          77
worst centre distance of a buffer        153.8 um      34.4 um
worst TT register clock slew, estimate   62.4 ps (3    41.1 ps
                                         over 60)
worst TT clock slew at a buffer input    161.2 ps      131.7 ps
hold buffers of the tree stage           12,996        6,089
scan hold stages                         none          109
worst hold after the stage               -31.8 ps      -3.1 ps
=======================================  ============  ============

The 131.7 ps is on the input of the fab_clk root buffer, which the port's
driving cell sets; sign-off judges clock slew at the register pins.

Scan hops
---------

The 108 um hop to ``u_pixel_control.g_unit[10].reset_copy/SI`` came from the
stitcher walking each clock group whole, across other groups' flops and back.
Groups are now cut at height gaps over half the hop limit, hops over
``SCAN_HOP_LIMIT`` (50 um) get a BUFx2 beside their driver, and any scan input
still over ``SCAN_SLEW_TARGET`` (224 ps, 70% of the limit, since routed slews
came out up to 41% over the placement estimate) gets one too, before the
design repair of placement sees the nets.

==========================================  ============  ============  ============
Figure                                      ``full-f3``   trial on      ``repro-a``
                                            stitcher      ``full-f3``
==========================================  ============  ============  ============
longest hop without a buffer                145 um        51 um         50 um or less
hops over 50 um, buffered                   none          not logged    35
scan inputs buffered for slew               none          not logged    14
worst SI slew at SS, placement estimate     283.5 ps      224.3 ps      217.6 ps
==========================================  ============  ============  ============

The two trial placements on ``full-f3``'s floorplan gave byte-identical
databases.

Late gated branches
-------------------

The tree stage balances only gates whose flops are early, by delay stages
ahead of the gate. In the first build of commit b533ca2 (run ``full-h1``,
global route only in this session) a different placement gave gated means
from 522.5 to 579.6 ps against the free tree's 534.0, 0 pix_clk port
registers over 50 ps from their mean (worst 41.6 ps), and 12,062 hold buffers
in the tree stage, against 6,089 in ``cts-t1``. A trial that first delayed the
free tree's root to the latest gated branch (trial ``cts-t2``, two BUFx2
stages) narrowed the gated means to 565.6 to 583.3 ps around the free tree's
574.6, but put in 14,051 hold buffers and left 7 port registers over 50 ps
from their mean (worst 56.5 ps), so it was not kept. Where the hold misses of
such a tree come from is still open.
