Layouts pace-a and pace-b
=========================

Two RTL faults and one constraint fault called for a new layout. A pixel
reset reached raw_tready and rgb_tvalid only through the reset copies, one
edge after e0, so a raw word could be taken at e1 and an RGB transfer could
complete there. The flush rows followed each other W + 4 + P cycles apart
rather than at the frame's line period, so the last 4 + P rows of a steady
frame left up to 55 cycles early (P = 1, 16-cycle gaps). The shift SDC held
scan_en at 1, and OpenSTA passes no clock edge through an ICGx1 whose SE is
held at 1, so sign-off's shift mode and the shift views left every flop
behind a clock gate unclocked. Commit da68499 mends all three (specification,
"Parameters", and the integration notes, "Port budgets").

Run ``pace-a`` is ``make eco`` on da68499 in the working checkout with an
empty build folder, then ``make signoff RECORD=1 SIGNOFF_JOBS=8`` at b23af85
(documents, tests and checks only since da68499, so every stage key held).
Run ``pace-b`` is ``make eco`` on a clean clone of e9ec356 in a folder of its
own with an empty build folder, the ECO stage again at 8359dc6, then ``make
signoff RECORD=1 SIGNOFF_JOBS=10`` at 8359dc6. Both ran with the Makefile's
threads (eight a stage, fourteen for detailed routing), each with the machine
to itself through detailed routing.

pace-a
------

The stages took 1 hour 41 minutes: synthesis 2.6 minutes (92,282 cells), the
clock tree 7.5 (13,467 hold buffers for 9,799 hold endpoints, 76 scan hold
stages), global route 13.5 (setup +10.2 ps against the 10 ps margin, hold
+15.0 ps), detailed routing 50 minutes and 42.9 GB (violations after each pass
25,219, 2,721, 1,549, 31, 4, 4 and 0). The ECO stage swapped three cells for
hold and one for slew and had nothing to wire.

``signoff run`` ended in SIGNOFF PASS (28 passed) in both modes: setup +12.8 /
+184.1 / +236.7 ps and hold +7.1 / +7.9 / +3.6 ps at SS / TT / FF, shift setup
+3,571.3 ps at SS, port skew 21.2 ps, worst TT clock slew 32.6 ps, 82,851
timed endpoints. Two parts of ``make signoff`` failed:

- ``check-fanout``: ``u_input.u_slice.spare_open`` drove 42 leaf loads and
  ``spare_select`` 40, against 32. Since 931bd17 each copy loads the same wire
  as its original, and synthesis merged raw_tready into ``spare_open`` and
  ``spare_valid`` into ``spare_select``, because only the copies were kept.
  Commit e9ec356 keeps all four. The miss was in the RTL since 931bd17, which
  had no layout before this run.
- ``make handoff`` stopped at the shift-mode views: the port SDC writer took
  the new case analysis on the scan flops' SE pins for a port constraint it
  could not convert. Since ab329e8 those lines stay in the model, and the shift
  SS view of this run's database then gave scan_en setup and hold arcs.

Every other project check passed, the new ones included. The scan enable
check read, at SS and FF, setup +1,748.6 and +4,520.7 ps and hold +77.9 and
+79.9 ps at 19,883 SE pins with the tester window of 100 ps to 3.0 ns;
scan_en reached the farthest SE pin 5,101.8 ps after the port at SS, and the
nearest 43.1 ps after it at FF.

pace-b
------

The stages took 1 hour 47 minutes: synthesis 3.0 minutes (91,740 cells, with
raw_tready, ``spare_open``, ``spare_valid`` and ``spare_select`` all present),
the clock tree 7.1 (7,663 hold buffers, 80 scan hold stages), global route
14.4 (setup +10.0 ps, hold +15.0 ps), detailed routing 47.5 minutes and 42.6
GB (25,690, 2,624, 1,501, 32, 3, 3 and 0 violations).

The ECO stage then stopped: after five hold swaps and three slew swaps, 33 SE
pins stayed over the 320 ps slew limit, all on one scan_en net::

    fanout23795/Y  BUFx2_ASAP7_75t_L, 32 loads, 45.5 to 52.8 fF
    u_est_d135.u_gate_decode.u_cell/SE    320.00  332.21  -12.21 (VIOLATED)
    ECO left after swaps: 0 clock pins over the clock slew limit, 33 slew and 0 capacitance violators, ...
    [ERROR FLW-0751] The ECO database still has endpoints under the margins or electrical violations: 33 slew ...

repair_design changed nothing, because it leaves nets that case analysis
holds constant, and scan_en is constant in both modes. Since 8359dc6 such a
buffer takes the next drive strength that has a placed twin in every pin
access pattern. The ECO stage then ran alone for 16 minutes::

    ECO slew driver fanout23795 resized to BUFx3_ASAP7_75t_L
    ECO nets rerouted 2, of them with wires removed 2
    ECO route: 11 violations after the pass that routes the new wiring
    ECO route: 0 violations after repair pass 1
    ECO figures func routed slow 6.6 20.3 0 0 0 0 0 -
    ECO figures func routed fast 226.0 3.3 0 0 0 0 1613 -
    ECO verdict: every endpoint meets the 3 ps setup and 3 ps hold margins in both modes, with no slew, capacitance or clock slew violation.

``signoff run`` ended in SIGNOFF PASS (27 passed; the lock check is not
applicable in a clone without the locked limits beside it, and ``signoff run
--only lock`` passed in the working checkout). ``runs/signoff.csv`` is this
run's:

==================================  ==========================================
Figure                              ``pace-b``
==================================  ==========================================
setup at SS / TT / FF               +6.6 / +168.6 / +226.1 ps
hold at SS / TT / FF                +20.3 / +12.2 / +3.3 ps, both modes
shift mode setup at SS              +3,551.5 ps, every flop clocked
timed endpoints                     82,859
worst TT clock slew at a register   50.0 ps (limit 60)
port skew                           26.3 ps (limit 50)
clock skew                          72.0 ps
IR drop                             1.98% (12.4 mV)
power at SS on the workload         120.6 mW
DRC                                 0 beyond a stock block's; 73,957 stock
                                    markers
routing                             0 violations, 667,065 um, 1,039,529 vias
cells                               91,733 at synthesis, 111,932 placed,
                                    58.2% utilisation after placement
bench, gatesim                      16 of 16, 24 of 24
mutants                             96.7% and 100% (29 of 30, 20 of 20)
coverage                            99.6% of lines, 98.9% of branches
==================================  ==========================================

The three parts of ``make signoff`` took 19 minutes. ``make check-all``
failed one check, and ``make handoff`` stopped at its fanout report for the
same reason, after writing every view:

- ``check-fanout``: ``spare_open`` and ``spare_select`` each drive 39 leaf
  loads, against 32. Kept apart from their originals, they still carry their
  whole load: each of the 19 spare or output entry registers takes its enable
  or select through about two gates, since the scan flop has no enable. One
  copy for each 19-bit group is not enough, and each group needs two copies
  of about ten bits each. That RTL change has not been made.

Every other project check passed. The scan enable check read setup +797.0 ps
at SS and +4,095.2 ps at FF, and hold +84.3 and +85.2 ps, at 19,885 SE pins.
scan_en reaches the farthest SE pin 6,054.5 ps after the port at SS, so the
window's 3.0 ns leaves 0.8 ns. The clock tree check read pix_clk 0.481 to
0.577 ns (skew 0.096) and fab_clk 0.166 to 0.182 ns at SS, and the hand-off's
``latency.md`` 2,683, 1,123 and 443 cycles at widths 512, 200 and 64.
``make check-views check-views-negative``, run by hand on the clone after the
hand-off stopped, passed and rejected the broken views.

Short excerpts of ``pace-b``'s sign-off timing and IR reports and of its
global-route and final logs are in ``16_reset_pacing_shift_reports.txt``
(``scripts/report_excerpts.py``), and those of ``pace-a`` in
``16_reset_pacing_shift_reports_pace_a.txt``. The layout picture in the
README is ``pace-b``'s; ``pace-a``'s was not kept.

Clean CI
--------

``.ci/run`` on a clean clone of 5f35323, with an empty HOME and only PATH and
FLOW_HOME set, passed in 9 minutes beside the ECO stage of ``pace-b``. The
latency check's row part took about 100 seconds of it.

Not run
-------

A second build of either commit was not made, so the stage hashes of two
builds were not compared this time. ``signoff run --release`` was not run.
