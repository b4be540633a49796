Layouts cut-a and cut-b
=======================

One RTL fault called for a new layout. The input unit paced the rows it makes
itself (the flush rows, and the zero rows that complete a frame cut short by
an early start) at the fewest cycles between two row starts of the frame. A
frame cut short in row 1 has shown only one such period, from row 0 to row 1,
so a pause of the source ahead of row 1 set the pace of all its zero rows and
flush rows: at P = 1, with a 1,000-cycle pause in a 32 x 40 frame cut short in
row 1, row 0 left 5,000 cycles late, and the new frame's pixel (0, 0) left
45,483 cycles after it was taken against 2,483 without the pause (P = 3:
7,000, and 47,699 against 2,699). Commit a27853b clears the line period when
the early start is taken, so the rows of a cut frame follow one another as
closely as the border slots allow, while a whole frame keeps the fewest-cycles
period (specification, "Parameters"; interface, "Frames and lines"). The
latency check now holds a frame cut short in row 1 after a pause ahead of row
1, and one cut short in row 4 after a pause ahead of row 4, to the rule at
P = 1 and P = 3, from reset; the earlier RTL, restored by
``tests/cases/checks/latency_cut_period.patch``, fails the row-1 case at both.

Run ``cut-a`` is ``make signoff RECORD=1 SIGNOFF_JOBS=10`` on a clean clone of
a27853b with an empty build folder. It stopped in detailed routing when its
session ended, and nothing of it was kept but the figures below. Run ``cut-b``
is the same command on a clean clone of 2f868ca, whose flow inputs are those
of a27853b (e434481 and 2f868ca change documents and the negative test's
text). Its ECO stage failed, and was mended in three commits (cd9196d, d11e389
and 233fc50) and run again in the same clone with ``make eco`` at 233fc50,
from the unchanged final database, followed by ``make signoff RECORD=1
SIGNOFF_JOBS=10``. Every stage used the Makefile's threads (eight a stage,
fourteen for detailed routing, twelve for the ECO stage), with the machine to
itself.

cut-a
-----

Synthesis gave 92,172 cells (``fan-c``: 92,047), the clock tree 15,360 hold
buffers, and global route 20.4 minutes with no
overflow (18.73% usage); its repair met setup at +10.065 ps against the 10 ps
margin (194 endpoints repaired) and put in 1,317 hold buffers for hold
+15.0 ps at FF. Detailed routing had run for under half an hour when the
session ended.

cut-b
-----

The stages up to the final report took 1 hour 41 minutes: synthesis 2.5
minutes (92,172 cells, as in ``cut-a``), the clock tree 7.9 (15,360 hold
buffers for 9,794 hold endpoints), global route 21.9 (no overflow; 194 setup
endpoints repaired to +10.065 ps against the 10 ps margin, 1,317 hold buffers
for +15.0 ps at FF), detailed routing 52.2 minutes and 43.9 GB (24,728, 2,582,
1,489, 47, 3, 3 and 0 violations), the final report 5.5.

The ECO stage of 2f868ca swapped 133 cells for hold and one for slew, and
repair_timing put one hold buffer ahead of 14 of the 17 loads of scan_en's
port buffer ``input232``, whose SE pins missed hold by up to 13.4 ps at FF in
shift mode. Its route ended with no violation, but the verdict failed: 9 SE
pins behind ``place9313``, another load of ``input232``, missed hold by up to
1.0 ps at FF in shift mode. With 4 loads instead of 17, ``input232`` drove
``place9313`` 25 ps sooner (shift mode, FF, ``u_conv_v.x_value[0]`` SE)::

                  before the stage (6_final)            after it (7_eco)
                  loads  cap    slew   arrival          loads  cap    slew   arrival
    input232/Y     17    23.04  70.14  321.00            4      7.22  23.76  311.68
    place9313/Y    24    27.49  55.52  374.14           24     27.47  54.34  348.79
    slack                              +24.41                                 -1.00

(fF and ps; the clock side is the same in both.)

Commit cd9196d lets the stage run further rounds from its own routed database
while the figures after a round show a violation. Its round 1 gave the same
result, and its round 2 found the 9 endpoints, repair_timing then reported
them met at +3.1 ps without any change, and the round stopped before routing
on the pin access of the cells that round 1 had swapped (below). Probes on that round's input database explain it: the extraction gives
the pin -1.00 ps, the same after ``global_route -start_incremental``, and
+6.10 ps once repair_timing has run (with the default parasitics source or
``est::set_parasitics_src detailed_routing``), because repair re-estimates the
nets of scan_en's port (0.85 to 1.36 fF) and of ``input232`` (7.22 to
10.10 fF); reading the extraction again gives -1.00 ps. Commit d11e389
therefore finds the nets that drive an SE pin under the hold margin on the
extraction, before any change, and gives each a buffer right after its
driver, so every load of the net is delayed and none sped up. Its round 1 put
a BUFx2 after ``input232`` (+12.5 ps at the worst SE pin, to -0.9 ps), and its
round 2 put a second one after the first and stopped before routing
(FLW-0760), as in cd9196d: the 134 cells that round 1 had swapped keep the pin
access of their routed masters (667 pins). Commit 233fc50 records
those cells as swapped, so a later round routes them on their routed masters
as round 1 does.

At 233fc50 the ECO stage took 30 minutes in two rounds::

    ECO repairs, round 1 on 6_final: 33 slew in func at slow, ..., 131 hold in func at fast, ..., 11 hold in shift at slow, 12 hold in shift at typ, 145 hold in shift at fast, ...
    ECO threshold swaps: 0 for setup, 133 for hold, 1 for slew
    ECO scan enable hold: a BUFx2_ASAP7_75t_R after input232 on net231
    [INFO RSZ-0033] No hold violations found.
    ECO route: 16 violations after the pass that routes the new wiring
    ECO route: 0 violations after repair pass 1
    ECO repairs, round 2 on 7_eco_round1: 11 hold in shift at fast
    ECO cells routed with another threshold flavour in an earlier round: 134
    ECO scan enable hold: a BUFx2_ASAP7_75t_R after eco_se_hold_1_027189 on net231
    ECO route: 14 violations after the pass that routes the new wiring
    ECO route: 0 violations after repair pass 1
    ECO verdict: every endpoint meets the 3 ps setup and 3 ps hold margins in both modes, with no slew, capacitance or clock slew violation.

The stage's own figures after round 2: setup +21.5 / +162.0 / +212.2 ps and
hold +13.2 / +7.7 / +3.1 ps at SS / TT / FF in func mode, and in shift mode,
with scan_en timed to every SE pin, setup +1,607.2 ps at SS and hold +3.1 ps
at FF.

``make signoff RECORD=1 SIGNOFF_JOBS=10`` at 233fc50 then took 26 minutes.
``signoff run`` ended in SIGNOFF PASS (27 passed; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable), ``make check-all`` passed
all 19 targets, and ``make handoff`` with ``check-views-negative`` passed.
``runs/signoff.csv`` is this run's. ``signoff run --release`` on ``cut-b``'s
build in the working checkout, with the files of commit 9a7ae3f (the flow,
RTL and bench of 233fc50) and this run's ``runs/signoff.csv``, ended in
SIGNOFF PASS (29 passed, the lock and record checks included).

==================================  ===================  ===================
Figure                              ``fan-c``            ``cut-b``
==================================  ===================  ===================
setup at SS / TT / FF               +18.5 / +159.6 /     +21.5 / +163.0 /
                                    +227.6 ps            +213.1 ps
hold at SS / TT / FF, both modes    +11.8 / +7.1 /       +13.2 / +7.7 /
                                    +3.1 ps              +3.1 ps
shift setup at SS (sign-off)        +3,141.2 ps          +3,596.0 ps
scan_en hold at the SE pins at      +67.2 / +23.9 ps     +45.5 / +10.6 ps
0 ps, SS / FF (scan enable check)
scan_en setup at SS (same check)    +698.9 ps            +1,608.1 ps
worst TT clock slew at a register   32.3 ps              30.4 ps
port skew, pix_clk                  31.9 ps              32.6 ps
pix_clk insertion at SS (clock      0.479 to 0.573 ns    0.478 to 0.575 ns
tree check)
worst register fanout               32                   29
IR drop / power at SS               1.98% / 121.8 mW     1.98% / 121.3 mW
cells                               92,047 synthesis,    92,172 synthesis,
                                    114,373 placed       114,686 placed
mutants                             29 of 30, 20 of 20   29 of 30, 20 of 20
coverage                            99.6% / 98.9%        99.6% / 98.9%
==================================  ===================  ===================

The hand-off's ``latency.md`` reads 2,683, 1,123 and 443 cycles at widths
512, 200 and 64, as before, and the bench's workload 2,681. The only mutant
left is 18, as in release 1.0. Short excerpts of ``cut-b``'s sign-off timing
and IR reports and of its global-route and final logs are in
``18_cut_frame_pacing_reports.txt`` (``scripts/report_excerpts.py``). The
layout picture in the README is ``cut-b``'s.

Not run
-------

No two builds of one commit were routed, and ``cut-a``'s databases past the
global route are lost; its ``5_1_grt.odb`` differs from ``cut-b``'s (SHA-1
bb68e6e798... and 1ae4122a4d...). The ECO stage was not run again from a clean
clone at 233fc50 with the stages before it; its inputs there were ``cut-b``'s
final database, which the commits after 2f868ca do not change. The ECO
stage's repair_timing for endpoints other than SE pins still times on its own
estimates, and nothing but the figures after routing judges it.
