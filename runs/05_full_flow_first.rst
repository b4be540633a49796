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
global route           44        no overflow, 1,478 hold buffers, WNS -8 ps
detailed route         120       no router violation after five passes
fill, report, GDS      10        GDS streamed with the platform's layer map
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

Detailed route, fill and GDS
----------------------------

The later passes brought the violations down to 2,624, 1,249, 28, 2 and 0;
the stage took 2 hours on 14 threads with 42 GB at its peak. Fill, the final
report and the GDS took 10 minutes more. The final report's own grid analysis
(its default activity, fed from every M9 strap) read::

    VDD  Worstcase IR drop: 2.40e-02 V
    VSS  Worstcase IR drop: 2.61e-02 V

which is 3.8% and 4.1% of 0.63 V against the 3% target.

Sign-off on the final database
------------------------------

``signoff run --only`` ran the layout and timing checks and, beside them, DRC
and LVS, on the final database and GDS. lock, placement, grid, macros,
parasitics, corners, sdc, constrained, exceptions and lvs passed; antenna is
N/A on this kit. clocks failed on port skew: the pix_clk port registers sit up
to 62.2 ps from the mean arrival at SS (limit 50, 102 of 410 over, worst
u_output.rgb_tdata[24]), 55.0 ps at TT and 50.9 ps at FF. routing and drc were
still running 30 minutes in (drc had checked 45 of its 120 windows) when the
session ended, so they have no verdict. Worst slack by
group, from the reports of the slack check (ps)::

    mode   corner  setup pix  setup fab  hold pix  hold fab
    func   SS      +6.5       +119.6     +13.2     +38.0
    func   TT      +180.6     +222.4     +9.5      +20.4
    func   FF      +238.0     +281.1     -1.5      +7.9
    shift  SS      +6654.6    +6793.7    +13.2     +38.0

    fail hold/func/FF: -0.001489 ns, scan_pix_in[18] to
         u_conv_d45.u_root_x.offset_1[5]/SI; 2 of 40844 endpoints miss
    fail slew/func/SS: u_candidate_store.u_cand_d45.g_centre.g_copy[0].centre[0]/SI
         0.3266 ns (at most 0.32)
    fail port_buffers: 24 ports meet logic with no buffer or pad between:
         scan_pix_out[0], ...

The hold misses are two scan-input paths from a port, which the flow's repair
met by its own estimate. The scan outputs come straight from the last flop of
each chain, because the stitch reuses the tied net and the port had no
buffer of its own.

The project's checks on the final database (``make check-all``): reset,
latency, SLVT, fanout and scan shift passed with their negative tests; the
clock tree check failed its limits with the same figures as at global route
(it reads the placement estimate); ``check_floorplan.tcl`` stopped with a Tcl
error at its signal-wire layer check, so it gave no verdict.

Not checked
-----------

The function checks, gate-level simulation, equivalence, the RTL match,
structure, crossings, power, the sign-off IR drop and the goals were not run on
this database, and the sign-off was not one whole run, so ``runs/signoff.csv``
was not recorded.
