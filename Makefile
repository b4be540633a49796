# Biebrza-DMS: bench, flow and sign-off entry points

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/biebrza_dms.toml
SIGNOFF_JOBS ?= 6

.PHONY: test model-check cases-check bench mutants coverage early signoff

# model facts that the estimator rules rest on, once good and once on a Bayer pattern
model-check:
	$(PYTHON) tests/model/check_pattern.py
	! $(PYTHON) tests/model/check_pattern.py --pattern RGRGRG,GBGBGB,RGRGRG,GBGBGB,RGRGRG,GBGBGB > /dev/null

# two overlapping stripes against one wide image, once good and once a column short
.PHONY: stripe-check
stripe-check:
	$(PYTHON) tests/model/check_stripes.py
	mkdir -p build/stripe-check
	! $(PYTHON) tests/model/check_stripes.py --overlap 9 > build/stripe-check/overlap_9.log
	grep -q '^  36 phases, [1-9][0-9]* with a kept column that differs' build/stripe-check/overlap_9.log
	@echo "check_stripes rejected a 9-column overlap as expected"

# the committed cases equal what the generator writes now
cases-check:
	rm -rf build/cases-check
	$(PYTHON) tests/cases/generate.py --out build/cases-check
	diff -r --exclude=floorplan --exclude=checks --exclude=generate.py --exclude=__pycache__ tests/cases build/cases-check

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,coverage --out build/signoff/coverage

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff/early

test: model-check stripe-check cases-check mutants coverage check-reset-x check-reset-x-negative check-latency check-latency-negative \
	check-latency-pacing-negative check-latency-pause-negative


include flow/flow.mk
include flow/ci.mk
include flow/eco.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/picture.mk

# Every result from the RTL to the GDS and the ECO stage, then the whole sign-off run, the project's
# own checks and the hand-off views, side by side. Each keeps its log and exit status in build/signoff.
# The clock tree limits are the specification's. RECORD=1 renews runs/signoff.csv.
CLOCK_LATENCY_MAX_NS ?= 0.70
CLOCK_SKEW_MAX_NS ?= 0.15
SIGNOFF_PARTS := signoff-command signoff-checks signoff-handoff
.PHONY: $(SIGNOFF_PARTS)

signoff: eco
	mkdir -p build/signoff
	rm -f $(foreach part,full checks handoff,build/signoff/$(part).status)
	-$(MAKE) --no-print-directory -j 3 $(SIGNOFF_PARTS)
	tail -n 1 build/signoff/full.log
	tail -n 21 build/signoff/checks.log
	tail -n 3 build/signoff/handoff.log
	for part in full checks handoff; do test "$$(cat build/signoff/$$part.status)" = 0 || exit 1; done

signoff-command:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full $(if $(RECORD),--record) \
	  > build/signoff/full.log 2>&1; echo $$? > build/signoff/full.status

signoff-checks:
	$(MAKE) --no-print-directory check-all CHECKS_STAGE=eco CHECKS_SPEF=$(FLOW_RESULTS)/7_eco.spef \
	  CLOCK_LATENCY_MAX_NS=$(CLOCK_LATENCY_MAX_NS) CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) \
	  > build/signoff/checks.log 2>&1; echo $$? > build/signoff/checks.status

signoff-handoff:
	$(MAKE) --no-print-directory handoff check-views-negative > build/signoff/handoff.log 2>&1; echo $$? > build/signoff/handoff.status
