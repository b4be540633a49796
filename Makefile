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

test: model-check cases-check mutants coverage check-reset-x check-reset-x-negative check-latency check-latency-negative


include flow/flow.mk
include flow/ci.mk
include flow/eco.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/picture.mk

# Every result from the RTL to the GDS, then the whole sign-off run and the project's own checks.
# The clock tree limits are the specification's. RECORD=1 renews runs/signoff.csv.
CLOCK_LATENCY_MAX_NS ?= 0.70
CLOCK_SKEW_MAX_NS ?= 0.15
signoff: final
	mkdir -p build/signoff
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full $(if $(RECORD),--record) \
	  2>&1 | tee build/signoff/full.log; echo $${PIPESTATUS[0]} > build/signoff/full.status
	$(MAKE) check-all CHECKS_STAGE=final CHECKS_SPEF=build/signoff/full/parasitics/SS.spef CLOCK_LATENCY_MAX_NS=$(CLOCK_LATENCY_MAX_NS) \
	  CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) 2>&1 | tee build/signoff/checks.log; echo $${PIPESTATUS[0]} > build/signoff/checks.status
	tail -n 1 build/signoff/full.log
	test "$$(cat build/signoff/full.status)" = 0 && test "$$(cat build/signoff/checks.status)" = 0
