Placement with one pass, flat synthesis
=======================================

Run ``place-f1`` took commit 9df500d (one cleanup pass, 26 pixel chains, flat
synthesis with LVT and RVT, core 291.6 x 194.4 um) through detailed placement
in 38 minutes on 8 threads: synthesis 91,010 cells, 92,334 placed cells with
taps and port buffers, 14,365 um2 of cells beside 16,072 um2 of SRAM.

::

    PASS utilization: 53.7% (cells 14365 um2, macros 16072 um2), target 54% within 5 points
    check_floorplan: 88 checks, 0 failed
    [INFO FLW-0723] Chain scan_pix_in[25] to scan_pix_out[25]: 676 flops, 1061 um between flops.
    [INFO FLW-0723] Chain scan_fab_in to scan_fab_out: 594 flops, 803 um between flops.
    tns max -2697.81
    wns max -128.34

``signoff run --early`` on this database passed lock, placement (taps),
exceptions, constrained and sdc: 76,208 timed endpoints, two exceptions (the
scan_en case analyses), no excepted endpoint.

Diagnosis
---------

97 endpoints missed setup at SS with ideal clocks. Two groups stand out:

- 58 in the input unit, from raw_tvalid through the queue's write select, 45
  ps short: the 450 ps input budget leaves 490 ps, and the select passes ten
  gates including two placement buffers.
- 34 in the scorer, led by the chroma maximum of stage 4: a 19-bit compare
  mapped as a ripple of MAJ gates (430 ps from the flop), then a select buffered
  to 23 loads and a long wire to the register (-128 ps). The source flop's
  output carries 19 fF and a 244 ps slew.

The stock flow repairs setup only after the clock tree. A trial
``repair_timing -setup`` on this database (17 buffers, 17 resized cells, mostly
to LVT) reached WNS -3.2 ps and TNS -10.9 ps, so the misses are local and
fixable by sizing.

Fix
---

A setup repair now follows detailed placement in the flow
(``flow/place_repair.tcl``), with hold left for the clock tree. Run
``place-f2`` (the same RTL and floorplan) gave:

::

    [INFO RSZ-0094] Found 97 endpoints with setup violations.
    [INFO RSZ-0051] Resized 32 instances: 15 up, 0 up match, 0 down, 17 VT
    wns max -3.22
    tns max -6.13
    WORST pix_clk -3.22 u_scorer.chroma_step_max[46] -> u_scorer.chroma_threshold[13]
    WORST fab_clk +102.06 u_stat_pipe.stat_out_side[30] -> stat_out_side[30]

That is within 5% of the period at SS, with scan flops, clock gates, 5% OCV
and the locked uncertainty, before the clock tree. Hold is not judged before
the tree. The RTL fixes that would leave the repair
less to do (a registered compare before the scorer's select; the take signal
entering the input queue's select at its last gate) are open.

A clean-clone run of ``.ci/run`` on commit e896473 (the same RTL and flow
settings, with the stock flow's stages forced one at a time) took 51 minutes
and passed; its setup repair ended at WNS 0.00 ps and TNS 0.00 ps, and the
floorplan check passed 88 of 88. Why it differs from ``place-f2`` by 3 ps is
not explained yet: both pin 8 threads, and only the checkout path and the make
ordering changed.
