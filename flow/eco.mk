# ECO stage on the routed database, included by the project Makefile after flow.mk

# Slack margins (ps) under which an endpoint counts as a violation and that repair aims for. The flow
# and sign-off agree to 0.1 ps on the same extraction.
ECO_SETUP_MARGIN ?= 3
ECO_HOLD_MARGIN ?= 3

# Repair times the nets it changes on estimated parasitics, and the routed extraction can differ by
# more than the margin: a hold buffer that takes loads off a net also speeds up its other loads. When
# the figures after a round still show a violation, another round starts from that round's routed
# database and extraction, up to ECO_ROUNDS in all.
ECO_ROUNDS ?= 3

# Sign-off judges the clock slew at the register clock pins at TT only.
ECO_CLOCK_SLEW_CORNER = typ
ECO_CLOCK_SLEW_PS = 60

# The wiring step (a buffer for a slew or hold, a clock pin moved off a long net) routes only the
# nets it changed, in one pass over the die and repair passes where markers remain
# (flow/eco_route.tcl, runs/13_eco_route.rst). ECO_TRIAL_PIN puts a buffer ahead of one load pin, for a
# trial of the step on a copy of a database that needs no repair.
ECO_WIRING ?= 1
ECO_TRIAL_PIN ?=

# Detailed routing holds about 43 GB on 12 threads.
ECO_CORES ?= 12
ECO_KEY := $(call flow_key,$(FINAL_KEY) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ROUNDS) $(ECO_CLOCK_SLEW_PS) $(ECO_WIRING) $(ECO_TRIAL_PIN),\
	$(addprefix $(FLOW_ROOT)/,flow/eco.mk flow/eco.tcl flow/eco_mode.tcl flow/eco_timing.tcl flow/eco_swap.tcl \
	flow/eco_route.tcl flow/eco_verdict.tcl constraints/func.sdc constraints/shift.sdc))

# The flow times two corners. The stage adds TT, where sign-off judges the clock slew.
ECO_RUN = $(FLOW_ORFS) NUM_CORES=$(ECO_CORES) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_WIRING=$(ECO_WIRING) \
	ECO_TRIAL_PIN='$(ECO_TRIAL_PIN)' \
	ECO_CLOCK_SLEW_CORNER=$(ECO_CLOCK_SLEW_CORNER) ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) \
	CORNERS='slow typ fast' TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run

# The two modes are timed in sessions side by side, one thread each, since each session spends most
# of its time reading the extraction at three corners.
define eco_modes
jobs=; for mode in func shift; do \
  $(ECO_RUN) NUM_CORES=1 RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_mode.tcl RUN_LOG_NAME_STEM=7_eco_$${mode}_$(1) \
    ECO_MODE=$$mode ECO_DB=$(2).odb ECO_SPEF=$(2).spef > /dev/null & jobs="$$jobs $$!"; \
done; \
for job in $$jobs; do wait $$job || exit 1; done
endef

ECO_OUTPUTS = odb def gds v sdc spef
ECO_ROUND_OUTPUTS = odb def v sdc spef

# The GDS is streamed as the stock do-gds streams 6_final.gds, with the layer map and .lyt of the
# platform. The .lyt finds its LEFs relative to the results folder, where 7_eco.def is written.
ECO_STREAM_VARIABLES = DESIGN_NAME SCRIPTS_DIR UTILS_DIR OBJECTS_DIR KLAYOUT_CMD GDSOAS_FILES WRAPPED_GDSOAS SEAL_GDSOAS \
	GDS_LAYER_MAP GDS_ALLOW_EMPTY

.PHONY: eco eco-negative
eco: $(FLOW_STAMPS)/eco.$(ECO_KEY)

$(FLOW_STAMPS)/eco.$(ECO_KEY): $(FLOW_STAMPS)/final.$(FINAL_KEY)
	rm -f $(FLOW_STAMPS)/eco.* $(FLOW_RESULTS)/7_eco* $(FLOW_LOGS)/7_eco*
	$(call eco_modes,before,6_final)

	# Round N reads the figures of the sessions before it, writes 7_eco and its log (7_eco.log, then
	# 7_eco_roundN.log), and both modes are timed on its output (7_eco_MODE_roundN). A round whose
	# verdict fails leaves its database as 7_eco_roundN for the next.
	set -o pipefail; input=6_final; figures=before; round=1; \
	while :; do \
	  log=7_eco; if [ $$round -gt 1 ]; then log=7_eco_round$$round; fi; \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$$log \
	    ECO_ROUND=$$round ECO_INPUT=$$input ECO_BEFORE=$$figures || exit 1; \
	  if grep -q '^ECO unchanged' $(FLOW_LOGS)/$$log.log; then \
	    for kind in $(ECO_OUTPUTS); do cp $(FLOW_RESULTS)/$$input.$$kind $(FLOW_RESULTS)/7_eco.$$kind || exit 1; done; \
	    break; \
	  fi; \
	  $(call eco_modes,round$$round,7_eco); \
	  if $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_verdict.tcl RUN_LOG_NAME_STEM=7_eco_verdict_round$$round \
	    ECO_AFTER=round$$round; then \
	    break; \
	  fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then \
	    echo "The ECO stage left violations after $(ECO_ROUNDS) rounds."; exit 1; \
	  fi; \
	  for kind in $(ECO_ROUND_OUTPUTS); do mv $(FLOW_RESULTS)/7_eco.$$kind $(FLOW_RESULTS)/7_eco_round$$round.$$kind || exit 1; done; \
	  input=7_eco_round$$round; figures=round$$round; round=$$((round + 1)); \
	done

	if ! grep -q '^ECO unchanged' $(FLOW_LOGS)/7_eco.log; then \
	  set -o pipefail; \
	  $(FLOW_ORFS) do-klayout_tech do-klayout || exit 1; \
	  $(FLOW_ORFS) $(addprefix print-,$(ECO_STREAM_VARIABLES)) \
	    | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p' > $(FLOW_LOGS)/7_eco_stream.env || exit 1; \
	  set -a && . $(FLOW_LOGS)/7_eco_stream.env && set +a && \
	  $$SCRIPTS_DIR/klayout.sh -zz -rd design_name=$$DESIGN_NAME \
	    -rd in_def=$(FLOW_RESULTS)/7_eco.def -rd in_files="$$GDSOAS_FILES $$WRAPPED_GDSOAS" \
	    -rd seal_file="$$SEAL_GDSOAS" -rd out_file=$(FLOW_RESULTS)/7_eco.gds \
	    -rd tech_file=$$OBJECTS_DIR/klayout.lyt -rd layer_map=$$GDS_LAYER_MAP \
	    -r $$UTILS_DIR/def2stream.py 2>&1 | tee $(FLOW_LOGS)/7_eco_gds.log || exit 1; \
	fi

	@set -o pipefail; \
	echo "mode stage corner setup_ps hold_ps setup_failing hold_failing slew_failing cap_failing hold_under_flow_margin clock_slew_failing" \
	  | cat - $(FLOW_LOGS)/7_eco_*.tsv | column -t | tee $(FLOW_LOGS)/7_eco_summary.log
	for kind in $(ECO_OUTPUTS); do test -s $(FLOW_RESULTS)/7_eco.$$kind || exit 1; done
	mkdir -p $(FLOW_STAMPS) && touch $@

# The stage must stop on figures that it cannot read rather than pass the database on.
ECO_NEGATIVE = $(FLOW_BUILD)/tests/eco
ECO_NEGATIVE_LOGS = $(ECO_NEGATIVE)/logs/asap7/biebrza_dms/base

eco-negative:
	rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE_LOGS)
	printf 'func before\tslow\t19.3\t15.8\t0\t0\t0\t0\t0\t-\nfunc before\ttyp\t150.2\t9.1\t0\t0\t0\t0\t12\t0\nfunc before\tfast\t228.3\t3.3\t0\tnone\t0\t0\t925\t-\n' \
	  > $(ECO_NEGATIVE_LOGS)/7_eco_func_before.tsv
	printf 'shift before\tslow\t6624.3\t15.8\t0\t0\t0\t0\t0\t-\nshift before\ttyp\t6750.0\t9.1\t0\t0\t0\t0\t12\t0\nshift before\tfast\t6807.6\t3.3\t0\t0\t0\t0\t925\t-\n' \
	  > $(ECO_NEGATIVE_LOGS)/7_eco_shift_before.tsv
	if $(ECO_RUN) WORK_HOME=$(ECO_NEGATIVE) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  > $(ECO_NEGATIVE)/eco.log 2>&1; then \
	  echo "The ECO stage passed figures that it cannot read."; exit 1; \
	fi
	grep -q 'FLW-0745.*Cannot read the func figures' $(ECO_NEGATIVE)/eco.log
	@echo "The ECO stage stopped on unreadable figures as expected."
	sed 's/ before/ after/' $(ECO_NEGATIVE_LOGS)/7_eco_shift_before.tsv > $(ECO_NEGATIVE_LOGS)/7_eco_shift_after.tsv
	printf 'func after\tslow\t19.3\t15.8\t0\t0\t0\t0\t0\t-\nfunc after\ttyp\t150.2\t9.1\t0\t0\t0\t0\t12\t0\nfunc after\tfast\t228.3\t-0.2\t0\t7\t0\t0\t925\t-\n' \
	  > $(ECO_NEGATIVE_LOGS)/7_eco_func_after.tsv
	if $(ECO_RUN) WORK_HOME=$(ECO_NEGATIVE) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_verdict.tcl RUN_LOG_NAME_STEM=7_eco_verdict \
	  > $(ECO_NEGATIVE)/verdict.log 2>&1; then \
	  echo "The ECO verdict passed a database with hold endpoints under the margin."; exit 1; \
	fi
	grep -q 'FLW-0751.*7 hold in func at fast' $(ECO_NEGATIVE)/verdict.log
	@echo "The ECO verdict failed a database with endpoints under its margin as expected."
