Layouts fan-a and fan-c
=======================

Three faults called for a new layout. The input unit paced its own rows (the
flush rows, and the zero rows that complete a frame cut short by an early
start) at the period between the starts of the frame's last two rows, so a
pause of the source before a frame's last row was repeated by every flush
row: at P = 1 the rows before the pause left up to five times the pause late,
and a frame started after a pause waited the paused period for each zero row
of the cut frame. ``spare_open`` and ``spare_select`` in the raw slice drove
39 leaf loads each, against 32. And the shift constraints gave scan_en a
minimum input delay of 0 ps while the scan flops next to its port missed hold
at their SE pins unless it changed 100 ps after the shift edge.

Commit 62f6d66 paces those rows at the fewest cycles between two row starts
of the frame, splits each slice copy in two (10 and 9 registers), and set
scan_en's minimum to 100 ps in the shift constraints. Run ``fan-a`` showed
that sign-off refuses that minimum, so the window is the specification's
again (80b731c), and the ECO stage now times scan_en to every SE pin in shift
mode and repairs its hold there (7adcf76).

Run ``fan-a`` is ``make eco`` on a clean clone of 62f6d66 with an empty build
folder, then ``make signoff RECORD=1 SIGNOFF_JOBS=10`` at ab73bf3. Run
``fan-b`` is the same commit built again in a clone of its own, side by side
with ``fan-a``, as far as global routing. Run ``fan-c`` is ``make final`` on a
clean clone of 80b731c, then ``make eco`` and ``make signoff RECORD=1
SIGNOFF_JOBS=10`` at 25aef3c, whose flow inputs before the ECO stage are
those of 80b731c (``make final`` had nothing to do after the pull). Every run used the Makefile's
threads (eight a stage, fourteen for detailed routing, twelve for the ECO
stage).

fan-a
-----

The stages took 1 hour 46 minutes: synthesis 2.8 minutes (92,047 cells), the
clock tree 7.4 (14,391 hold buffers, 61 delay buffers), global route 20.5
(no overflow; setup +10.1 ps against the 10 ps margin, hold +15.0 ps),
detailed routing 47 minutes and 43.2 GB (25,597, 3,000, 1,581, 15 and 0
violations). The ECO stage swapped 26 cells for setup, 17 for hold and 3 for
slew, and had nothing to wire.

``signoff run`` ended in SIGNOFF FAIL with 26 checks passed and one failed::

    FAIL  sdc          22 of 23 items passed, 917 s
            fail input_delay/shift: scan_en: [0.1, 3] ns against the mean clock arrival at SS (min at most 0, max at least 3)

The specification's window for the scan ports in shift mode is 0 to 3.0 ns,
so the block itself must meet hold at every SE pin with scan_en changing at
the edge. Every other figure met: setup +18.3 / +158.9 / +224.1 ps and hold
+11.7 / +7.0 / +3.1 ps at SS / TT / FF, worst TT clock slew 32.3 ps, port skew
32.0 ps, IR drop 1.98%, 121.8 mW. The mutants check passed but left mutant 90
of the control group alive, which a bench run had caught by chance before:
it reopens the port one edge earlier after an early frame start. The
interface now gives that edge and the bench checks it (36d8157); the bench
fails with the mutant drawn by hand and passes on the design.

Every project check passed, the fanout check at a worst of 32 leaf loads
(``u_est_h.g_use_green[0].red_copy``), and ``make handoff`` finished. With
the 100 ps minimum the scan enable check read hold +67.9 ps at SS; at 0 ps it
reads -32.1 ps at SS (19 SE pins under 0) and -24.0 ps at FF (7), all behind
scan_en's port buffer::

    0.0  485.7 v input external delay
    2.5  488.2 v scan_en (in)
   47.7  535.8 v input232/Y (BUFx3_ASAP7_75t_R)
   17.5  553.4 v u_selector.u_counts.held[23]$_DFFE_PN_/SE (SDFHx1_ASAP7_75t_L)
   ...
  -32.1   slack (VIOLATED)

The hold repair was tried on a copy of ``fan-a``'s routed database with the
ECO stage of 7adcf76. Its shift sessions found 19, 13 and 26 endpoints under
the 3 ps hold margin at SS, TT and FF, repair_timing put one hold buffer ahead
of the 19 SE pins, the ECO route ended with 0 violations, and the verdict
passed. The scan enable check at 0 ps then read hold +67.2 ps at SS and
+23.9 ps at FF, and setup +698.9 ps at SS (scan_en reaches its farthest SE pin
6,114.6 ps after the port).

fan-b
-----

``fan-b`` ran beside ``fan-a``. Their databases are equal byte for byte
through the clock tree (``4_cts.odb`` 8929fd2640e1..., first 12 hex digits of
SHA-256) and part at global routing (``5_1_grt.odb`` ef61a1a72450... and
1d766d6aeb46...), as two builds of one commit did before
(``11_reproducible_build.rst``). ``fan-c``'s databases equal both through the
clock tree as well, since scan_en's minimum input delay changes nothing before
the ECO stage. ``fan-b`` was not routed.

fan-c
-----

The stages up to the final report took 1 hour 33 minutes, detailed routing 46.6
minutes and 43.2 GB with the same violation counts as ``fan-a``, and its
routed and final databases are those of ``fan-a`` byte for byte
(``6_final.odb`` 9a5b5635a957...). The ECO stage took 21 minutes::

    ECO repairs: 2 setup in func at slow, ..., 19 hold in shift at slow, 13 hold in shift at typ, 26 hold in shift at fast, ...
    ECO threshold swaps: 26 for setup, 17 for hold, 3 for slew
    ECO left after swaps: 0 clock pins over the clock slew limit, 0 slew and 0 capacitance violators, 0 setup and 41 hold endpoints under the margins
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO route: 0 violations after the pass that routes the new wiring
    ECO verdict: every endpoint meets the 3 ps setup and 3 ps hold margins in both modes, with no slew, capacitance or clock slew violation.

Its ``7_eco.odb`` equals that of the trial on ``fan-a``'s copy (499c28e84355...).
``signoff run`` ended in SIGNOFF PASS (27 passed; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable), ``make check-all`` passed
all 19 targets, and ``make handoff`` with ``check-views-negative`` passed.
``runs/signoff.csv`` is this run's:

==================================  ===================  ===================
Figure                              ``fan-a``            ``fan-c``
==================================  ===================  ===================
setup at SS / TT / FF               +18.3 / +158.9 /     +18.5 / +159.6 /
                                    +224.1 ps            +227.6 ps
hold at SS / TT / FF, both modes    +11.7 / +7.0 /       +11.8 / +7.1 /
                                    +3.1 ps              +3.1 ps
shift setup at SS (sign-off)        +3,229.6 ps          +3,141.2 ps
scan_en hold at the SE pins at      -32.1 / -24.0 ps     +67.2 / +23.9 ps
0 ps, SS / FF (scan enable check)
scan_en setup at SS (same check)    +787.2 ps            +698.9 ps
worst TT clock slew at a register   32.3 ps              32.3 ps
port skew, pix_clk                  32.0 ps              31.9 ps
worst register fanout               32                   32
IR drop / power at SS               1.98% / 121.8 mW     1.98% / 121.8 mW
cells                               92,047 synthesis,    92,047 synthesis,
                                    114,372 placed       114,373 placed
mutants                             29 of 30, 19 of 20   29 of 30, 20 of 20
coverage                            99.6% / 98.9%        99.6% / 98.9%
==================================  ===================  ===================

``signoff run --release`` on ``fan-c``'s build in the working checkout, with
the files of the commit that adds this record, ended in SIGNOFF PASS (29
passed, lock and record included).

The clock tree check read pix_clk 0.479 to 0.573 ns (skew 0.094) at SS, and
the hand-off's ``latency.md`` 2,683, 1,123 and 443 cycles at widths 512, 200
and 64. The only mutant left is 18, as in release 1.0. Short excerpts of
``fan-c``'s sign-off timing and IR reports and of its global-route and final
logs are in ``17_pause_fanout_scan_enable_reports.txt``
(``scripts/report_excerpts.py``), and those of ``fan-a`` in
``17_pause_fanout_scan_enable_reports_fan_a.txt``. The layout picture in the README is
``fan-c``'s.

Not run
-------

``fan-b`` was not routed, so no two builds of one commit were compared past
global routing. The hold repair at the SE pins adds 88 ps to scan_en's path to
its farthest SE pin at SS, which sign-off does not time (it holds the scan
flops' SE pins); the scan enable check and the ECO stage's shift sessions do.
