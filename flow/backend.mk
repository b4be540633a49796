# Clock tree settings for biebrza_dms, included by config.mk; routing and finishing are in route.mk

# clock tree: own buffers, LVT like the flops, SRAM clocks rehung after the tree
# The builder puts the 90 clock gates on a tree of their own. In its stock clusters (4 gates, 168 um)
# register arrivals spread over 159 ps at SS; clusters of 6 within 40 um brought that to 128 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -macro_clustering_size 6 -macro_clustering_max_diameter 40 \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(DMS_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(DMS_ROOT)/flow/cts_post.tcl
export DMS_FLOW_SDC = $(DMS_ROOT)/flow/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Each stage's metrics report takes about five minutes at this size; the stage scripts and signoff
# report what is judged.
export SKIP_REPORT_METRICS = 1

include $(DMS_ROOT)/flow/route.mk
