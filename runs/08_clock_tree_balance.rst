Clock tree of pix_clk: diagnosis of run full-f2 and the balanced tree
=====================================================================

Run full-f2 (flow of commit 8891e80) built a pix_clk tree over 19,084 flops whose skew at SS on
the extracted parasitics is 0.239 ns against the 0.15 ns limit of the project check, and sign-off
found 117 of 410 port registers more than 50 ps from the mean arrival. We read the routed database
with sign-off's SS, TT and FF parasitics and the tree stage's database with the builder's wire
model. The cause is the structure of the tree, not the wire model: the builder's own model gives the
same skew as extraction, within a few picoseconds.

How the figures were made
-------------------------

Every sink of pix_clk was listed with its clock gate, the buffers above and below the gate, its
place and its early and late arrival (SS, TT or FF Liberty of the kit, propagated clocks, the SDC of
the stage) by scripts/clock_tree_dump.tcl, and tabulated by scripts/clock_tree_tables.py::

    DB=.../4_1_cts_tree.odb SDC=.../3_place.sdc CLOCK_LAYER=M5 OUT=tree_m5.tsv \
      openroad -no_init -exit -threads 2 scripts/clock_tree_dump.tcl
    DB=.../6_final.odb SDC=.../6_final.sdc SPEF=.../SS.spef OUT=final_ss_spef.tsv \
      openroad -no_init -exit -threads 2 scripts/clock_tree_dump.tcl
    python3 scripts/clock_tree_tables.py final_ss_spef.tsv --gates
    DB=.../6_final.odb openroad -python -no_init -exit scripts/clock_layers.py

Two measures of skew appear below. The project check (scripts/check_clock_tree.tcl) takes the
latest late arrival less the earliest early one, so the SDC's 5% early and late derates widen it by
about 5% of the sum of the two. Sign-off takes the midpoint of early and late arrival at each pin
("mid" below), and so does its mean for the port window. Both reproduce the recorded figures exactly:
0.239 ns for the check, and for sign-off a mean of 507.5 ps at SS, 117 of 410 port registers outside
the window and u_output.occupancy[3] worst at +77.6 ps (+66.3 at TT, +59.7 at FF).

Estimate against extraction
---------------------------

::

    | database, parasitics                          | check skew (ps) | mid skew (ps) | mean (ps) |
    |-----------------------------------------------|-----------------|---------------|-----------|
    | 4_1_cts_tree.odb, tree as built, M5 estimate  | 245.2           | 170.1         | 561.6     |
    | 4_cts.odb, M5 estimate                        | 245.7           | 170.1         | 562.2     |
    | 6_final.odb, SS.spef                          | 239.1           | 166.2         | 507.5     |
    | 6_final.odb, TT.spef                          | 195.2           | 141.1         | 380.4     |
    | 6_final.odb, FF.spef                          | 170.3           | 126.7         | 308.7     |


Pin by pin, the extracted SS arrival is 54.7 ps earlier than the M5 estimate on average, with a
standard deviation of 5.0 ps (42.7 to 75.1 ps over all 19,084 flops; free flops 56.1, gated 54.5).
The estimate is a uniform shift, and it predicted the skew. The figure of about 128 ps quoted for
the builder could not be reproduced from the databases of run full-f2: the tree as built already reads
170 ps mid and 245 ps by the check's measure at the builder's own wire model.

Clock routing layers
--------------------

The block carries M4 to M7 for clock nets (the platform's MIN_CLK_ROUTING_LAYER, set at floorplan)
and M2 to M7 for signals. The global router applies the clock range to the tree's inner nets only.
Leaf nets, those that drive flops or clock gates, are routed as signals and land mostly on M2 and M3.
flow/grt_pre.tcl sets no clock layers and no rule, and the 210 nets with a non-default rule are the
builder's own root nets. Wire length on clock nets in 6_final.odb:

::

    [INFO ORD-0030] Using 2 thread(s).
    clock nets 2440, with a non-default rule 210
    leaf nets (1960, driving a flop or clock gate = leaf)
      M2      12670.4 um   41.0%
      M3      12847.8 um   41.6%
      M4       4391.6 um   14.2%
      M5        658.5 um    2.1%
      M6        301.0 um    1.0%
      all     30869.4 um
    trunk nets (480, driving a flop or clock gate = leaf)
      M2        116.9 um    0.6%
      M3        411.3 um    2.2%
      M4       9107.7 um   49.5%
      M5       7829.3 um   42.5%
      M6        940.6 um    5.1%
      M7          3.5 um    0.0%
      all     18409.2 um

M2 and M3 have 46 and 36 ohm/um against 19 on M5, but the leaf nets average 16 um, so this costs a
few picoseconds at a leaf and does not show in the comparison above.

Levels and branches
-------------------

The builder puts the 90 clock gates on a tree of their own (net pix_clk, 90 sinks in 21 clusters, 2
to 3 levels), builds a tree under each gate, builds the free register tree (pix_clk_regs, 2,689
flops, 7 levels) and then inserts 65 delay buffers (BUFx24) to balance latency. Three BUFx6f from
placement repair sit on the port's net ahead of the root (80.6 ps at SS). Levels below count buffers
and the gate from the port:

::

    | branch | flops  | levels (levels:flops)                          | mid min | mid mean | mid max | spread |
    |--------|--------|------------------------------------------------|---------|----------|---------|--------|
    | free   | 2,689  | 18:2689                                        | 521.0   | 551.7    | 585.2   | 64.1   |
    | gated  | 16,395 | 12:2033 13:1687 15:3632 16:5770 17:3178 18:95 | 419.0   | 500.3    | 557.9   | 139.0  |


A free flop's path is the 3 port buffers, 7 delay buffers, 2 root buffers and 6 levels of the
register tree (u_output.occupancy[3]: 282 ps at the register tree's root, 550 ps at its leaf
buffer). The free tree alone spreads 64 ps, mostly in one BUFx8 level with long segments
(clkbuf_3_7 to clkbuf_4_15: 63 ps). The gated branches range from 12 to 18 levels, and the means of
their flops from 427.5 to 557.0 ps: the balancing counts levels, while a gate's subtree delay follows
its fanout and area. The large early groups are the scorer's first three stages (647 to 955 flops,
gates at 220 to 243 ps with 6 or 7 buffers above them, 5 below) and the candidate stores' window
gates. Passing -balance_levels to the builder gives the same tree (every buffer count and depth in
the log is unchanged).

Clock gates
-----------

Arrival at each gate's CLK pin and the arrivals of its flops (mid, ps, SS with SS.spef), buffers
above and below the gate, and the gate's distance to the centroid of its flops and the width plus
height of their bounding box (um):

::

gate                                                  flops above  at_CLK  flop_min flop_mean flop_max spread below  off_um  box_um
u_scorer.u_gate_s3.u_cell                               647     6   219.7     419.7     427.5    438.5   18.8   5-5    15.3   288.0
u_candidate_store.u_cand_h.u_gate_window.u_cell         435     8   264.0     419.0     453.1    486.4   67.4   3-3    59.1   220.8
u_scorer.u_gate_s2.u_cell                               951     6   228.5     430.0     459.1    499.2   69.2   5-5    33.1   311.5
u_candidate_store.u_cand_d45.u_gate_output.u_cell       232     9   296.5     437.6     460.1    474.6   37.0   3-3    49.6   179.3
u_candidate_store.u_cand_d135.u_gate_window.u_cell      500     9   303.3     456.3     465.6    490.9   34.6   3-3    14.9   214.2
u_scorer.u_gate_s1.u_cell                               955     7   243.4     437.5     468.9    510.5   72.9   5-5    28.2   308.9
u_conv_h.u_root_z.u_gate_root.u_cell                     50    12   382.9     475.9     476.9    477.8    1.9   2-2     5.0    37.2
u_conv_h.u_root_x.u_gate_root.u_cell                     50    12   382.4     477.6     479.9    481.7    4.0   2-2     6.1    58.4
u_conv_h.u_gate_product.u_cell                          210    11   354.3     479.9     481.2    483.8    3.9   3-3     2.6    68.4
u_est_h.u_gate_decode.u_cell                            353    11   352.4     481.1     483.2    485.4    4.3   3-3     4.6    72.5
u_line_store.g_copy\[0\].u_gate_copy.u_cell             294    11   352.5     482.1     484.6    486.6    4.5   3-3     5.8    73.9
u_conv_h.u_gate_matrix.u_cell                            75    12   382.5     481.9     484.9    489.7    7.7   2-2     4.8    61.8
u_line_store.u_window.u_gate_window.u_cell              428    10   317.1     475.8     485.4    500.9   25.1   4-4    37.5   210.4
u_conv_h.u_gate_root.u_cell                             117    12   381.2     481.6     486.0    489.8    8.3   2-2     7.2    62.5
u_candidate_store.u_cand_v.u_gate_output.u_cell         176    12   361.9     484.9     488.1    493.5    8.6   3-3    16.2   106.9
u_conv_h.u_gate_scale.u_cell                             76    12   382.0     484.1     488.2    491.7    7.6   2-2    12.3   108.2
g_clean_0.u_clean.u_window.u_gate_window.u_cell         335    11   346.8     483.0     488.8    500.3   17.4   3-3    36.8   138.6
u_line_store.u_window.u_gate_output.u_cell              333    11   350.5     486.3     488.8    491.3    5.0   3-3    15.9   110.8
u_conv_h.u_gate_difference.u_cell                        75    12   381.6     488.0     491.1    493.9    5.9   2-2    10.1    84.0
u_est_d135.u_gate_decode.u_cell                         377    11   348.8     486.3     491.5    496.1    9.9   3-3     8.2   106.2
u_line_store.u_gate_control.u_cell                        3    13   407.4     493.6     493.7    493.7    0.1   2-2     0.8     1.0
u_conv_h.u_gate_output.u_cell                            68    13   393.8     491.7     494.4    498.1    6.4   2-2     6.9    53.4
u_candidate_store.u_cand_d135.u_gate_output.u_cell      232    11   357.3     489.6     496.0    499.7   10.2   3-3    22.5   122.5
u_candidate_store.u_cand_v.u_gate_window.u_cell         433    12   362.0     493.2     497.7    502.0    8.9   3-3    19.6   129.9
u_candidate_store.u_cand_d45.u_gate_window.u_cell       500    12   366.0     495.9     500.0    503.5    7.7   3-3    10.2   117.7
g_clean_0.u_clean.u_window.u_gate_output.u_cell         249    12   371.7     497.2     500.3    503.1    5.9   3-3    13.7    84.6
u_scorer.u_gate_s4.u_cell                               627    10   315.8     492.1     500.4    523.9   31.7   4-4    16.8   224.2
g_clean_0.u_clean.u_gate_median.u_cell                   30    13   400.8     498.8     500.8    502.8    3.9   2-2    15.9    67.1
g_clean_0.u_clean.u_median_blue.u_gate_rank.u_cell      138    13   400.7     504.9     506.9    508.3    3.3   2-2     0.6    60.3
u_input.u_gate_slot.u_cell                               16    13   417.8     508.3     508.7    509.4    1.1   2-2     2.8    16.7
u_est_h.u_gate_reference.u_cell                         171    12   387.8     508.3     509.9    511.8    3.5   3-3     2.3    48.4
u_line_store.g_copy\[1\].u_gate_copy.u_cell             294    12   380.9     509.6     511.9    514.4    4.8   3-3     3.2    71.4
u_est_v.u_gate_decode.u_cell                            353    12   381.1     509.1     512.4    516.3    7.2   3-3     3.6    74.5
u_est_h.u_gate_combine.u_cell                            45    13   417.1     511.5     512.9    514.8    3.2   2-2     4.7    41.7
g_clean_0.u_clean.u_median_red.u_gate_rank.u_cell       138    13   403.4     510.4     513.2    517.7    7.3   2-2    10.6    75.8
u_conv_h.u_root_y.u_gate_root.u_cell                     50    13   418.2     512.1     513.3    514.3    2.2   2-2     2.0    34.9
u_line_store.g_copy\[2\].u_gate_copy.u_cell             322    12   380.8     510.5     513.4    515.8    5.3   3-3     5.0    91.6
u_est_h.u_gate_pair.u_cell                               71    13   417.5     513.0     514.0    515.7    2.7   2-2     2.9    39.8
u_scorer.u_gate_s5.u_cell                               505    11   341.6     501.3     514.2    525.3   24.0   4-4    21.3   209.4
u_line_store.g_copy\[3\].u_gate_copy.u_cell             322    12   379.8     510.9     514.5    519.5    8.5   3-3     4.9   102.0
u_conv_v.u_gate_product.u_cell                          210    12   383.6     510.5     514.9    525.5   14.9   3-3     7.4   102.0
u_conv_d135.u_root_z.u_gate_root.u_cell                  50    13   417.3     513.6     514.9    516.0    2.5   2-2     6.9    42.4
g_clean_0.u_clean.u_median_blue.u_gate_rebuild.u_cel     12    14   427.7     515.0     515.3    515.5    0.5   2-2     0.8     7.7
u_est_h.u_gate_output.u_cell                            111    13   417.2     515.7     518.5    520.6    4.9   2-2     5.2    64.6
u_conv_d135.u_gate_product.u_cell                       210    12   392.6     518.0     519.4    521.1    3.2   3-3     1.7    55.0
u_selector.u_counts.u_gate_output.u_cell                255    12   380.2     510.0     521.5    524.8   14.8   3-3     7.5   125.3
u_scorer.u_gate_s6.u_cell                               160    12   381.3     517.0     522.4    528.4   11.4   3-3    43.4   182.4
u_conv_d135.u_gate_scale.u_cell                          76    13   423.6     523.4     525.9    528.1    4.7   2-2     3.5    57.3
u_est_d45.u_gate_decode.u_cell                          377    12   381.3     520.2     525.9    532.8   12.6   3-3    25.7   119.7
u_conv_d135.u_gate_output.u_cell                         68    13   423.8     524.2     526.0    528.4    4.3   2-2     5.7    59.6
u_conv_d135.u_gate_matrix.u_cell                         75    13   422.8     523.2     526.1    530.3    7.1   2-2     5.9    53.3
u_conv_v.u_root_y.u_gate_root.u_cell                     50    14   434.5     528.8     529.6    530.1    1.4   2-2     1.1    29.7
u_conv_d45.u_root_x.u_gate_root.u_cell                   50    14   434.5     529.6     530.4    531.0    1.5   2-2     4.3    38.9
u_selector.u_pick.u_gate_pick.u_cell                     39    14   434.7     529.2     530.5    532.5    3.3   2-2    11.1    44.2
g_clean_0.u_clean.u_gate_split.u_cell                    42    14   434.7     530.0     531.5    532.9    2.9   2-2    13.1    47.2
g_clean_0.u_clean.u_median_red.u_gate_rebuild.u_cell     12    14   445.1     532.0     532.4    532.8    0.7   2-2     0.7     5.7
u_selector.u_counts.u_gate_window.u_cell                294    12   386.1     527.7     533.4    537.0    9.3   3-3     7.1   142.8
u_est_d45.u_gate_pair.u_cell                             71    14   435.0     532.3     534.2    535.7    3.4   2-2     5.7    51.2
u_est_d135.u_gate_combine.u_cell                         45    14   438.0     533.5     534.8    536.5    3.0   2-2     4.1    36.6
u_est_d45.u_gate_reference.u_cell                       171    13   409.6     532.0     534.9    539.0    7.0   3-3    14.4    89.3
u_est_v.u_gate_combine.u_cell                            45    14   440.9     534.8     535.9    537.2    2.4   2-2     4.4    30.1
u_candidate_store.u_cand_h.u_gate_output.u_cell         179    13   406.1     531.5     536.0    540.8    9.2   3-3     5.7   109.5
u_conv_d135.u_root_x.u_gate_root.u_cell                  50    14   444.5     535.5     536.3    536.9    1.5   2-2     1.2    21.6
u_conv_d135.u_gate_root.u_cell                          117    14   436.4     535.6     537.6    539.1    3.5   2-2     1.1    30.4
u_conv_d45.u_gate_product.u_cell                        210    13   410.3     532.2     537.7    541.9    9.7   3-3     2.2    71.4
u_selector.u_pick.u_gate_sum.u_cell                     171    13   410.2     535.1     538.2    542.5    7.4   3-3    25.6   105.9
u_conv_d45.u_gate_scale.u_cell                           76    14   437.1     537.7     539.3    541.8    4.1   2-2     0.9    39.6
u_conv_d45.u_gate_root.u_cell                           117    14   438.3     537.9     539.4    541.7    3.8   2-2     3.3    33.3
u_est_d135.u_gate_output.u_cell                         111    14   439.8     538.8     540.4    542.6    3.7   2-2     2.6    43.2
u_est_d135.u_gate_pair.u_cell                            71    14   438.3     538.7     541.0    542.6    3.9   2-2     1.8    32.4
u_conv_v.u_gate_scale.u_cell                             76    14   437.3     538.0     541.1    543.7    5.8   2-2     0.8    58.0
u_conv_v.u_gate_matrix.u_cell                            75    14   440.9     538.2     541.6    545.6    7.4   2-2     3.2    78.1
u_conv_v.u_gate_output.u_cell                            68    14   437.7     539.3     541.7    543.8    4.5   2-2     3.4    46.5
u_conv_d45.u_gate_difference.u_cell                      75    14   437.7     539.9     541.7    543.8    3.9   2-2     2.2    40.5
u_est_v.u_gate_pair.u_cell                               71    14   441.3     540.9     542.2    543.3    2.3   2-2     0.8    28.9
u_conv_d135.u_root_y.u_gate_root.u_cell                  50    14   449.7     541.5     542.4    544.0    2.5   2-2     0.9    24.6
u_est_d45.u_gate_output.u_cell                          111    14   439.1     539.2     542.5    545.4    6.2   2-2     6.7    57.7
u_conv_v.u_root_z.u_gate_root.u_cell                     50    14   445.5     542.4     542.9    543.7    1.2   2-2     3.5    32.2
u_conv_d45.u_root_z.u_gate_root.u_cell                   50    14   446.0     541.8     543.0    543.7    1.9   2-2     4.3    24.6
u_conv_v.u_gate_difference.u_cell                        75    14   439.1     539.3     543.2    549.1    9.8   2-2     9.2    81.6
u_conv_d45.u_gate_matrix.u_cell                          75    14   438.9     541.7     543.5    545.9    4.2   2-2     5.6    75.2
u_conv_d45.u_gate_output.u_cell                          68    14   437.8     541.5     544.7    548.2    6.7   2-2     1.6    38.8
u_conv_v.u_root_x.u_gate_root.u_cell                     50    14   445.9     544.9     546.3    547.5    2.6   2-2     1.1    49.1
u_est_v.u_gate_reference.u_cell                         171    14   439.7     544.2     546.6    548.9    4.7   2-2     6.5    56.3
u_est_d135.u_gate_reference.u_cell                      171    14   439.7     544.4     547.0    549.6    5.2   2-2     5.1    45.2
u_est_v.u_gate_output.u_cell                            111    14   441.6     545.8     547.8    549.3    3.4   2-2     6.8    55.4
u_conv_d135.u_gate_difference.u_cell                     75    14   449.2     545.8     547.9    550.1    4.3   2-2     3.9    43.6
u_conv_v.u_gate_root.u_cell                             117    14   440.2     545.5     548.4    550.4    4.8   2-2     6.8    79.7
u_est_d45.u_gate_combine.u_cell                          45    15   464.6     555.3     556.3    557.2    2.0   2-2     1.4    17.1
u_conv_d45.u_root_y.u_gate_root.u_cell                   50    15   464.2     555.9     557.0    557.9    2.1   2-2     2.3    33.0

The gates sit close to their flops (median 5.4 um from the centroid); 11 are more than 20 um off.
The worst, u_cand_h.u_gate_window, is 59 um from a 221 um spread of flops and has the second widest
spread under one gate (67 ps). The wide spreads under one gate belong to the large gated nets, and
the gate's place is a lesser part of it. The builder places the gates itself: u_cand_h.u_gate_window
stands at (105.0, 106.1) um in 3_place.odb and at (101.5, 59.7) after the tree, and moving every gate
to the centroid of its flops before the tree (trial t2_centroid) gave the same positions and tree.

Port registers
--------------

Registers on paths from data inputs and to outputs, found as sign-off finds them (endpoints from
the inputs, startpoints to outputs with an output delay). At SS with SS.spef:

::

port registers 410 (from inputs 383, to outputs 68): 117 more than 50 ps from the mean 507.5, worst +77.6 ps (u_output.occupancy\[3\]$_SDFF_PP0_)
  branch (clock gate)                                   ports levels  from_mean_min from_mean_max  outside
  free                                                   360 18-18          +18.4         +77.6      117
  g_clean_0.u_clean.u_median_red.u_gate_rank.u_cell        9 16-16           +3.2         +10.1        0
  u_conv_h.u_root_x.u_gate_root.u_cell                     6 15-15          -28.6         -26.3        0
  u_conv_v.u_gate_product.u_cell                           6 16-16           +3.4         +17.3        0
  u_conv_v.u_root_z.u_gate_root.u_cell                     6 17-17          +34.9         +36.1        0
  u_conv_h.u_root_z.u_gate_root.u_cell                     5 15-15          -31.6         -29.9        0
  u_conv_v.u_gate_matrix.u_cell                            4 17-17          +32.1         +34.9        0
  u_est_v.u_gate_reference.u_cell                          2 17-17          +37.3         +38.8        0
  u_est_v.u_gate_output.u_cell                             2 17-17          +41.6         +41.7        0
  u_conv_d45.u_root_z.u_gate_root.u_cell                   2 17-17          +34.8         +36.1        0
  u_conv_v.u_root_x.u_gate_root.u_cell                     2 17-17          +38.8         +40.0        0
  u_conv_v.u_gate_root.u_cell                              2 17-17          +38.7         +40.9        0
  g_clean_0.u_clean.u_window.u_gate_window.u_cell          1 15-15          -17.4         -17.4        0
  u_est_h.u_gate_output.u_cell                             1 16-16          +11.3         +11.3        0
  g_clean_0.u_clean.u_window.u_gate_output.u_cell          1 16-16           -7.9          -7.9        0
  u_conv_d45.u_root_x.u_gate_root.u_cell                   1 17-17          +23.0         +23.0        0

360 of the 410 port registers are on the free tree, and every one of the 117 outside the window is
there, on the late side. The free tree's flops are 44 ps later on average than the mean, which the
16,395 gated flops set. Its own spread of 64 ps would fit the 100 ps window if its mean were the
mean of all flops. At TT 114 and at FF 82 registers are outside, all on the free tree.

Conclusions
-----------

- The skew comes from the balance between branches: gated groups whose mean lies 125 ps apart, and
  a free tree 44 ps behind the mean, with each group's own spread up to 73 ps on top.
- The port registers fail because the free tree, which carries 360 of them, is late against the
  gated flops that set the mean.
- The wire model is not the cause. A change of clock routing layers or rules would not move these
  figures by more than about 10 ps.

Trials at the tree stage
------------------------

Every trial starts from copies of run full-f2's 3_place.odb and 3_place.sdc and runs the ORFS tree
step with CTS_ARGS of flow/backend.mk, or runs the POST_CTS step alone on that step's
tree. Figures come from scripts/clock_tree_dump.tcl and scripts/clock_tree_tables.py at SS unless
a corner is named. "Check skew" is the project check's measure (latest late arrival less earliest
early one, with the SDC's 5% derates); "mid" is sign-off's (midpoint of early and late).

Trials
~~~~~~

::

    | trial               | what changed                                                   | result                                            |
    |---------------------|----------------------------------------------------------------|---------------------------------------------------|
    | t0_base             | none (flow of run full-f2)                                     | same tree and SRAM leads as run full-f2            |
    | t1_balance          | -balance_levels added to CTS_ARGS                              | identical tree, every count in the log equal; dropped |
    | t2_centroid         | gates moved to their flops' centroid in cts_pre.tcl            | the builder places the gates itself; same tree     |
    | t0_base bal1 to bal3| gates moved to new taps on the tree (and the free tree's chain bypassed) | did not converge: taps are few and shared, gate means 355 to 607 ps |
    | t0_base bal4        | BUFx2 delay stages ahead of early gates (flow/cts_post.tcl)    | adopted, figures below                             |
    | t3_clone            | gates over 250 flops cloned (flow/cts_pre.tcl), then the bal4 post step | 29 clones, 119 gates; adopted, figures below |


Before and after (bal4, the tree of t0_base with flow/cts_post.tcl up to repair)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    | figure at SS                      | full-f2 SS.spef | t0 M5   | t0 route | bal4 M5 | bal4 route | t3 M5   | t3 route |
    |-----------------------------------|-----------------|---------|----------|---------|------------|---------|----------|
    | check skew (ps)                   | 239.1           | 245.7   | 257.8    | 188.5   | 193.5      | 145.9   | 156.7    |
    | mid skew (ps)                     | 166.2           | 170.1   | 179.4    | 97.3    | 99.5       | 75.1    | 76.1     |
    | mean arrival (ps)                 | 507.5           | 562.2   | 582.2    | 607.6   | 628.3      | 568.1   | 588.1    |
    | latest late arrival (ps)          | 624.8           | 684.0   | 708.7    | 712.8   | 732.7      | 642.1   | 665.9    |
    | widest spread under one gate (ps) | 72.9            | 93.1    | 84.2     | 93.1    | 84.2       | 56.8    | n/a      |
    | free tree spread (ps)             | 64.1            | 68.7    | 77.5     | 75.0    | 69.3       | 75.1    | 70.3     |
    | port registers over 50 ps, of 410 | 117 (+77.6)     | 114     | 120      | 0       | 0          | 0 (+36.0) | 0 (-26.1) |


"M5" is the placement estimate with set_wire_rc -clock -layer M5, the builder's own model; "route"
is a global route of the whole design with flow/grt_pre.tcl and the kit's layer RC
(estimate_parasitics -global_routing). Run full-f2's extracted SS arrivals were 54.7 +- 5.0 ps
earlier than its M5 estimate, pin by pin.

At the other corners, with the global route estimate of t3: TT check skew 123.1 ps, mid 64.5, port
registers 0 over (worst +25.9); FF check skew 107.9 ps, mid 61.7, 0 over (worst +29.8).
With the global route estimate of bal4: TT check skew 160.7 ps, mid 92.1,
port registers 0 over (worst +24.6); FF check skew 141.5 ps, mid 87.4, 0 over (worst +29.3).
Run full-f2 at sign-off: TT 114 over (+66.3), FF 82 over (+59.7).

SRAM clock lead over the window registers' mean at the M5 estimate: 33.0 to 63.0 ps in bal4,
34.1 to 79.0 ps in t3 (cand_d45 and cand_v 34, cand_d135 78, cand_h 79), against 47.6 to 64.8 in run
full-f2. The SRAM step itself is unchanged; its taps are now chosen from arrivals measured once a
round rather than for every candidate.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

The whole of flow/cts_post.tcl, hold repair included, was run on the tree of t0_base
(t0_base/full_post.log, 4 threads). Against the same step of run full-f2 (8 threads):

::

    | after the tree, flow estimate         | run full-f2     | bal4             | t3 (clones)      |
    |---------------------------------------|-----------------|------------------|------------------|
    | setup WNS / TNS before repair (ps)    | -122.1 / -6,773 | -80.1 / -9,929   | -78.7 / -8,137   |
    | setup WNS after repair (ps)           | +0.256          | +0.317           | +0.478           |
    | hold endpoints found                  | 9,136           | 10,286           | 8,926            |
    | hold buffers inserted                 | 2,324           | 255              | 3,044            |
    | hold WNS / TNS left (ps)              | -50.5 / -4,032  | -46.8 / -209     | met (15.0 / 0)   |
    | repair_timing run time (s)            | 300             | 292              | 264              |


Run full-f2 and bal4 stop with RSZ-0064 (hold not met within the 15 ps margin); t3 meets it.
Logs: t0_base/full_post.log and t3_clone/full_post.log.
