First full run of the frozen RTL
================================

Run ``full-f1`` took commit a65e8e4 (the frozen RTL of 0e705b9, the clock tree
and routing stages, stitching by clock gate) from synthesis through global
routing with ``make final`` on 8 threads. Detailed routing then ran from commit
92a68c0, whose only change gives that stage 14 threads, so every stage key
stayed the same.

=====================  ========  ============================================
Stage                  Minutes   Result
=====================  ========  ============================================
synthesis              6.5       91,531 cells
floorplan              2         seven SRAMs, PDN
placement              17        WNS -3.9 ps, TNS -10.9 ps after repair
clock tree             13.5      setup met, 2,271 hold buffers
global route           44        no overflow, 1,478 hold buffers, WNS -8.0 ps
detailed route         see below
=====================  ========  ============================================

Placement
---------

The register clones took the placement's repair of design rules from 23
minutes to under 2. Setup repair after detailed placement went from WNS
-138.6 ps (TNS -5,180 ps) to -3.9 ps (TNS -10.9 ps) at SS with ideal clocks.
The chains came out at 706 or 707 pixel flops and 612 fabric flops, with 1.5 to
2.6 mm of wire between flops, about twice what stitching by location alone
used.

Clock tree
----------

::

    u_candidate_store.u_cand_h ...   registers  555.3  sram  491.1  lead  64.1
    u_line_store.u_window ...        registers  560.4  sram  491.7  lead  68.6
    wns max -115.06   (before repair, 227 endpoints)
    final |  8 | 112 | 55 | ... |  0.397 | 0.0 | 0.0 | 0 |
    [INFO RSZ-0046] Found 9189 endpoints with hold violations.
    final |  0 | 2271 | 0 | +3.4% | -44.524 | -3798.725 | ...offset_1[1]/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The SRAM leads came out at 47 to 69 ps. Stitching by clock gate cut the hold
endpoints from 11,210 (run ``cts-r1``) to 9,189 with the 15 ps margin, and
repair now finished in six minutes with 2,271 buffers. A tail of scan inputs
was left, worst -44.5 ps.

Global route
------------

No layer overflowed (16.9% of the resources used). The repair with global
route parasitics resized 187 cells and added 277 buffers for setup, leaving
three endpoints at WNS -8.0 ps (TNS -16.3 ps, ``u_input.rows_left[9]``), and
met hold with the 15 ps margin after 1,478 more buffers. The database holds
113,543 cells at 58.3% utilization (16,996 um2 of cells beside 16,072 um2 of
SRAM).

The project's checks on this database: register fanout passes (worst 27 leaf
loads), SLVT 0%, the floorplan check passes all 89 items, and the scan shift
simulation shifts every one of the 28 chains. The clock tree check fails its
limits with the placement estimate and the platform's clock wire setting:
pix_clk arrivals span 0.468 to 0.810 ns (earliest early to latest late, with
the 5% derates), against 0.70 ns of insertion and 0.15 ns of skew. The fabric
tree spans 0.206 to 0.263 ns.

Detailed route
--------------

Pin access took 11 minutes and the first pass 39 minutes on 14 threads, with
38.6 GB at its peak. It left 27,778 violations, mostly on M2, where every
standard-cell pin is reached::

    Viol/Layer     M1     M2     V2     M3     V3     M4
    EOL             0   1231      0    250      0     83
    Metal Spacing 149    661      0    741      0    223
    Recheck        36   6559      0   3864      0    686
    Short           0   2840    109    673     10    170
    eolKeepOut      0   7446      0    872      0    344

Worst paths at global route
---------------------------

A separate OpenSTA session read the global-route database with each mode's
sign-off SDC, the tree built and the placement estimate (M5 for clock wires),
SS for setup and FF for hold::

    mode   check   slack (ps)   path
    func   setup   3.9          u_scorer.s2_sum[269] -> u_scorer.chroma_back[75]
    func   setup   111.0        fab_rst_n -> u_stat_pipe.g_reset[7].stage1_copy
    func   hold    -6.6         u_scorer.s2_carry[197] -> u_scorer.s2_sum[197]
    func   hold    15.6         u_stat_pipe.stat_out_side[29] -> stat_out_side[28]
    shift  setup   6604.5       scan_pix_in[26] -> u_output.rgb_tdata[10]
    shift  hold    15.0         u_selector.u_counts.g_read[3].issued -> capture[29]

The worst pixel setup path is a 16-stage carry chain of the scorer, which
meets only because its launch clock comes late: the leaf buffer
``clkbuf_leaf_86_u_scorer.clk_s2`` takes 139 ps where its neighbours take about
35. Such leaves also widen the tree's spread.

Not checked
-----------

Detailed routing ran on past the end of this session, so the routed timing,
fill, GDS, IR drop, DRC, LVS, gate-level simulation, power and the whole
``signoff`` run were not made on this RTL.
