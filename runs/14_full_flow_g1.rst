Run full-g1
===========

Run ``full-g1`` took the release 1.1 flow from synthesis to the ECO stage: the
stages through placement of run ``repro-a`` (commit 52a351c), the clock tree
stage and everything after it from commit 33b26a4, and the ECO stage with the
ECO files of commit 0f558eb. Its RTL carries the first form of the raw slice,
which the testbench later showed letting a pixel wait through a flush
(specification, "Parameters"). The corrected slice (commit b533ca2) changes
two gates' worth of logic at the port, so the run stands for the physical
design of release 1.1, but it is not the release build and sign-off was not
run on it.

Stages
------

Placement, the clock tree and global routing ran on eight threads and
detailed routing on fourteen. Timing before the final stage is the flow's own
at SS with its margins (setup 10 ps, hold 15 ps at FF).

=====================================  =============================================
Stage                                  Figures
=====================================  =============================================
scan stitch (global placement)         longest hop 99.9 um, 35 hops over 50 um and
                                       14 scan inputs over 224 ps buffered; worst
                                       SI slew 217.6 ps at SS on the estimate
clock tree                             77 branch buffers moved to their loads, 2
                                       registers moved off trunks, 6,089 hold
                                       buffers and 109 scan hold stages; worst TT
                                       register clock slew 41.1 ps on the estimate
global route                           no overflow (18.2% of resources); setup
                                       +10.0 ps, hold +15.0 ps; 1,121 more hold
                                       buffers; 112,519 cells
detailed route                         violations after each pass 25,821,
                                       2,713, 1,376, 40, 6, 6 and 0; 103 minutes, 41.9 GB peak;
                                       671,024 um of wire, 1,046,911 vias
final                                  113,102 cells besides fill and taps, 16,849
                                       um2 of standard cells
=====================================  =============================================

Lines from the global placement and clock tree logs::

    [INFO FLW-0729] Longest scan hop 99.9 um, to u_scorer.s2_carry\[72\]$_DFF_P_/SI. 35 of 19732 hops over 50 um buffered, and 14 more scan inputs over 224 ps.
    [INFO FLW-0757] 77 clock buffers moved toward their loads, centre up to 153.8 um away before and 34.4 um after
    [INFO FLW-0758] 109 hold stages on scan inputs that repair left under the 15 ps margin, 0 left
    [INFO FLW-0752] 0 register clock pins on non-leaf clock nets
    [INFO FLW-0755] clock slew at TT, placement estimate: worst 41.1 ps at 19739 register clock pins (u_scorer.out_counts[4]$_DFF_P_/CLK), 18.9 ps of margin to 60 ps, 0 over it

ECO stage
---------

The stage timed the final database on the modes' own constraints at SS, TT
and FF, as sign-off does::

    func before  slow  5.2    4.5  0  0  33  0  8     -
    func before  typ   176.5  4.8  0  0  33  0  32    0
    func before  fast  238.6  3.0  0  0  33  0  1410  -

The columns are as in ``runs/10_eco_stage.rst``: worst setup and hold (ps),
endpoints under the 3 ps margins, pins over their slew and capacitance limits,
hold endpoints under the flow's 15 ps margin, and register clock pins over
60 ps at TT. One threshold swap for slew mended all 33 slew pins, and the
stage then logged::

    ECO left after swaps: 0 clock pins over the clock slew limit, 0 slew and 0 capacitance violators, 0 setup and 0 hold endpoints under the margins
    ECO wiring: nothing to wire after the swaps, which keep every shape.

Its figures after the stage were those above with no slew pin, in both modes,
and its verdict passed. A timing session on the stage's database and
extraction then read the worst TT clock slew at a register clock pin and the
worst slew at a scan input, at any corner:

==================================  ===============  ===============  =================
Figure                              release 1.0      clean rebuild    ``full-g1``
                                    (``eco-e6``)     at b6416cb
==================================  ===============  ===============  =================
worst TT register clock slew        69.2 ps, 2 pins  102.3 ps         39.4 ps
                                    over 60                           (``u_scorer.out_counts[4]``)
worst scan input slew               322 ps           met              240.8 ps
                                                                      (``u_stat_pipe.stage1_data[187]``)
setup at SS after the ECO stage     +10.4 ps         +4.35 ps         +5.2 ps
hold at SS / TT / FF                +11.3 / +9.1 /   +7.3 / +8.3 /    +4.5 / +4.8 / +3.0 ps
                                    +3.0 ps          -0.18 ps
==================================  ===============  ===============  =================

What was not run
----------------

Sign-off, the project's checks and the hand-off views were not run on this
build, since its RTL is superseded. Setup at SS ended at +5.2 ps, under the
10 ps that placement and the tree stage aim for, and hold at FF at +3.0 ps,
exactly the ECO stage's margin, so both margins stay thin.
