ECO route
=========

The ECO stage's wiring step (a buffer for a slew or hold miss, a clock pin
moved off a long net) never finished on a routed database of the full block:
three tries in ``runs/10_eco_stage.rst`` stopped in the router's first pass
with 400 to 600 violations and then ``DRT-1231``. Each had called
``detailed_route`` on the whole routed database, as a full route does.

What the full block showed
--------------------------

Two probes on run ``full-f3``'s final database came before this record:

==============  ==================================================  ======================================================
Probe           Set-up                                              Outcome
==============  ==================================================  ======================================================
``probe1``      no change at all: fillers removed, then             0 violations at 10 and 20% of the workers, 377 at 30%
                ``detailed_route -no_pin_access -droute_end_iter    (17 minutes), 537 by 60 to 70%, then ``DRT-1231`` on
                1`` on 8 threads                                    ``u_scorer.s5_rgb4[126]$_DFF_P_/SE`` at 41 minutes,
                                                                    38.7 GB; the stored preferred access point of that
                                                                    pin existed
``eco-t1``      the stage's two moved clock pins, with the route    2 clock pins moved, 2 cells added, 7 nets rerouted;
                guides of 112,527 untouched nets cleared            421 violations at 30% (13 minutes), stopped at 41.6 GB
==============  ==================================================  ======================================================

So the violations and the stop came from the set-up, not from the change. A
whole-die ``check_drc`` on that database passed 40 GB within 8 minutes and was
stopped, and the router writes its report only at the end of a pass, so the
markers of the full block were never read by rule and layer. That is still
open.

A routed test block
-------------------

We then routed the project's own median unit (``dms_median9``, 2,703 cells,
the flow's scan swap, grid, layers and global-route settings) and studied the
router on copies of its final database, three threads each, with one change:
a BUFx2 on a data net in each quadrant and one register clock pin moved to a
neighbouring leaf buffer's net, which rips up 10 nets. Each untouched net's
wires were compared in DEF before and after.

======================================  ========  =======  ======================  =====  ===================
Set-up                                  router    peak     violations per pass     final  untouched nets
                                                  memory                                  rerouted
======================================  ========  =======  ======================  =====  ===================
the stage's former call (stored pin     272 s     2.46 GB  57, 19, 19, 0           0      9
access)
the same with the router's own pin      341 s     2.46 GB  57, 19, 19, 0           0      9
access
no change, one pass                     191 s     2.18 GB  19, 19                  19     none
former call, non-default rule taken     166 s     2.44 GB  38, 0                   0      none
off untouched nets
one pass, ripup mode 3, 14-gcell        85 s      2.14 GB  28                      28     none
workers
the stage's new route                   62 s      2.12 GB  9, 0                    0      9 (repair passes)
======================================  ========  =======  ======================  =====  ===================

With no change, the router's first pass reported 19 markers, all metal
spacing (6 on M1, 13 on M2), each between VDD or VSS and one of the eight
clock trunk nets that carry the tree's non-default rule::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_clk_rank
        bbox = (33.2820, 18.0990) - (33.3180, 18.1170) on Layer M1

The router reads the tapered pin segments of such a net back as wires of the
full rule, finds them too close to the rails and routes the trunk again.
Taking the rule off every untouched net for the route, and putting it back
after, removed these markers and left every untouched net as it was. Every run
visited every worker of the die, and most of a pass was worker set-up (135 s
of set-up against 17 s of routing summed over the 90 workers of the first
pass). A first pass in ripup mode 3 routes only the unrouted nets and keeps
the others. Modes 0 and 2 visit only workers with markers and leave the new
nets unrouted, and mode 1 rips up everything. A whole-die ``check_drc`` found
the same 11 markers on the original final database as after the new route.

``DRT-1231`` did not appear on the test block, with or without fresh pin
access, after removing fillers, after incremental global routing or after
legalisation. A threshold swap left in place stops the router at once with
``DRT-0218``, since the swapped cell keeps its old master's access points, and
an access index of -1 aborts it. We expect an untouched pin whose cell's
access pattern has an empty list of points, which neither Tcl nor Python can
read in this OpenROAD, but we could not show it.

The stage's new route
---------------------

``flow/eco_route.tcl`` replaces the stage's ``detailed_route`` call. It checks
that every placed cell's stored access fits its master (``FLW-0760``), takes
the non-default rule off untouched nets, runs one pass of ripup mode 3 on
14-gcell workers, then up to seven marker-only passes on 7-gcell workers, and
puts the rules back. A cell without a placed twin for its pin access now fails
the stage (``FLW-0749``). The step is on by default (``ECO_WIRING = 1``), and
with nothing left after the swaps its log says so. ``ECO_TRIAL_PIN`` puts one
buffer ahead of a pin, for a trial on a copy of a database that needs no
repair.

The step's cost values (DRC, marker and fixed-shape costs, marker decay) are
our own choice, since the router does not print its strategy. The memory of a
pass grows with the die rather than with the thread count (1.7 GB on one
thread and 2.2 GB on three on the test block), so on the full block we expect
about as much memory as a full route and about 20 minutes for the first pass
on 12 threads.

On the full block
-----------------

Run ``full-g1``'s own ECO stage had nothing to wire (``runs/14_full_flow_g1.rst``),
so the step was shown on a copy of its final database (trial ``eco-g1t``):
``make eco ECO_TRIAL_PIN=u_scorer_s2_carry__72____DFF_P__scan_buffer/A`` puts
a BUFx2 ahead of the buffer on the longest scan hop (99.9 um, to
``u_scorer.s2_carry[72]`` SI), after the stage's one threshold swap::

    ECO trial change: a buffer ahead of u_scorer_s2_carry__72____DFF_P__scan_buffer/A
    ECO cells added 1, resized 0
    ECO nets rerouted 2, of them with wires removed 1
    ECO threshold swaps held back for the router: 1
    ECO route: 260 untouched nets without their non-default rule for the route
    ECO route: 0 violations after the pass that routes the new wiring
    ECO router violations 0

=================================  ========================  ======================
Figure                             former call (``probe1``,  new route
                                   no change)                (``eco-g1t``)
=================================  ========================  ======================
violations in the first pass       537 by 70%, then          0 at every 10%
                                   ``DRT-1231``
first pass                         stopped at 41 minutes     11 minutes 53 seconds
                                                             on 12 threads
router peak memory                 38.7 GB when stopped      26.9 GB
repair passes                      none reached              none needed
=================================  ========================  ======================

The two columns are on different databases (``full-f3`` and ``full-g1``) and
thread counts (8 and 12). The whole stage took 32 minutes with a peak of
27.5 GB, and its verdict passed: setup +5.2 ps at SS and hold +4.5, +4.8 and
+3.0 ps at SS, TT and FF after the route, as before the change. Sign-off's
routing check passed on the trial's database (``signoff run --only
drc,routing``, 6 of 6 items, 1,522 s). Its DRC had checked 24 of 120 windows
when this record was written, so the trial's DRC is not known. The
markers of the former call on the full block were never read by rule and
layer, since the only tries that reached them stopped before the router wrote
its report.
