ECO stage on run full-f3
========================

Run ``full-f3`` routed clean, and its sign-off missed by a few picoseconds and a
few pins. The ECO stage (``flow/eco.tcl``) now mends such misses on the routed
database. It swaps threshold flavours first, because an ASAP7 cell has the same
footprint and pins in LVT and RVT, so a swap moves no shape. What a swap
cannot mend needs new wiring, and the stage's step for it (a buffer, a moved
clock pin, an incremental route) did not finish on this database in three
tries, so it is off. Run ``eco-e6`` is the stage with swaps only on run
``full-f3``'s final database, and its output is what ``make signoff`` judged
for release 1.0.

What sign-off found
-------------------

The stage's mode sessions time the final database with each mode's own SDC at
SS, TT and FF, as sign-off does, and agreed with sign-off to 0.1 ps on every
figure below::

    func before  slow  -7.7   -3.9  45  1   67  0  8     -
    func before  typ   149.1  -1.6  0   1   67  0  51    2
    func before  fast  224.0  -2.2  0   27  67  0  1457  -

The columns are worst setup and hold (ps), endpoints under the 3 ps setup and
hold margins, pins over their slew and capacitance limits, hold endpoints under
the flow's 15 ps margin, and register clock pins over 60 ps of clock slew at
TT.

Causes and fixes
----------------

Setup. The 45 endpoints are all input-unit registers fed from ``raw_tvalid``
and ``raw_tuser``. Their budget counts from the mean port-register arrival
(516.6 ps at SS in this session), while ``u_input.raw_tready`` is clocked at
444.8 ps, so the input path loses 72 ps before it starts. The path has ten
RVT cells and 425 ps of logic. Swapping the RVT cells of every failing path to
LVT (116 cells) took the worst setup slack from -7.7 to +10.5 ps.

Hold. The scan input ``u_scorer.s5_chroma[224]/SI`` takes its chain
neighbour's QN straight from the cleanup unit's median gate branch, whose clock
arrives 94 ps before the scorer's branch. The four FF misses in
``u_conv_d135.lightness_6`` are one-inverter paths between two gated branches.
The stage swaps the LVT cell with the most setup slack on each failing path to
RVT and keeps a swap only if the endpoint's hold slack rises. Twenty-six swaps
(launch and capture registers) took the worst hold to +11.3, +9.1 and +3.0 ps
at SS, TT and FF.

Slew. Sixty-six of the 67 pins sit on two BUFx2 RVT buffers of the scan
enable tree (``fanout24522`` and ``fanout24501``) that the gate clones loaded.
Both became LVT. The last pin is ``u_pixel_control.g_unit[10].reset_copy/SI``
at 322 ps, at the end of a 108 um chain hop from ``u_cand_h``. Its driver is
already LVT, so ``repair_design`` put in one buffer.

Clock slew. Two registers hang directly on trunk nets of gated branches
(``u_cand_d45`` centre register 24, at the far end of a 70 um net, and
``u_scorer.luma_step_max[31]``), and read 69.2 ps at TT. Each clock pin was
moved to the output of the nearest leaf buffer on the same net (3.7 and
21.8 um away), one buffer further down its own branch. Both registers had over
40 ps of hold and 126 ps of setup slack at every corner, which the extra
buffer delay (about 30 ps at SS) leaves positive.

Routing
-------

The buffer and the two moved pins touch seven nets. The stage rips up their
wires, runs global routing incrementally and then the detailed router, which
keeps the other wires but still visits every window of the die, so its first
pass takes as long as a full route's (about 36 minutes on 12 threads, 43 GB).
Three tries on run ``full-f3`` all stopped in that first pass:

==========  =====================================================  =========================================================
Try         Router set-up                                          Outcome
==========  =====================================================  =========================================================
``eco-e2``  the router's own pin access (7.5 minutes), which on a  612 violations by 70% of the die, then
            routed block treats the existing wires as blockages    ``DRT-1231`` on ``u_scorer.s5_rgb4[126]/SE``
``eco-e4``  stored pin access, new cells given a placed twin's     ``DRT-0218`` at once: the swapped cells still carried the
            (same master, orientation and 108 nm offset)           access points of their old masters
``eco-e5``  as ``eco-e4``, with the swaps held back for the        415 violations by 50% and 584 by 70%, then the same
            router and put back after it                           ``DRT-1231`` on ``s5_rgb4[126]/SE``
==========  =====================================================  =========================================================

::

    Completing 60% with 612 violations.
    [ERROR DRT-1231] Pin u_scorer.s5_rgb4\[126\]$_DFF_P_/SE does not have access point

No change touched that pin or its net, and the violations come from a band of
windows that the first pass reaches at about 30%. We did not find out what
they are, since the router writes its report only at the end. The stage rips
up a stuck pin's net and routes once more with pin access, as a last resort,
but that costs another full pass and more, and ``eco-e5`` was stopped there.
A trial with only the two moved clock pins (``rt1``, stored pin access) had no
violation at 20% of the die and was stopped for memory.

The wiring step is therefore off (``ECO_WIRING = 0`` in ``flow/eco.mk``), and
the stage only swaps. The slew at one scan input and the clock slew at two
registers stay as sign-off misses in ``signoff/pending``.

Results
-------

The stage took 27 minutes with the wiring step off: two mode sessions, the
swaps (about 8 minutes, most of it in the hold guard's timing queries), the
extraction, two more mode sessions and the GDS. Its own figures after the
swaps, in the same columns as above::

    func after  slow  10.5   11.3  0  0  1  0  2     -
    func after  typ   149.1  9.1   0  0  1  0  43    2
    func after  fast  224.0  3.0   0  0  1  0  1452  -

The log labels this last set of the repair session's rows "func routed", also
when the stage routes nothing. ``make signoff RECORD=1`` at commit 9b2d524
then judged the stage's database (excerpts in
``runs/10_eco_stage_reports.txt``, hand-off reports in
``runs/10_eco_stage_handoff.txt``)::

    OPEN  electrical   17 of 19 items passed, 627 s
    PASS  slack        36 of 36 items passed, 645 s
    OPEN  clocks       14 of 16 items passed, 1927 s
    SIGNOFF OPEN biebrza_dms (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  =======================  =======================
Figure                    ``full-f3`` final        after the ECO stage
========================  =======================  =======================
setup, SS / TT / FF       -7.8 / +151.8 / +224.1   +10.4 / +151.8 / +224.1
hold, SS / TT / FF        -3.9 / -1.6 / -2.2       +11.3 / +9.1 / +3.0
pins over slew, SS        67                       1
clock pins over 60 ps     2                        2
cells swapped             0                        144 (116 to LVT for
                                                   setup, 26 to RVT for
                                                   hold, 2 to LVT for slew)
SLVT share                0%                       0%
power on the workload     121.2 mW                 121.2 mW
========================  =======================  =======================

Every project check passed, and ``make handoff`` built every view from the
stage's database.

Clock tree check
----------------

The project's clock tree check compared the late-derated latest arrival with
the early-derated earliest one. That adds 5% of each insertion delay on either
side, about 50 ps here, and the specification's limits are on nominal
arrivals, since its insertion delay row counts the derate separately. The
check now removes the SDC's derates before it measures and prints the derated
spread beside the judged figure. On run ``full-f3``'s final database and its
extraction::

    pix_clk     19084        0.429        0.542      0.113
      earliest u_candidate_store.u_cand_h.held[55]$_DFFE_PN_/CLK, latest u_scorer.s2_sum[71]$_DFF_P_/CLK
      with the SDC's OCV derates, not judged: 0.408 to 0.570 ns (0.162)
    fab_clk       612        0.171        0.191      0.020

The 0.162 ns in the pending list was the derated spread. Run ``full-f2``'s
0.239 ns was measured the same way.

What failed or went unchecked
-----------------------------

The first try, ``eco-e1``, timed the repair with the flow's own SDC
(``6_final.sdc``), whose port budgets were set when the tree was built. It saw
setup met by 10.9 ps, made no setup swap, and was stopped by hand as its
detailed route began. The stage now reads each mode's SDC, as sign-off does. SLVT cells are
not in the flow's libraries, so a driver that is already LVT can only be
buffered.
