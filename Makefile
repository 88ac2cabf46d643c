# Gladstone-ICU build

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/gladstone_icu.toml

.PHONY: all test test-model test-unit cases bench early signoff clean

all: gds

# Checks run by CI ----------------------------------------------------------

test: test-model test-unit bench bench-depth test-bench-depth flow-ci early

test-model:
	$(PYTHON) -m pytest -q tests

test-unit:
	$(MAKE) -C tests/unit/notch
	$(PYTHON) tests/unit/map/run.py
	$(MAKE) -C tests/unit/ctrl

cases:
	$(PYTHON) tests/gen_cases.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

early: build/flow/3_place_global.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place_global.odb -j 8 --out build/signoff/early

# Sign-off from a clean checkout ---------------------------------------------

# The verdict and the own checks are both run and printed; the target fails if either fails.
signoff: gds views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 --record --out build/signoff/full || status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/checks

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
