Release build rel-a
===================

Run ``rel-a`` is ``make signoff RECORD=1`` from a clean clone of commit
1c4d667 in a folder of its own, with an empty build folder under
``/var/cache`` and the Makefile's settings (eight threads a stage, fourteen
for detailed routing, ``SIGNOFF_JOBS=6``). It was meant as the release build
of release 1.1. Run ``rel-b`` is a second clean clone of the same commit,
built beside it with ``make global-route``.

The build ran from 18:31 UTC on 21 December to 00:16 on 22 December 2026, beside ``rel-b``
until global route and beside a clean ``.ci/run`` during synthesis and
placement.

Result
------

``signoff run`` ended in SIGNOFF PASS. Two of the project's own checks failed
in ``make check-all``, and ``make handoff`` stopped at its fanout report, so
release 1.1 is not declared on this build:

- ``check-fanout`` failed: ``u_input.u_slice.raw_tready`` drove 41 leaf
  loads and ``u_input.u_slice.spare_valid`` 40, against the limit of 32. Both
  registers came with the raw slice, which no earlier build had checked for
  fanout (release 1.0 had no slice, and run ``full-g1`` ran no checks). It is
  a design miss. Commit 222604d gives each register a copy of its own in the RTL
  (specification, "Parameters"), which needs the next release build.
- ``check-floorplan`` failed all 28 chains with "0 scan loads on net
  scan_pix_in[N]". The check walked from each scan input port through
  buffers only, and the placement stage now puts hold delay cells (HB4xp67)
  behind every scan input port. It is a fault of the check, not of the chains:
  ``check-scan-shift`` shifted a pattern through all 28 chains on the same
  database and passed. With the walk through HB cells as well (commit
  f02e88e), ``make check-floorplan`` passed all 88 checks on this build's
  placed database, 709 flops in the longest pixel chain and no flop off a
  chain. ``check-floorplan-negative`` still rejects the bad floorplan.

``make check-views check-views-negative``, run by hand on this build's views
after ``make handoff`` stopped, passed, and the check rejected the broken
views. Every other project check passed (``make check-all``: reset, latency,
SLVT share, scan shift, clock tree, the ECO verdict's negative test, each
with its negative test).

Two builds of commit 1c4d667
----------------------------

The hashes are the first 20 hex digits of each database's SHA-1:

==========================  ======================  ======================
Stage                       ``rel-a``               ``rel-b``
==========================  ======================  ======================
``1_synth``                 0cc394edb42ce0a95ce4    0cc394edb42ce0a95ce4
``2_1_floorplan``           93cdb664c809df0b0d00    93cdb664c809df0b0d00
``2_2_floorplan_macro``     dd8bfd52e31bfa9e1398    dd8bfd52e31bfa9e1398
``2_3_floorplan_tapcell``   1e9a04a531e20c6138d3    1e9a04a531e20c6138d3
``2_4_floorplan_pdn``       872520466458fde5c0ec    872520466458fde5c0ec
``3_1_place_gp_skip_io``    a6e10455e3b000cc08b5    a6e10455e3b000cc08b5
``3_2_place_iop``           8e08eaae10a34c0cc234    8e08eaae10a34c0cc234
``3_3_place_gp``            0162d29c48d5e1b71300    0162d29c48d5e1b71300
``3_4_place_resized``       2953900a71909b95e069    2953900a71909b95e069
``3_5_place_dp``            9f51b30cb71ec93188c9    9f51b30cb71ec93188c9
``3_place``                 2a93e27fd7f3a3851199    2a93e27fd7f3a3851199
``4_1_cts_tree``            11e2d35179ca2f4413cd    11e2d35179ca2f4413cd
``4_cts``                   c385d224a1b6a4a3f20b    c385d224a1b6a4a3f20b
``5_1_grt``                 f760164ff5af5917a6de    4d9f1882c6c5a836a0fc
``5_2_route``               ca7d78b6b2f0eb6d3ea6    not run
``6_final``                 f7bb963a4abe8775a901    not run
``7_eco``                   86ec3998bf33446ff890    not run
==========================  ======================  ======================

Every stage through the clock tree repeats. The two global-route databases
differ as in ``runs/11_reproducible_build.rst``: the DEF written from each
(SHA-1 1f1aba097f86...) and the route guides are byte-identical, and the two
stage logs differ only in run times, folder names and the pin-access
statistics' times. The difference is the list of pins that OpenROAD keeps for
each access point, which no setting or script reaches. ``rel-b`` did not go
on to detailed routing, since a second detailed route needs the machine to
itself for over two hours, so whether the routed databases of two builds
agree is still not known.

Stages of rel-a
---------------

Timing before the final stage is the flow's own at SS with its margins
(setup 10 ps, hold 15 ps at FF).

=====================================  =============================================
Stage                                  Figures
=====================================  =============================================
synthesis                              91,516 cells, 7 minutes
scan stitch (global placement)         longest hop 107.2 um (buffered), 33 of
                                       19,738 hops over 50 um and 8 more scan
                                       inputs over 224 ps buffered; worst SI slew
                                       222.0 ps at SS on the estimate
clock tree                             60 branch buffers moved to their loads, 2
                                       registers moved off trunks onto leaf
                                       buffers, 0 left on non-leaf nets; gated
                                       means 600.3 to 620.8 ps against the free
                                       tree's 610.6; 235 port registers within
                                       34.2 ps of their mean; 4,865 hold buffers
                                       and 109 scan hold stages; worst TT register
                                       clock slew 41.3 ps on the estimate (18.7 ps
                                       of margin); 19 minutes
global route                           no overflow (18.22% of resources); setup
                                       +0.6 ps against the 10 ps margin (one
                                       endpoint under it), hold +15.0 ps; 422
                                       setup and 1,483 hold buffers; 114,242
                                       cells in the last legalisation; 48 minutes
detailed route                         violations after each pass 25,994, 2,357,
                                       1,465, 24, 2, 1, 1 and 0; 130 minutes,
                                       42.4 GB peak; 671,045 um of wire,
                                       1,054,429 vias
ECO stage                              see below; 10 minutes
=====================================  =============================================

Lines from the placement and clock tree logs::

    [INFO FLW-0729] Longest scan hop 107.2 um, to u_output.g_fifo\[2\].entry\[0\]\[27\]$_DFFE_PP_/SI. 33 of 19738 hops over 50 um buffered, and 8 more scan inputs over 224 ps.
    [INFO FLW-0736] Worst scan input slew 222.0 ps at SS on the placement estimate, at u_output.g_fifo\[0\].write_select\[12\]$_DFF_P_/SI.
    [INFO FLW-0739] 2 register clock pins moved off trunk nets onto 2 new leaf buffers
    [INFO FLW-0752] 0 register clock pins on non-leaf clock nets
    [INFO FLW-0755] clock slew at TT, placement estimate: worst 41.3 ps at 19745 register clock pins (u_scorer.s6_control[2]$_SDFF_PP0_/CLK), 18.7 ps of margin to 60 ps, 0 over it

ECO stage
---------

The stage timed the final database on the modes' own constraints at SS, TT
and FF (columns as in ``runs/10_eco_stage.rst``)::

    func before  slow  11.9   -0.8  0  3   66  0  104   -
    func before  typ   174.5  -0.8  0  3   66  0  210   0
    func before  fast  242.5  -0.3  0  21  66  0  1702  -
    func after   slow  11.9   5.9   0  0   0   0  92    -
    func after   typ   166.9  4.1   0  0   0   0  191   0
    func after   fast  236.4  3.1   0  0   0   0  1703  -

Shift mode read the same hold and slew figures. 24 threshold swaps for hold
and 2 for slew mended every endpoint and all 66 slew pins, with no setup
swap, and the stage logged::

    ECO left after swaps: 0 clock pins over the clock slew limit, 0 slew and 0 capacitance violators, 0 setup and 0 hold endpoints under the margins
    ECO wiring: nothing to wire after the swaps, which keep every shape.
    ECO verdict: every endpoint meets the 3 ps setup and 3 ps hold margins in both modes, with no slew, capacitance or clock slew violation.

Sign-off
--------

``signoff run`` in both modes at every corner took 75 minutes beside the
project's checks and the hand-off, most of it in DRC, and ended::

    SIGNOFF PASS biebrza_dms: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone that has no locked limits beside
it; ``signoff run --only lock`` on the same files in the working checkout
passed. Its figures (``runs/signoff.csv`` renewed by this run):

==================================  ==========================================
Figure                              ``rel-a``
==================================  ==========================================
setup at SS / TT / FF               +11.9 / +166.8 / +236.0 ps
hold at SS / TT / FF                +5.9 / +4.1 / +3.1 ps, both modes
shift mode setup at SS              +6,493.6 ps
worst TT clock slew at a register   38.0 ps (limit 60)
port skew, pix_clk                  40.7 ps (limit 50)
clock skew                          78.1 ps
electrical                          no violation
IR drop                             1.98% (12.4 mV)
power at SS on the workload         121.3 mW
DRC                                 0 beyond a stock block's; 73,494 markers
                                    in 16 rules that stock blocks break too
routing                             0 violations, 671,046 um, 1,054,429 vias
placed cells, cell area             114,818, 16,972.5 um2 (58.6% utilisation)
bench, gatesim                      16 of 16, 24 of 24
mutants                             96.7% and 95% (29 of 30, 19 of 20)
coverage                            99.8% of lines, 99.26% of branches
==================================  ==========================================

``signoff run --release`` was not run, since the fanout miss keeps the build
from being a release.

Hand-off
--------

``make handoff`` wrote the GDS, LEF, netlist, parasitics, the eight timing
models and SDC files and ``latency.md`` (2,683 cycles at width 512, 1,123 at
200 and 443 at 64 against 2,696, 1,136 and 456; clock insertion at the
pix_clk port registers 516.1 ps mean at SS, 318.9 at FF), then stopped at
``fanout.md`` on the fanout miss above.
