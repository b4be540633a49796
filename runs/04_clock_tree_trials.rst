Clock tree trials on place-f2
=============================

Run ``cts-r1`` took the place-f2 database (commit e0a38b2, 92,334 placed
cells) through the new clock tree stage, then global and detailed routing, to
try the tree settings, the SRAM clock hook and the routing before the RTL
changes of commit 0e705b9 went in. It used the stage scripts of commit 0ea18ce
by hand, so its results stand for the method, not for the frozen design.
Arrivals below are at SS with the M5 clock wire setting and placement
parasitics.

Tree
----

The builder takes the 90 clock gates as a tree of their own and builds a
subtree under each. With its stock clusters (4 gates within 168 um) the gates'
clock pins spread from 319 to 540 ps, and the register arrivals with them.
``-balance_levels`` changed nothing. Smaller gate clusters narrowed the spread:

=====================================  =====  =====  ======  =====  =====
pix_clk register arrivals (ps)         min    p5     median  p95    max
=====================================  =====  =====  ======  =====  =====
stock clusters                         504    550    594     640    663
gate clusters of 6 within 40 um        511    538    574     615    639
gate clusters of 4 within 25 um        535    563    594     627    664
=====================================  =====  =====  ======  =====  =====

The second setting went into the flow. Inside one gate's subtree the spread is
10 to 40 ps; the rest is between subtrees.

SRAM clocks
-----------

The seven SRAM clock pins come off the net before the tree and get a buffer
each afterwards, fed from the pix_clk tree net that best gives 50 ps of lead
over the mean arrival at the SRAM's own window registers. A first version that
guessed 25 ps for the buffer and wire reached leads of -46 to +18 ps. Measuring
that delay and choosing the tap again gave::

    u_candidate_store.u_cand_d45 ...   registers  532.8  sram  477.3  lead  55.4
    u_line_store.u_window ...          registers  537.9  sram  485.3  lead  52.6
    u_selector.u_counts ...            registers  550.1  sram  496.3  lead  53.8

and 41 to 55 ps for all seven.

Timing after the tree
---------------------

The first repair after the tree chased scan_en: the flow SDC left it free with
input delays on both clocks, so 1 GHz paths from the fabric clock reached the
SE pins of pixel flops (WNS -365.7 ps, 3,359 endpoints). Both sign-off modes
hold scan_en constant, so the flow SDC now leaves it untimed. Then::

    wns max -100.22        (before repair)
    tns max -2036.00
    final |  2 | 67 | ... |  1.201 | 0.0 | 0.0 | 0 | u_scorer.chroma_step_max[40]/D

Setup repair took two removed buffers and 67 resized cells. Hold was another
matter: 11,210 endpoints missed with the 15 ps margin, worst -131.5 ps on a
scan input. Without the margin the fast corner had 2,890 misses on SI pins,
2,338 on D pins (worst -45.3 ps, u_input.echo_last) and 395 elsewhere. Repair
placed about ten buffers a minute, so it was stopped. The chains had been
stitched by location alone, so neighbours often sat under different clock
gates, up to 130 ps apart. The stitch now keeps each gate's flops together.

Routing
-------

Global routing (setup repair only, no incremental repair) found no overflow in
13 minutes, most of it pin access::

    M2   1075302   368175   34.24%   0 / 0 / 0
    M3   1503751   468375   31.15%   0 / 0 / 0
    M4   1147591   192055   16.74%   0 / 0 / 0
    Total wirelength: 870245 um

Detailed routing on 6 threads ended its first pass after about 90 minutes with
26,284 violations. The run was stopped there to give the machine to the run of
the changed RTL, so its later passes, fill, GDS and sign-off were not run.

Not checked
-----------

The hold that stitching by clock gate leaves, the routed timing and every
layout check wait for the next run. The sign-off logic checks (equiv,
structure, crossings, size, macros, grid, placement) passed on this run's
global-route database, with a copy of the configuration pointing at it.
