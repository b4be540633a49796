# Continuous integration, run by .ci/run

.PHONY: ci ci-test ci-flow ci-legalise ci-check-floorplan ci-early

# The function checks run in a make of their own, one at a time, beside the flow. Make starts a
# goal's prerequisites in order and waits there for a free job slot, so with shared slots the flow
# started only once the last function check had. The third slot runs the floorplan check beside
# the early sign-off.
CI_FLOW_BUILD := $(FLOW_ROOT)/build/ci-flow

ci:
	$(MAKE) -j 3 ci-test ci-flow FLOW_BUILD=$(CI_FLOW_BUILD)

ifneq ($(FLOW_BUILD),$(CI_FLOW_BUILD))

# CI builds in a folder of its own, so that a local run leaves the flow's databases alone.
ci-test ci-flow ci-legalise ci-check-floorplan ci-early:
	$(MAKE) $@ FLOW_BUILD=$(CI_FLOW_BUILD)

else

# Global placement in CI is neither timing nor routability driven, and took under 3 minutes where
# the flow's takes 10 to 12. The stage keys leave these settings out, so they are given only to
# CI's own folder. The synthesis buffers stay in. The floorplan check finds the port behind every
# net in one walk forward from the ports, and took 14 s on CI's legalised database.
FLOW_ORFS += GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci-test:
	$(MAKE) -j 1 test check-floorplan-negative

ci-flow: ci-early ci-check-floorplan

# The flow through global placement with its constraint gate, then legalisation alone: no sizing
# and no timing repair, which the flow's placement stage adds and CI does not need.
CI_LEGAL_KEY := $(call flow_key,$(GLOBAL_PLACE_KEY),$(FLOW_ROOT)/flow/ci_legalise.tcl)
CI_LEGAL_ODB := $(FLOW_RESULTS)/3_ci_legal.odb

ci-legalise: $(FLOW_STAMPS)/place-legal.$(CI_LEGAL_KEY)

$(FLOW_STAMPS)/place-legal.$(CI_LEGAL_KEY): $(FLOW_STAMPS)/place-global.$(GLOBAL_PLACE_KEY)
	rm -f $(FLOW_STAMPS)/place-legal.*
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_legalise.tcl RUN_LOG_NAME_STEM=3_ci_legalise
	touch $@

# floorplan check and early sign-off on the legalised database
ci-check-floorplan: $(FLOW_STAMPS)/place-legal.$(CI_LEGAL_KEY)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_legal \
	  CHECK_DB=$(CI_LEGAL_ODB)

ci-early: $(FLOW_STAMPS)/place-legal.$(CI_LEGAL_KEY)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(CI_LEGAL_ODB) --out $(FLOW_BUILD)/signoff/early

endif
