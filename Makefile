# Biebrza-DMS: bench, flow and sign-off entry points

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/biebrza_dms.toml
SIGNOFF_JOBS ?= 8

.PHONY: test model-check cases-check bench mutants early signoff-function ci

# model facts that the estimator rules rest on, once good and once on a Bayer pattern
model-check:
	$(PYTHON) tests/model/check_pattern.py
	! $(PYTHON) tests/model/check_pattern.py --pattern RGRGRG,GBGBGB,RGRGRG,GBGBGB,RGRGRG,GBGBGB > /dev/null

# the committed cases equal what the generator writes now
cases-check:
	rm -rf build/cases-check
	$(PYTHON) tests/cases/generate.py --out build/cases-check
	diff -r --exclude=floorplan tests/cases build/cases-check --exclude=generate.py --exclude=__pycache__

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff/early

test: model-check cases-check mutants

ci: test place check-floorplan check-floorplan-negative early

include flow/flow.mk
