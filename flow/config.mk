# OpenROAD-flow-scripts settings for biebrza_dms on ASAP7

export DMS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = biebrza_dms
export DESIGN_NICKNAME = biebrza_dms
export PLATFORM = asap7

include $(DMS_ROOT)/flow/synthesis.mk

# timing repair. Run full-f1 met hold in the flow with a 15 ps margin and missed it at sign-off by
# 1.5 ps on two scan-input paths at FF, and one scan input pin reached 0.327 ns of slew against 0.32.
# A 20 ps hold margin put 18,482 endpoints into repair after the tree (most neighbours on a scan chain
# have 15 to 20 ps of hold slack) and had not converged after 6,000 buffers, so hold keeps 15 ps and
# the ECO stage after routing mends what extraction shows.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 10

# A clean rebuild of release 1.0 ended 4 ps over setup at SS where the cached build ended 10 ps over,
# so repair keeps 10 ps for the extraction and the other build's noise.
export SETUP_SLACK_MARGIN = 10

# Hold on the scan input ports, with ideal clocks at placement: the first flop of a chain can arrive
# up to 75 ps after the mean at SS, the half of the 0.15 ns skew limit, and 25 ps more keep the
# path out of the repair after routing.
export SCAN_INPUT_HOLD_MARGIN = 100

# floorplan: flat synthesis with one cleanup pass holds about 12,750 um2 of cells with scan and taps.
# The clock tree and timing and hold repair add about 12%, so 14,300 um2 of cells and 16,071 um2 of
# SRAM fill a core of 291.6 x 194.4 um (3:2) at 54%. Both edges are multiples of 2.16 um, so they lie
# on the row, site and M4 track grids.
export DIE_AREA = 0 0 295.92 198.72
export CORE_AREA = 2.16 2.16 293.76 196.56
export BUS_SPAN_WIDTH = 40
export IO_CONSTRAINTS = $(DMS_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(DMS_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DMS_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DMS_ROOT)/flow/pdn.tcl

# routing layers: signals M2 to M7, supplies on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(DMS_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAIN_LIMIT = 800

# An SDFHx1 output slows by 11 ps per fF at SS, so a 50 um hop (10 fF routed) uses half the target below.
export SCAN_HOP_LIMIT = 50
# A longer hop is driven by this buffer, placed beside the hop's driver. It reaches the target at 130 um.
export SCAN_HOP_BUFFER = BUFx2_ASAP7_75t_R
# 70% of the 320 ps limit, since routed scan input slews of run full-f3 came out up to 41% above the estimate
export SCAN_SLEW_TARGET = 224

include $(DMS_ROOT)/flow/backend.mk
