Second full run, with the fixes from the first
==============================================

Run ``full-f2`` took the frozen RTL from synthesis to GDS with the fixes that
run ``full-f1`` called for: a port buffer on each scan output, a 10% slew
margin, more of M2 and M3 held back in global routing, and a tree hook that
measures the port registers' spread. Its flow files are those of commit
8891e80. Two trials of the clock tree stage on the way were stopped, and are
described below because they decided the settings.

=====================  ========  ============================================
Stage                  Minutes   Result
=====================  ========  ============================================
synthesis              6         91,531 cells, as in ``full-f1``
floorplan              2         seven SRAMs, PDN
placement              17        WNS -2.5 ps, TNS -6.8 ps after repair
clock tree             12        setup met, 2,324 hold buffers, hold -50.5 ps
global route           46.5      no overflow, 294 setup and 1,160 hold buffers
detailed route         92        no router violation after six passes
fill, report, GDS      11        GDS streamed with the platform's layer map
=====================  ========  ============================================

Placement
---------

The first global placement stopped in legalisation (``DPL-0036`` on
``scan_pix_out_26__port_buffer``). The stitch script had put the new port
buffer at its port, on the die's edge, and the legaliser found no free site
for it within its reach. It now goes beside the chain's last flop. With
that, the chains came out as before (706 or 707 pixel flops, 612 fabric flops)
and setup repair after detailed placement went from WNS -140.5 ps
(TNS -4,218 ps) to -2.5 ps (TNS -6.8 ps). Design repair in placement, now with
the slew margin, put in 63 buffers on 32 nets.

Clock tree trials
-----------------

The first tree ran with a hold margin of 20 ps, meant to cover the 1.5 ps by
which ``full-f1`` missed hold at sign-off. Repair then found 18,482 hold
endpoints, twice as many as with 15 ps, because most neighbours on a scan chain
have 15 to 20 ps of hold slack. After ten minutes it had put in more than
6,000 buffers without moving the worst endpoint, and we stopped it. The margin
is 15 ps again from the tree on (``flow/backend.mk``).

The second tree also moved the port registers that strayed more than 25 ps
from the mean arrival onto new cells tapped from the free tree: a buffer for a
leaf on the free tree, a copy of the clock gate otherwise. The hook's own
figure improved, but the database after repair got worse::

    [INFO FLW-0734] 384 pix_clk port registers, mean arrival 562.2 ps, worst 80.8 ps from it, 74 leaves to rebalance
    [INFO FLW-0736] After 74 moves: mean arrival 562.8 ps, worst port register 63.5 ps from it
    [INFO RSZ-0046] Found 9414 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8867 hold buffers.
    worst slack min -75.07

Read back from ``4_cts.odb`` at the slow corner, the RGB output registers sat
111 ps after the mean of 602 ps, and 76 port registers were more than 40 ps
from it. The reference register that the SDC's ``at_mean_arrival`` picked was
one of the moved ones (``u_pixel_control.g_unit[13].g_advance.advance_copy``
on ``port_clock_buffer_49``), 110 ps before the late gated branches at FF, so
scan-input paths into them missed hold by 75.8 ps. Why the mean and the moved
leaves drifted by 40 ps between the hook's last figure and the written
database was not found. We removed the moves; the hook now reports the spread
only.

The tree as built, with the SRAM clocks rehung as before::

    u_candidate_store.u_cand_d135 ...  registers  550.9  sram  492.1  lead  58.8
    u_selector.u_counts ...            registers  585.2  sram  521.6  lead  63.6
    [INFO FLW-0734] 384 pix_clk port registers, mean arrival 562.2 ps, 113 over 50 ps from it, worst 80.8 ps
    wns max -122.09   (before repair)
    [INFO RSZ-0046] Found 9136 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2324 hold buffers.
    worst slack min -50.47

The SRAM leads came out at 47.6 to 64.8 ps.

Global route
------------

With M2 at 0.5 and M3 at 0.35 (the platform's 0.25 above), no layer overflowed
and M2 carried 39.7% of its resources::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        706835   280635     39.70%          0
    M3       1255371   425509     33.90%          0
    M4       1147591   250936     21.87%          0
    M5       1303053   171092     13.13%          0
    Total    6559594  1213481     18.50%          0
    [INFO GRT-0018] Total wirelength: 879445 um

Repair with global-route parasitics took setup from WNS -40.3 ps (262
endpoints) to +0.02 ps with 294 buffers and 172 resized cells (142 of them a
Vt swap), and met hold with the 15 ps margin after 1,160 buffers, against
1,478 in ``full-f1``. The repair took 29 of the stage's 46.5 minutes.

Detailed route
--------------

On 14 threads the router took 92 minutes (120 in ``full-f1``) and peaked at
42 GB. The first pass left 23,753 violations against 27,778 before::

    [INFO DRT-0199]   Number of violations = 23753.
    [INFO DRT-0199]   Number of violations = 2127.
    [INFO DRT-0199]   Number of violations = 1006.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The final database holds 113,385 cells besides 5,667 taps (16,993 um2 of
cells beside 16,072 um2 of SRAM, 58.3% of the core), of which 2,661 clock
buffers, 1,341 clock inverters, 90 clock gates and 19,696 flops. The flow's own
IR-drop estimate in the final report read 3.45% on VDD and 4.74% on VSS.

Sign-off
--------

One whole ``make signoff RECORD=1 SIGNOFF_JOBS=8`` ran on the final database:
the stages were current, so it went straight to ``signoff run``, which took 47
minutes, and then to the project's own checks. Its verdict::

    SIGNOFF FAIL biebrza_dms (not signed off): 23 passed; failed: ir, drc, slack,
    electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in both modes at every corner (worst pix_clk setup
+19.3 ps at SS, hold +3.3 ps at FF), and the scan-output buffers, the slew
margin and the fixed stitch removed every electrical miss of ``full-f1``. The
checks slack and electrical failed only because five rows of
``signoff/pending`` still named those misses::

    fail pending/hold/func/FF: nothing fails under the pending row biebrza_dms:slack:hold/func/FF: remove the row
    fail pending/port_buffers: nothing fails under the pending row biebrza_dms:electrical:port_buffers: remove the row

We removed the five rows and ran ``signoff run --only slack,electrical`` on the
same database into its own folder::

    PASS  electrical   19 of 19 items passed, 473 s
    PASS  slack        36 of 36 items passed, 477 s

The real misses are three. The static IR drop on VSS is 3.84% (24.2 mV)
against 3%, at ``clkbuf_3_4_0_pix_clk_regs`` near the centre of the core, while
VDD drops 1.99%. DRC finds 3,946 V6 cuts closer than 45 nm on the edges of the
M9 straps, where the grid's M2 to M9 via stacks stand; ``full-f1`` had no drc
verdict, so this is the first sight of it. The port registers of pix_clk sit
up to 77.6 ps from the mean arrival at SS (66.3 at TT, 59.7 at FF; limit 50),
worse than the 62.2 ps of ``full-f1``, with ``u_output.occupancy[3]`` worst.

The worst paths, the congestion table and both IR-drop summaries are in
``06_full_flow_second_reports.txt``, written by ``scripts/report_excerpts.py``.
The run wrote 17 figures to ``runs/signoff.csv``.

=========================  ====================  ====================
Figure                     ``full-f1``           ``full-f2``
=========================  ====================  ====================
setup, pix_clk at SS       +6.5 ps               +19.3 ps
hold, pix_clk at FF        -1.5 ps               +3.3 ps
electrical misses          1 slew, 24 ports      none
port skew at SS            62.2 ps               77.6 ps
IR drop VDD / VSS          not run               1.99% / 3.84%
DRC                        no verdict            3,946 (V6.S.1-2-3)
detailed route             120 min               92 min
cells (without taps)       113,543               113,385
=========================  ====================  ====================

The project's own checks ran after the command, on the final database, in 27
minutes. All pass and reject their bad inputs, except the clock tree check::

    check_floorplan: 88 checks, 0 failed
    PASS SLVT share 0.0% (0 of 113378 cells), at most 25%
    PASS 0 register outputs over 32 leaf loads, worst 27 (u_input.last_column$_SDFFE_PP0P_/QN)
    PASS 28 chains shift their patterns after exactly their lengths
    clock       sinks     min (ns)     max (ns)  skew (ns)
    pix_clk     19084        0.386        0.625      0.239
    fab_clk       612        0.159        0.197      0.038
    FAIL pix_clk skew 0.239 ns over 0.150 ns

The clock tree check read the sign-off run's SS parasitics this time, where
``full-f1`` had only the placement estimate with derates (0.468 to 0.810 ns).
The insertion delay of pix_clk is now within its 0.70 ns, and its skew misses
by 89 ps. The floorplan check, which stopped with a Tcl error on the routed
database of ``full-f1``, passes; the layers of the routed wires are left to
the command's routing check. The whole ``make signoff`` took 74 minutes.

Not done in this run: the hand-off LEF and Liberty views, and an ECO stage,
which none of the remaining misses could use, since each needs a new grid or tree.
