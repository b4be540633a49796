Power grid study on run full-f2's tree database
===============================================

Run ``full-f2`` missed two grid checks at sign-off: static drop on VSS of
3.84% (limit 3%) while VDD dropped 1.99% on what should be the same grid, and
3,946 ``V6.S.1-2-3`` markers. Both came from the grid script of commit
8891e80. We judged new grids with ``flow/grid_drop.tcl``, which rebuilds the
grid on a placed database and runs OpenROAD's ``analyze_power_grid`` on both
rails (OpenSTA power at SS with default activity, 172 mW, against the
workload's 121 mW in sign-off, so its drops read about 40% high).

Why the rails differed
----------------------

Counting the grid on ``2_floorplan.odb`` showed no difference between the
nets: 27 M9 straps each, and 6,703 (VSS) and 6,696 (VDD) stacks from M2 to
M9. The drop maps did. Sign-off's worst VSS point was at
``clkbuf_3_4_0_pix_clk_regs`` (165.5, 62.6 um), where two more level-3 clock
buffers sit on the same rows at the west edge of the SRAM ``u_cand_d45``
(x = 165.9 um). The rails there end at the SRAM, and the nearest VSS strap
was at x = 155.5 to 156.7 um, so about 9 um of rail was fed from one side.
The nearest VDD strap was 3.5 um away. The study's own worst VSS point was a
similar tail at the core's east edge (293 um, 7.5 um past the last VSS
strap). The difference between the rails is the phase of each net's straps
against the SRAM and core edges: a rail tail at a 10.8 um pitch can be
nearly 10.8 um long, and its drop grows with the square of that length.

Why V6 failed
-------------

The stack's vias, read back from the database::

    V6 1x2 cut 32x32 sp 34/34 : 6703      (core stacks, rule 45 nm)
    V6 2x2 cut 32x32 sp 34/34 : 260       (SRAM M5 to M8 stacks)
    V8 1x2 cut 40x40 sp 57/57 : 6703

A cut pitch of 0.078 um alone fixed V6 but brought V8 down to 38 nm against
its 57 nm rule. At 0.098 um every level is legal (V6 and V7 66 nm, V8 58 nm),
in the core stacks and in the SRAM grid's M5 to M8 stacks.

Trials
------

Each line rebuilt the grid on ``4_cts.odb`` of run ``full-f2``.

=========================================  ===========  ===========  ==========
Grid                                       VDD drop     VSS drop     V6 / V8
=========================================  ===========  ===========  ==========
commit 8891e80 (10.8 um, default cuts)     21.3 mV      29.3 mV      34 / 57 nm
cut pitch 0.078                            21.3 mV      not run      46 / 38 nm
10.8 um, four columns a stack              18.1 mV      26.5 mV      not read
5.4 um, cut pitch 0.078                    12.9 mV      10.7 mV      46 / 38 nm
5.4 um, cut pitch 0.098 (chosen)           12.9 mV      10.7 mV      66 / 58 nm
=========================================  ===========  ===========  ==========

Scaled to the workload's 121 mW, the chosen grid drops about 9.1 mV (1.44%)
on VDD and 7.5 mV (1.19%) on VSS, and its worst points are inside the rows
(172.4, 168.8 um and 191.5, 159.8 um), no longer on a tail. Four columns a
stack helped little because V5 stays a single cut. The derivation is in the
specification's power grid section. The 5.4 um pitch doubles the stacks (to
13,392 on VDD and 13,196 on VSS), and each blocks a few tracks on M3 to M7.

Placed database of the next run
-------------------------------

Run ``full-f3`` placed the design on the new grid (commit 6ef3bdb). On the
placed databases, with OpenSTA's power of 121 mW and no clock tree yet:

=========================  ==========  ==========
Placed database            VDD drop    VSS drop
=========================  ==========  ==========
``full-f2``, old grid      3.34%       3.89%
``full-f3``, new grid      1.58%       1.36%
=========================  ==========  ==========

A global route of ``full-f3``'s first tree (no repair) had no overflow and
used 18.9% of the resources. The added stacks left about 3% less of the
original M3, M5 and M7 tracks than in ``full-f2``::

    M3   Vertical   1959001   1208857   38.29%     (full-f2: 2024021  1255371  37.98%)
    M5   Vertical   1731578   1253636   27.60%     (full-f2: 1783589  1303053  26.94%)
    Total  6413077  1211724  18.89%  0 / 0 / 0
