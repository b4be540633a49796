# Implementation stages in OpenROAD-flow-scripts, included by the project Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/biebrza_dms/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/biebrza_dms/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps

RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json)
FLOW_VERILOG = $(abspath $(addprefix $(FLOW_ROOT)/,$(RTL_FILES)))

# The platform's list is repeated here because a command-line value replaces it. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock flow's do- targets carry no order among themselves, so they run one at a time even when
# CI runs this fragment beside the function checks.
FLOW_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=8 \
	VERILOG_FILES='$(FLOW_VERILOG)' DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(if $(CLEANUP_PASSES),CLEANUP_PASSES=$(CLEANUP_PASSES)) $(if $(SCAN_PIX_CHAINS),SCAN_PIX_CHAINS=$(SCAN_PIX_CHAINS))

# Each stage is keyed by the content of its inputs and of the stage before it, so a changed
# file reruns its stage and the ones after it, and a touched but unchanged one reruns nothing.
flow_key = $(shell (cat $(2); echo '$(1)') | sha256sum | cut -c1-16)

FLOW_SETTINGS = $(CLEANUP_PASSES) $(SCAN_PIX_CHAINS) $(FLOW_DONT_USE) $(RTL_FILES) $(FLOW_HOME)
SYNTH_KEY := $(call flow_key,$(FLOW_SETTINGS),$(FLOW_VERILOG) $(addprefix $(FLOW_ROOT)/,\
	flow/synthesis.mk flow/flow.sdc constraints/func.sdc))
FLOORPLAN_KEY := $(call flow_key,$(SYNTH_KEY),$(addprefix $(FLOW_ROOT)/flow/,\
	config.mk netlist.tcl pins.tcl scan_swap.tcl floorplan.tcl pdn.tcl))
GLOBAL_PLACE_KEY := $(call flow_key,$(FLOORPLAN_KEY),$(addprefix $(FLOW_ROOT)/,\
	flow/scan_stitch.tcl flow/check_stage.tcl constraints/shift.sdc))
PLACE_KEY := $(call flow_key,$(GLOBAL_PLACE_KEY),$(FLOW_ROOT)/flow/place_repair.tcl)
CTS_KEY := $(call flow_key,$(PLACE_KEY),$(addprefix $(FLOW_ROOT)/flow/,backend.mk cts_pre.tcl cts_post.tcl))
GLOBAL_ROUTE_KEY := $(call flow_key,$(CTS_KEY),$(addprefix $(FLOW_ROOT)/flow/,route.mk grt_pre.tcl))
ROUTE_KEY := $(call flow_key,$(GLOBAL_ROUTE_KEY),$(FLOW_ROOT)/flow/route.mk)
FINAL_KEY := $(call flow_key,$(ROUTE_KEY),$(FLOW_ROOT)/flow/final_pre.tcl)

.PHONY: synth floorplan place-global place cts global-route route final check-floorplan check-floorplan-negative

synth: $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
place-global: $(FLOW_STAMPS)/place-global.$(GLOBAL_PLACE_KEY)
place: $(FLOW_STAMPS)/place.$(PLACE_KEY)
cts: $(FLOW_STAMPS)/cts.$(CTS_KEY)
global-route: $(FLOW_STAMPS)/global-route.$(GLOBAL_ROUTE_KEY)
route: $(FLOW_STAMPS)/route.$(ROUTE_KEY)
final: $(FLOW_STAMPS)/final.$(FINAL_KEY)

$(FLOW_STAMPS)/synth.$(SYNTH_KEY):
	rm -f $(FLOW_STAMPS)/* $(FLOW_RESULTS)/clock_period.txt
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(FLOW_STAMPS) && touch $@

$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY): $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/place*
	$(FLOW_ORFS) do-floorplan
	touch $@

# Global placement ends with the stitched chains and the flow's own gate on constraints,
# macros and supplies, one session for each mode.
$(FLOW_STAMPS)/place-global.$(GLOBAL_PLACE_KEY): $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(FLOW_STAMPS)/place*
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in func shift; do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_stage.tcl RUN_LOG_NAME_STEM=3_3_check_$$mode \
	    CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(FLOW_ROOT)/constraints/$$mode.sdc CHECK_MODE=$$mode || exit 1; \
	  if sed -n '/^Reading constraints/,/^Constraints read/p' $(FLOW_LOGS)/3_3_check_$$mode.log | grep -E 'WARNING|ERROR'; then \
	    echo "Constraints of mode $$mode name objects that are missing (above)."; exit 1; \
	  fi; \
	done
	touch $@

$(FLOW_STAMPS)/place.$(PLACE_KEY): $(FLOW_STAMPS)/place-global.$(GLOBAL_PLACE_KEY)
	rm -f $(FLOW_STAMPS)/place.*
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	touch $@

$(FLOW_STAMPS)/cts.$(CTS_KEY): $(FLOW_STAMPS)/place.$(PLACE_KEY)
	rm -f $(FLOW_STAMPS)/cts.* $(FLOW_STAMPS)/global-route.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/final.*
	$(FLOW_ORFS) do-4_1_cts do-4_cts
	touch $@

$(FLOW_STAMPS)/global-route.$(GLOBAL_ROUTE_KEY): $(FLOW_STAMPS)/cts.$(CTS_KEY)
	rm -f $(FLOW_STAMPS)/global-route.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/final.*
	$(FLOW_ORFS) do-5_1_grt
	touch $@

# Detailed routing is most of a run and has the machine to itself, so it takes 14 threads.
$(FLOW_STAMPS)/route.$(ROUTE_KEY): $(FLOW_STAMPS)/global-route.$(GLOBAL_ROUTE_KEY)
	rm -f $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/final.*
	$(FLOW_ORFS) NUM_CORES=14 do-5_2_route
	$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# fill, the final database and report, and the GDS streamed with the platform's layer map
$(FLOW_STAMPS)/final.$(FINAL_KEY): $(FLOW_STAMPS)/route.$(ROUTE_KEY)
	rm -f $(FLOW_STAMPS)/final.*
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_ORFS) do-gds
	touch $@

# Floorplan and scan targets on the placed database, which CI also hands to signoff --early. Keep-outs
# can only be judged once detailed placement has put every cell on its row.
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_CHECK_DB ?= $(PLACED_ODB)
check-floorplan: $(FLOW_STAMPS)/place.$(PLACE_KEY)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(FLOORPLAN_CHECK_DB)

# The check must reject a floorplan with a rotated macro and a port on the wrong edge.
check-floorplan-negative:
	mkdir -p $(FLOW_BUILD)/tests
	if $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_DB=$(FLOW_ROOT)/tests/cases/floorplan/bad_floorplan.def > $(FLOW_BUILD)/tests/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep -q 'FAIL macro u_cand_v .*orientation R90' $(FLOW_BUILD)/tests/check_floorplan_bad.log
	grep -q 'FAIL port raw_tvalid: on the east edge' $(FLOW_BUILD)/tests/check_floorplan_bad.log
	@echo "check_floorplan rejected the bad floorplan as expected"
