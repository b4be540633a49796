# Hand-off views for the top level

HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_ODB ?= $(FLOW_RESULTS)/7_eco.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/7_eco.gds

# The ECO stage's extraction serves both corners, since the kit has one set of RC rules. Without given
# SPEF files the routed database is extracted here, with the rules that sign-off uses.
HANDOFF_SPEF_SS ?= $(if $(filter $(FLOW_RESULTS)/7_eco.odb,$(HANDOFF_ODB)),$(FLOW_RESULTS)/7_eco.spef)
HANDOFF_SPEF_FF ?= $(HANDOFF_SPEF_SS)

# Each session is single-threaded and holds about 2 GB, so two run side by side.
HANDOFF_JOBS ?= 2
HANDOFF_OPENROAD := openroad -no_init -exit -threads 1
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_LIBS_SS := $(CHECKS_SS_LIBS)
HANDOFF_LIBS_FF := $(subst _SS_nldm,_FF_nldm,$(CHECKS_SS_LIBS))
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_WIDTHS := 512 200 64

# The flow's own database is built first, and any other is taken as it is.
HANDOFF_AFTER := $(if $(filter $(FLOW_RESULTS)/7_eco.odb,$(HANDOFF_ODB)),$(FLOW_STAMPS)/eco.$(ECO_KEY))

.PHONY: handoff check-views check-views-negative

# The stage keys hash the databases, so they are taken in a second make, once the flow has written them.
HANDOFF_MAKE = $(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -f $(firstword $(MAKEFILE_LIST)) HANDOFF_KEYED=1

handoff: $(HANDOFF_AFTER)
	+$(HANDOFF_MAKE) handoff-views handoff-reports handoff-check-views
	@echo "Hand-off views and reports in $(HANDOFF_DIR)"

check-views: $(HANDOFF_AFTER)
	+$(HANDOFF_MAKE) handoff-check-views

check-views-negative: $(HANDOFF_AFTER)
	+$(HANDOFF_MAKE) handoff-check-views-negative

ifdef HANDOFF_KEYED

ODB_KEY := $(call flow_key,database,$(HANDOFF_ODB))
PARASITICS_KEY := $(call flow_key,$(ODB_KEY) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF),\
	$(if $(HANDOFF_SPEF_SS),$(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF),\
	$(addprefix $(HANDOFF_PLATFORM)/,setRC.tcl rcx_patterns.rules) $(FLOW_ROOT)/scripts/handoff_extract.tcl))
LAYOUT_KEY := $(call flow_key,$(ODB_KEY),$(HANDOFF_GDS) $(FLOW_ROOT)/scripts/handoff_layout.tcl)
SDC_HELPER := /opt/signoff/sdc.tcl
TIMING_FILES := $(addprefix $(FLOW_ROOT)/scripts/,handoff_timing.tcl handoff_liberty.py) $(SDC_HELPER)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval TIMING_KEY_$(mode)_$(corner) := \
	$(call flow_key,$(PARASITICS_KEY) $(mode) $(corner) $(HANDOFF_LIBS_$(corner)),\
	$(TIMING_FILES) $(FLOW_ROOT)/constraints/$(mode).sdc))))
BLOCK_KEY := $(call flow_key,$(PARASITICS_KEY) $(HANDOFF_LIBS_SS),\
	$(addprefix $(FLOW_ROOT)/,scripts/check_views.tcl constraints/func.sdc) $(SDC_HELPER))
LATENCY_KEY := $(call flow_key,$(HANDOFF_WIDTHS),$(FLOW_VERILOG) $(FLOW_ROOT)/design.json \
	$(wildcard $(FLOW_ROOT)/tb/models/*.sv) $(addprefix $(FLOW_ROOT)/scripts/,check_latency.py check_common.py))
FANOUT_KEY := $(call flow_key,$(ODB_KEY) fanout,$(addprefix $(FLOW_ROOT)/scripts/,check_fanout.tcl check_load.tcl))

TIMING_STAMPS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_STAMPS)/timing-$(mode)-$(corner).$(TIMING_KEY_$(mode)_$(corner))))

.PHONY: handoff-views handoff-reports handoff-check-views handoff-check-views-negative

handoff-views: $(HANDOFF_STAMPS)/layout.$(LAYOUT_KEY) $(TIMING_STAMPS)

# parasitics, extracted or taken from the given files
$(HANDOFF_STAMPS)/parasitics.$(PARASITICS_KEY):
	rm -f $(HANDOFF_STAMPS)/parasitics.*
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_STAMPS)
ifeq ($(HANDOFF_SPEF_SS),)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_SPEF_OUT=$(HANDOFF_DIR)/biebrza_dms_SS.spef \
	  $(HANDOFF_OPENROAD) $(FLOW_ROOT)/scripts/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1
	cp $(HANDOFF_DIR)/biebrza_dms_SS.spef $(HANDOFF_DIR)/biebrza_dms_FF.spef
else
	cp $(HANDOFF_SPEF_SS) $(HANDOFF_DIR)/biebrza_dms_SS.spef
	cp $(HANDOFF_SPEF_FF) $(HANDOFF_DIR)/biebrza_dms_FF.spef
endif
	touch $@

# abstract, netlist and GDS
$(HANDOFF_STAMPS)/layout.$(LAYOUT_KEY):
	rm -f $(HANDOFF_STAMPS)/layout.*
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_STAMPS)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_DIR) \
	  $(HANDOFF_OPENROAD) $(FLOW_ROOT)/scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/biebrza_dms.gds
	touch $@

# Liberty models and port constraints, one session for each mode and corner. Each corner has a late
# library and an early one for min analysis (_min), which differ in the clock-to-output arcs alone.
define handoff_timing
$(HANDOFF_STAMPS)/timing-$(1)-$(2).$(TIMING_KEY_$(1)_$(2)): $(HANDOFF_STAMPS)/parasitics.$(PARASITICS_KEY)
	rm -f $(HANDOFF_STAMPS)/timing-$(1)-$(2).*
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS='$(HANDOFF_LIBS_$(2))' HANDOFF_SPEF=$(HANDOFF_DIR)/biebrza_dms_$(2).spef \
	  HANDOFF_SDC=$(FLOW_ROOT)/constraints/$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) $(FLOW_ROOT)/scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1
	$(CHECKS_PYTHON) $(FLOW_ROOT)/scripts/handoff_liberty.py --model $(HANDOFF_WORK)/biebrza_dms_$(1)_$(2).model.lib \
	  --ports $(HANDOFF_WORK)/biebrza_dms_$(1)_$(2).ports --late $(HANDOFF_DIR)/biebrza_dms_$(1)_$(2).lib \
	  --early $(HANDOFF_DIR)/biebrza_dms_$(1)_$(2)_min.lib
	touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# A latency or fanout run that fails its bound still writes its report, so only a run without a verdict stops here.
$(HANDOFF_STAMPS)/latency.$(LATENCY_KEY):
	rm -f $(HANDOFF_STAMPS)/latency.*
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_STAMPS)
	$(CHECKS_PYTHON) $(FLOW_ROOT)/scripts/check_latency.py --widths $(HANDOFF_WIDTHS) --jobs 1 \
	  --out $(HANDOFF_WORK)/latency > $(HANDOFF_WORK)/latency.log 2>&1 || grep -q '^check_latency: FAIL$$' $(HANDOFF_WORK)/latency.log
	touch $@

$(HANDOFF_STAMPS)/fanout.$(FANOUT_KEY):
	rm -f $(HANDOFF_STAMPS)/fanout.*
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_STAMPS)
	CHECK_DB=$(HANDOFF_ODB) FANOUT_ROWS=20 $(HANDOFF_OPENROAD) $(FLOW_ROOT)/scripts/check_fanout.tcl \
	  > $(HANDOFF_WORK)/fanout.log 2>&1 || grep -q '^check_fanout: FAIL$$' $(HANDOFF_WORK)/fanout.log
	touch $@

handoff-reports: $(HANDOFF_STAMPS)/latency.$(LATENCY_KEY) $(HANDOFF_STAMPS)/fanout.$(FANOUT_KEY) \
	$(HANDOFF_STAMPS)/timing-func-SS.$(TIMING_KEY_func_SS) $(HANDOFF_STAMPS)/timing-func-FF.$(TIMING_KEY_func_FF)
	$(CHECKS_PYTHON) $(FLOW_ROOT)/scripts/handoff_reports.py --latency-log $(HANDOFF_WORK)/latency.log \
	  --clocks SS $(HANDOFF_WORK)/biebrza_dms_func_SS.clocks --clocks FF $(HANDOFF_WORK)/biebrza_dms_func_FF.clocks \
	  --fanout-log $(HANDOFF_WORK)/fanout.log --odb $(HANDOFF_ODB) $(if $(CLEANUP_PASSES),--passes $(CLEANUP_PASSES)) \
	  --out $(HANDOFF_DIR)

# port slacks of the block itself at SS, for the view check
$(HANDOFF_STAMPS)/block.$(BLOCK_KEY): $(HANDOFF_STAMPS)/parasitics.$(PARASITICS_KEY)
	rm -f $(HANDOFF_STAMPS)/block.*
	VIEWS_ROLE=block VIEWS_LIBS='$(HANDOFF_LIBS_SS)' VIEWS_ODB=$(HANDOFF_ODB) VIEWS_SPEF=$(HANDOFF_DIR)/biebrza_dms_SS.spef \
	  VIEWS_SDC=$(FLOW_ROOT)/constraints/func.sdc VIEWS_TABLE=$(HANDOFF_WORK)/block_func_SS.slacks \
	  $(HANDOFF_OPENROAD) $(FLOW_ROOT)/scripts/check_views.tcl > $(HANDOFF_WORK)/block_func_SS.log 2>&1
	touch $@

CHECK_VIEWS = $(CHECKS_PYTHON) $(FLOW_ROOT)/scripts/check_views.py --verilog $(HANDOFF_DIR)/biebrza_dms.v \
	--tech-lef $(firstword $(CHECKS_LEFS)) --port-sdc $(HANDOFF_DIR)/biebrza_dms_func_SS.sdc \
	--liberty-min $(HANDOFF_DIR)/biebrza_dms_func_SS_min.lib --block-slacks $(HANDOFF_WORK)/block_func_SS.slacks \
	--libs $(HANDOFF_LIBS_SS)
CHECK_VIEWS_NEEDS := $(HANDOFF_STAMPS)/layout.$(LAYOUT_KEY) $(HANDOFF_STAMPS)/timing-func-SS.$(TIMING_KEY_func_SS) \
	$(HANDOFF_STAMPS)/block.$(BLOCK_KEY)

handoff-check-views: $(CHECK_VIEWS_NEEDS)
	$(CHECK_VIEWS) --lef $(HANDOFF_DIR)/biebrza_dms.lef --liberty $(HANDOFF_DIR)/biebrza_dms_func_SS.lib \
	  --out $(HANDOFF_WORK)/check_views

# The check must reject an abstract one micron too wide and a model whose raw_tvalid setup is 25 ps short.
VIEWS_BAD := $(HANDOFF_WORK)/check_views_bad
handoff-check-views-negative: $(CHECK_VIEWS_NEEDS)
	mkdir -p $(VIEWS_BAD)
	perl -pe 's/^(\s*SIZE )([\d.]+)/$$1 . ($$2 + 1)/e' $(HANDOFF_DIR)/biebrza_dms.lef > $(VIEWS_BAD)/biebrza_dms.lef
	perl -0pe 's/(pin\("raw_tvalid"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")(-?[\d.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")(-?[\d.]+)/$$1 . ($$2 + 25) . $$3 . ($$4 + 25)/se' \
	  $(HANDOFF_DIR)/biebrza_dms_func_SS.lib > $(VIEWS_BAD)/biebrza_dms_func_SS.lib
	if $(CHECK_VIEWS) --lef $(VIEWS_BAD)/biebrza_dms.lef --liberty $(VIEWS_BAD)/biebrza_dms_func_SS.lib \
	  --out $(VIEWS_BAD) > $(VIEWS_BAD).log 2>&1; then \
	  echo "check_views passed broken views"; exit 1; \
	fi
	grep -q '^FAIL port rgb_tdata\[0\]: off every edge, expected the east edge' $(VIEWS_BAD).log
	grep -q '^FAIL raw_tvalid: setup slack .* ps on the model, .* ps on the block, -2[0-9]\.[0-9]* ps apart' $(VIEWS_BAD).log
	@echo "check_views rejected the broken views as expected"

endif
