# Synthesis settings and library views for biebrza_dms, included by config.mk

# The RTL's parameter defaults hold unless make is given CLEANUP_PASSES or SCAN_PIX_CHAINS.
export VERILOG_TOP_PARAMS = $(if $(CLEANUP_PASSES),CLEANUP_PASSES $(CLEANUP_PASSES)) \
                            $(if $(SCAN_PIX_CHAINS),SCAN_PIX_CHAINS $(SCAN_PIX_CHAINS))

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DMS_ROOT)/flow/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
# SLVT is held to a quarter of the cells; ABC's speed script took a third of them as SLVT, and the
# units meet 1.0 GHz with LVT and RVT alone.
export ASAP7_USE_VT = LVT RVT
# Flat, so that logic feeding unread window taps is removed; the cell count by unit comes from the
# hierarchical run recorded in runs/.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The stock adder map ties arithmetic to FAx1 and HAxp5, which are too slow for 1 ns.
export ADDER_MAP_FILE =

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
