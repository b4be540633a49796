Runs
====

One row for each flow run that decided something, newest last. Timing is at
SS with 5% OCV and the locked uncertainties; before the clock tree it uses
ideal clocks and placement parasitics, and every figure rests on the fakerams'
typical-only views, so it is an estimate. Hold is at the fast corner. Area is
the standard-cell area without macros; utilization counts cells, taps and
macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-h2
     - 0938b6e
     - synthesis
     -
     -
     -
     -
     -
     - 119,706
     -
     - ``01_first_synthesis.rst``
   * - place-h2
     - 0938b6e
     - detailed placement
     - +97.8
     - 0
     - -10.3
     - 0.10 (placer)
     - not run
     - 114,171
     - 16,196
     - ``02_trial_placement.rst``
   * - place-f1
     - 9df500d
     - detailed placement
     - -128.3
     - -2,697.8
     - not judged
     - 0.099 (placer)
     - not run
     - 92,334
     - 14,365
     - ``03_placement_one_pass.rst``
   * - place-f2
     - e0a38b2
     - detailed placement with setup repair
     - -3.2
     - -6.1
     - not judged
     - 0.099 (placer)
     - not run
     - 92,334
     - 14,365
     - ``03_placement_one_pass.rst``
   * - cts-r1
     - e0a38b2 (stages of 0ea18ce by hand)
     - clock tree trials, global route, first pass of detailed route
     - +1.2 (after the tree)
     - 0
     - -131.5 (repair stopped)
     - 0
     - 26,284 after the first pass (stopped)
     - 92,334 placed
     - 14,365 placed
     - ``04_clock_tree_trials.rst``
   * - full-f1
     - a65e8e4, routed on 92a68c0
     - GDS; part of the sign-off (layout, timing, LVS)
     - +6.5 (signoff, SS)
     - 0
     - -1.5 (signoff, FF, 2 endpoints)
     - 0
     - 0 router violations
     - 113,543
     - 16,996
     - ``05_full_flow_first.rst``
   * - cts-f2a
     - 563f9f5
     - clock tree, hold margin 20 ps (stopped in hold repair)
     - not judged
     -
     - -110.2 (repair stopped, 18,482 endpoints)
     -
     - not run
     - over 6,000 hold buffers
     -
     - ``06_full_flow_second.rst``
   * - cts-f2b
     - 3cafa74
     - clock tree with port registers moved (abandoned at global route)
     - -0.07
     - -0.09
     - -75.1
     -
     - not run
     - 8,867 hold buffers
     -
     - ``06_full_flow_second.rst``
   * - full-f2
     - 8891e80
     - GDS; one whole ``make signoff``
     - +19.3 (signoff, SS)
     - 0
     - +3.3 (signoff, FF)
     - 0
     - 0 router violations
     - 113,385
     - 16,993
     - ``06_full_flow_second.rst``
   * - grid-g1
     - 6ef3bdb
     - grid rebuilt on ``full-f2``'s tree database (``flow/grid_drop.tcl``)
     -
     -
     -
     -
     - V6 66 nm, V8 58 nm apart
     -
     -
     - ``07_power_grid.rst``
   * - cts-t3
     - b80ea22
     - clock tree and repair on ``full-f2``'s placement, gates cloned and delayed
     - +0.48 (flow)
     -
     - met (flow, 15 ps margin)
     - not run
     - not run
     - 3,044 hold buffers
     -
     - ``08_clock_tree_balance.rst``
   * - full-f3
     - b80ea22
     - GDS; ``signoff run`` on the final database, ECO stage stopped
     - -7.8 (signoff, SS)
     - -106.8 (signoff, SS)
     - -2.2 (signoff, FF)
     - 0
     - 0 router violations, DRC clean
     - 112,394
     - 16,790
     - ``09_full_flow_third.rst``
   * - eco-e1
     - 38d2204 (repair timed with the flow's SDC)
     - ECO stage: swaps and wiring step; stopped by hand as detailed routing began
     - +10.9 (flow SDC, SS), -7.7 with the mode's SDC
     -
     - -2.2 (flow, FF, before repair)
     -
     - not judged; the repair session saw no setup miss
     - 112,395
     -
     - ``10_eco_stage.rst``
   * - eco-e2
     - 38d2204 (wiring step on)
     - ECO stage: swaps, one buffer, two clock pins moved; detailed route stopped
     - +10.5 (flow, SS, before routing)
     -
     - +3.0 (flow, FF, before routing)
     -
     - DRT-1231 in the first pass, 612 violations by 70%
     - 112,395
     -
     - ``10_eco_stage.rst``
   * - eco-e4
     - 38d2204 (wiring step on)
     - ECO stage with stored pin access; detailed route stopped at once
     - +10.5 (flow, SS, before routing)
     -
     - +3.0 (flow, FF, before routing)
     -
     - DRT-0218 on the swapped cells' nets
     - 112,396
     -
     - ``10_eco_stage.rst``
   * - eco-e5
     - 38d2204 (wiring step on)
     - ECO stage, swaps held back for the router; detailed route stopped
     - +10.5 (flow, SS, before routing)
     -
     - +3.0 (flow, FF, before routing)
     -
     - DRT-1231 in the first pass, 584 violations by 70%
     - 112,396
     -
     - ``10_eco_stage.rst``
   * - eco-e6
     - 38d2204
     - ECO stage with threshold swaps only; ``make signoff RECORD=1`` at 9b2d524
     - +10.4 (signoff, SS)
     - 0
     - +3.0 (signoff, FF)
     - 0
     - DRC clean; SIGNOFF OPEN (electrical, clocks)
     - 112,394
     - 16,790
     - ``10_eco_stage.rst``
   * - repro-a
     - 52a351c
     - global route (clean clone, first build with the raw slice)
     - +10.0 (flow, global-route estimate)
     - 0
     - +15.0 (flow, FF)
     - 0
     - not run
     - 111,894
     -
     - ``11_reproducible_build.rst``, ``12_clock_tree_and_scan.rst``
   * - repro-b
     - 52a351c
     - global route (second clean clone, side by side with ``repro-a``)
     - +10.0 (flow, global-route estimate)
     - 0
     - +15.0 (flow, FF)
     - 0
     - not run
     - 111,894
     -
     - ``11_reproducible_build.rst``
   * - cts-t1
     - 33b26a4
     - clock tree stage on ``repro-a``'s placement
     - not judged
     -
     - -3.1 (flow, FF, placement estimate)
     -
     - not run
     -
     -
     - ``12_clock_tree_and_scan.rst``
   * - repro-b2
     - 33b26a4
     - global route, from the clock tree stage on ``repro-b``'s placement
     - +10.0 (flow, global-route estimate)
     - 0
     - +15.0 (flow, FF)
     - 0
     - not run
     - 112,519
     -
     - ``11_reproducible_build.rst``
   * - full-g1
     - 33b26a4 (ECO files of 0f558eb)
     - ECO stage; nothing to wire after one threshold swap
     - +5.2 (ECO stage, SS, sign-off's terms)
     - 0
     - +3.0 (ECO stage, FF)
     - 0
     - 0 after the router; sign-off not run
     - 113,102
     - 16,849
     - ``14_full_flow_g1.rst``
   * - eco-g1t
     - 33b26a4 (ECO files of 0f558eb)
     - ECO stage on a copy of ``full-g1`` with a trial buffer; wiring step routed
     - +5.2 (ECO stage, SS)
     - 0
     - +3.0 (ECO stage, FF)
     - 0
     - 0 after the router; sign-off DRC not ended
     - 113,103
     -
     - ``13_eco_route.rst``
   * - cts-t2
     - b533ca2 (trial hook, not committed)
     - clock tree stage with the free tree delayed to the latest gated branch
     - not judged
     -
     - not judged (14,051 hold buffers)
     -
     - not run
     -
     -
     - ``12_clock_tree_and_scan.rst``
   * - full-h1
     - b533ca2
     - global route (clean clone; the six-column slice rule, since replaced)
     - +10.0 (flow, global-route estimate)
     - 0
     - +15.0 (flow, FF)
     - 0
     - not run
     - 109,886
     -
     - ``12_clock_tree_and_scan.rst``
   * - rel-a
     - 1c4d667
     - ``make signoff RECORD=1`` from a clean checkout, through sign-off and
       the hand-off; the project's fanout check failed
     - +11.9 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0 beyond a stock block's (sign-off PASS)
     - 114,818
     - 16,972
     - ``15_release_build_rel_a.rst``
   * - rel-b
     - 1c4d667
     - global route (second clean clone, for the stage hashes)
     - +0.6 (flow, global-route estimate)
     -
     - +15.0 (flow, FF)
     - 0
     - not run
     - 114,242
     -
     - ``15_release_build_rel_a.rst``
   * - pace-a
     - da68499
     - ``make eco``, then ``make signoff RECORD=1`` at b23af85; the
       project's fanout check and the shift-mode views failed
     - +12.8 (sign-off, SS)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 beyond a stock block's (sign-off PASS)
     - 112,735
     - 16,860
     - ``16_reset_pacing_shift.rst``
   * - pace-b
     - e9ec356
     - ``make eco`` from a clean clone, the ECO stage again at 8359dc6, then
       ``make signoff RECORD=1``; the project's fanout check failed
     - +6.6 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 beyond a stock block's (sign-off PASS)
     - 111,932
     - 16,776
     - ``16_reset_pacing_shift.rst``
   * - fan-a
     - 62f6d66
     - ``make eco`` from a clean clone, then ``make signoff RECORD=1`` at
       ab73bf3; sign-off's SDC check refused scan_en's 100 ps minimum in
       shift mode
     - +18.3 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0 beyond a stock block's
     - 114,372
     - 16,973
     - ``17_pause_fanout_scan_enable.rst``
   * - fan-b
     - 62f6d66
     - global route, built again beside ``fan-a``: equal to it through the
       clock tree
     - +10.1 (flow, global route)
     - 0
     - +15.0 (flow, FF)
     - 0
     - not run
     -
     -
     - ``17_pause_fanout_scan_enable.rst``
   * - fan-c
     - 80b731c
     - ``make final`` from a clean clone, then ``make eco`` and ``make signoff
       RECORD=1`` at 25aef3c; SIGNOFF PASS, every project check passed
     - +18.5 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0 beyond a stock block's (sign-off PASS)
     - 114,373
     - 16,973
     - ``17_pause_fanout_scan_enable.rst``
   * - cut-a
     - a27853b
     - detailed routing, cut short by the end of its session
     - +10.1 (flow, global route)
     - 0
     - +15.0 (flow, FF)
     - 0
     - not run
     -
     -
     - ``18_cut_frame_pacing.rst``
   * - cut-b
     - a27853b
     - ``make signoff RECORD=1`` from a clean clone of 2f868ca, whose ECO
       stage failed (9 SE pins at up to -1.0 ps at FF in shift mode); then
       ``make eco`` and ``make signoff RECORD=1`` at 233fc50 (two ECO rounds);
       SIGNOFF PASS, every project check passed
     - +21.5 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0 beyond a stock block's (sign-off PASS)
     - 114,686
     - 16,984
     - ``18_cut_frame_pacing.rst``
