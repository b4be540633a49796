Trial placement with two passes, hierarchy kept
===============================================

The first placement took the RTL of commit 0938b6e with two cleanup passes,
30 pixel chains, the hierarchy kept and LVT, RVT and SLVT allowed, on a core
of 320.76 x 213.84 um, through detailed placement (46 minutes on 8 threads).
It decided the outline and the synthesis settings of the next run.

What the tools said
-------------------

OpenROAD removed 11,841 cells that drive nothing after the hierarchical
synthesis, about 3,100 of them flops, mostly in the window units (the
candidate stores alone lost about 9,100). Placement ended with 114,171 cells
and 16,196 um2 of cells beside 18,865 um2 of SRAM, 51.1% utilization and
19.6% SLVT.

::

    setup WNS  +97.8 ps   raw_tuser[0] -> u_input/queue[1][9]   844 ps against 941.9 ps
    fabric     +111.7 ps  stat_out_side[18] output
    hold WNS   -10.3 ps   TNS -2,482 ps, all at SRAM wd_in pins, fast corner
    slew       18 pins over 320 ps, worst 362 ps in u_scorer
    shift      setup +6,756 ps, hold +12.0 ps

Global placement ended at an overflow of 0.10; a trial global route had no
overflow on M2 to M7 (M2 26.9% and M3 25.3% used, 857 mm of wire).

Diagnosis and fix
-----------------

Setup met with margin at placement, so the RTL's pipelining holds at 1.0 GHz
before the clock tree. The hold misses are the SRAM data inputs, which the
plan meets with the SRAMs' clock lead and hold repair after the tree. Three
changes followed:

- One cleanup pass (see "First synthesis"), 25 pixel chains.
- Flat synthesis, so that the logic behind unread window taps goes before
  placement rather than after, and LVT and RVT only, since SLVT is capped at
  25% of cells and timing did not need it.
- The outline shrinks with the cell area: about 12,750 um2 of cells with one
  pass plus 12% for the tree and repair, and 16,071 um2 of SRAM, fill 291.6 x
  194.4 um at 54%.

Not checked in this run: the clock tree, hold repair, IR drop, routing and the
layout picture (the flow's own image writer needs a display, so later runs
draw the DEF with ``scripts/layout_picture.py``).
