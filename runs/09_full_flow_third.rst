Third full run: the new grid and the balanced tree
==================================================

Run ``full-f3`` took the frozen RTL from synthesis to GDS with the grid of
``runs/07_power_grid.rst`` and the clock tree of
``runs/08_clock_tree_balance.rst``, the hold margin set once in
``flow/config.mk``, and the ECO stage after the final route. Synthesis was
current from run ``full-f2`` and was not redone. Its flow files are those of
commit b80ea22.

=====================  ========  ============================================
Stage                  Minutes   Result
=====================  ========  ============================================
floorplan              2         seven SRAMs, grid at 5.4 um
placement              22        WNS -119.9 ps before repair, 0 after
clock tree             14        29 gate clones, 226 delay stages, port
                                 registers within 22.6 ps of the mean
global route           47        no overflow, setup +0.17 ps, hold met
                                 with the 15 ps margin
detailed route         118       no router violation after five passes
fill, report, GDS      11        grid drop 1.77% on VDD, 1.82% on VSS
=====================  ========  ============================================

Clock tree
----------

The gates over 250 flops were cloned and the early gates delayed, as in the
trials on run ``full-f2``'s placement::

    [INFO FLW-0738] 29 clock gate clones
    [INFO FLW-0735] 119 clock gates to balance on 2689 free flops, mean arrival 538.7 ps
    [INFO FLW-0737] gated means 526.1 to 557.6 ps against the free tree's 538.7; 226 delay stages made, 19 added or taken out in the correction
    [INFO FLW-0734] 384 pix_clk port registers, mean arrival 540.7 ps, 0 over 50 ps from it, worst 22.6 ps

The same line read 113 over and 80.8 ps worst in run ``full-f2``. Hold repair
after the tree left -41.0 ps (TNS -677 ps) against -50.5 ps (TNS -4,032 ps),
and global routing's repair then met the 15 ps margin with 1,623 more
buffers. The trial on run ``full-f2``'s placement needed fewer hold buffers
after the tree than this run did (3,044 counted by the repair against 8,423),
and we have not found why.

Global route
------------

::

    M2        706838    281299      39.80%     0 /  0 /  0
    M3       1208857    426640      35.29%     0 /  0 /  0
    M4       1134103    251068      22.14%     0 /  0 /  0
    M5       1253636    178857      14.27%     0 /  0 /  0
    Total    6413042   1218222      19.00%     0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 881356 um

Pin access took 12 of the stage's 47 minutes, and timing repair 28.

Cells added after placement
---------------------------

``scripts/cell_classes.tcl`` counts the cells of each database by the step
that added them (taps, fill and the seven SRAMs aside). Hold buffers are most
of the growth in both runs. About 9,500 endpoints need hold repair after the
tree, nearly all of them scan inputs whose chain neighbour's Q reaches SI with
less than the 15 ps margin, and each takes a buffer or more.

==================  =========  =========  =========  =========  =========  =========
Class               f2 place   f2 tree    f2 route   f3 place   f3 tree    f3 route
==================  =========  =========  =========  =========  =========  =========
registers           19,696     19,696     19,696     19,696     19,696     19,696
logic               67,388     67,388     67,388     67,388     67,388     67,388
clock gates         90         90         90         90         119        119
port buffers        668        668        668        668        668        668
tie cells           180        180        180        180        180        180
design repair       4,908      4,906      4,921      4,943      4,943      4,985
clock repeaters     0          4,009      4,009      0          4,309      4,309
setup repair        1          47         342        3          36         287
hold buffers        0          14,149     16,084     0          13,139     14,762
total               92,931     111,133    113,378    92,968     110,478    112,394
==================  =========  =========  =========  =========  =========  =========

"Route" is the global route stage's database; detailed routing adds no cell.
Scan costs no cells of its own here, since the scan flops replace the plain
ones one for one and the port buffers on the scan outputs are counted with
the port buffers. Design repair is the buffering of long and high-fanout nets
from the floorplan stage on.

Detailed route
--------------

On 14 threads the router took 118 minutes (92 in ``full-f2``) and peaked at
43 GB. The first pass left 25,296 violations against 23,753, and the third
1,498 against 1,006, so the doubled via stacks of the grid cost the router
time but not its result::

    [INFO DRT-0199]   Number of violations = 25296.
    [INFO DRT-0199]   Number of violations = 2572.
    [INFO DRT-0199]   Number of violations = 1498.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.

The flow's own drop estimate in the final report (OpenROAD's
``analyze_power_grid`` with the flow's power) read 1.77% on VDD and 1.82% on
VSS, against 3.45% and 4.74% in ``full-f2``.

ECO stage
---------

The ECO stage timed both modes at SS and FF on the final database's
extraction and found work to do::

    mode  stage   corner  setup_ps  hold_ps  setup_failing  hold_failing  slew_failing
    func  before  slow    -7.7      -3.9     31             1             67
    func  before  fast    224.0     -2.2     0              4             67
    shift before  slow    6620.0    -3.9     0              1             67
    shift before  fast    6799.0    -2.2     0              4             67
    ECO repairs: 31 setup in func at slow, 1 hold in func at slow, 67 slew in func at slow, 4 hold in func at fast, ...

The setup misses are the input unit's port paths (``u_input.raw_tready``
-7.67 ps, ``u_input.queue[0][6]`` -7.42 ps), whose budgets count from the
mean clock arrival at the port registers; the hold misses are one scan input
in the scorer (``u_scorer.s5_chroma[224]/SI``, -3.9 ps) and four conversion
registers at FF (-2.2 ps at worst). We stopped the stage before its repair.
Its trial on run ``full-f2``'s database had shown that the detailed route after
an ECO redoes pin access and the first pass over the whole design, which here
would take about two hours, more than was left of the session. Sign-off was
therefore run on the final database before the ECO stage (next section), and
``make signoff`` has not run to its end on this run.

Sign-off on the final database
------------------------------

``signoff run`` ran with the project's configuration and ``[files]`` pointed
at ``6_final.odb`` and ``6_final.gds`` (``-j 8``, 47 minutes), and
``make check-all`` on the same database beside it. The lines that decide::

    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 69.228 ps (at most 60), u_candidate_store.u_cand_d45.g_centre.g_copy[0].centre[24]$_DFF_P_/CLK; 2 of 19696 pins over
    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 67 pins over; worst u_est_v.u_gate_output.u_cell/SE 0.3664 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.007775 ns (at least 0), raw_tvalid to u_input.raw_tready$_SDFF_PP0_/D; 31 of 40873 endpoints miss
            fail hold/func/SS: -0.003932 ns (at least 0), ... to u_scorer.s5_chroma[224]$_DFF_P_/SI; 1 of 40873 endpoints miss
            fail hold/func/FF: -0.00217 ns (at least 0), ... to u_conv_d135.lightness_6[0]$_DFF_P_/D; 4 of 40873 endpoints miss
    check-clock-tree             FAIL    (pix_clk skew 0.162 ns over 0.150 ns)

The run's verdict was ``SIGNOFF FAIL full-f3 (not signed off): 25 passed;
failed: slack, clocks, electrical, record``. DRC passed (no marker beyond a
stock block's on 120 of 600 windows), as did routing, mutants (29 of 30 and
20 of 20), power (121.2 mW) and the goals. The record check failed only
because the configuration's copy carries the name ``full-f3``, for which
``runs/signoff.csv`` has no row; ``runs/signoff.csv`` was not renewed.

The equivalence and scan checks accept the cloned clock gates (equivalence
was also run on the trial tree beforehand), and the shift simulation passes
through all 28 chains.

============================  ======================  ======================
Figure                        ``full-f2``             ``full-f3``
============================  ======================  ======================
static drop VDD / VSS         1.99% / 3.84%           1.97% / 1.98%
V6 cut spacing                34 nm, 3,946 markers    66 nm
port registers over 50 ps     117 (77.6 ps)           0 (31.5 ps)
clock tree skew, check        0.239 ns                0.162 ns
SRAM clock lead               47.6 to 64.8 ps         54.0 to 89.8 ps
setup, SS                     +19.3 ps                -7.8 ps
hold, FF                      +3.3 ps                 -2.2 ps
SE pin slew                   met                     67 pins at 0.366 ns
hold buffers                  16,084                  14,762
detailed route                92 min                  118 min
============================  ======================  ======================

The new misses come with the clock tree. The 29 gate clones added SE loads
to the scan enable's net after placement's design repair, and the repair at
global routing did not reach the 0.32 ns limit with extraction. The input
unit's port paths count from the mean arrival at the port registers, which
fell from 507.5 to 480.3 ps at SS with the balanced tree, so their budgets
tightened. Both are for the ECO stage, which could not finish here.
