# Own checks of the targets that sign-off does not measure

PYTHON ?= /usr/bin/python3
FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
CHECKS_ODB ?= $(FLOW_BUILD)/final.odb
CHECKS_SPEF ?= $(FLOW_BUILD)/final.spef
CHECKS_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt

.PHONY: own-checks check-power check-gating check-vt check-four-state check-scan check-spares test-check-spares check-clock-pins test-check-clock-pins \
	bench-depth test-bench-depth

# Run every check, even after a failure, and fail if any failed
own-checks:
	@failed=""; \
	for target in check-floorplan check-four-state bench-depth check-gating check-vt check-scan check-spares check-clock-pins check-power; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

check-power:
	$(PYTHON) scripts/power_by_load.py --odb $(CHECKS_ODB) --spef $(CHECKS_SPEF) --out $(CHECKS_BUILD)

check-gating:
	$(PYTHON) scripts/gated_flops.py --odb $(CHECKS_ODB) --out $(CHECKS_BUILD)

check-vt:
	$(PYTHON) scripts/vt_share.py --odb $(CHECKS_ODB) --out $(CHECKS_BUILD)

check-four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECKS_BUILD)

check-scan:
	$(PYTHON) scripts/scan_shift.py --odb $(CHECKS_ODB) --chains $(CHECKS_CHAINS) --out $(CHECKS_BUILD)

CHECKS_SPARE_PLAN ?= $(FLOW_BUILD)/reports/spare_plan.txt

check-spares:
	$(PYTHON) scripts/spare_cells.py --odb $(CHECKS_ODB) --plan $(CHECKS_SPARE_PLAN) --out $(CHECKS_BUILD)

# The spare check must fail when a group is missing: group 0 is removed in memory and a pass is an error
test-check-spares:
	@if $(PYTHON) scripts/spare_cells.py --odb $(CHECKS_ODB) --plan $(CHECKS_SPARE_PLAN) --out $(CHECKS_BUILD) \
	  --drop-group 0; then echo "test-check-spares: the check passed with a group removed"; exit 1; \
	else echo "test-check-spares: the check failed with a group removed, as it must"; fi

# Clock transition at every input pin of the clock network, from the clock detail report of the final database
CHECKS_CLOCK_DETAIL ?= $(FLOW_BUILD)/reports/final.clock_detail.txt

check-clock-pins: $(CHECKS_CLOCK_DETAIL)
	$(PYTHON) scripts/clock_pins.py --report $(CHECKS_CLOCK_DETAIL) --out $(CHECKS_BUILD)

# The clock-pin check must fail on a report that shows a pin over the limit: a copy of the report with one trunk
# buffer input set over 60 ps (as R21's east branch was, 75.7 ps) must fail
test-check-clock-pins: $(CHECKS_CLOCK_DETAIL)
	@mkdir -p $(CHECKS_BUILD)/bad; \
	sed -E -e 's/\(over the 60 ps limit: +[0-9]+\), worst [0-9.]+ ps/(over the 60 ps limit: 1), worst 75.7 ps/' \
	  -e 's/^(   trunk buffer +[0-9]+ +)[0-9]+( +)[0-9.]+$$/\11\275.7/' $(CHECKS_CLOCK_DETAIL) > $(CHECKS_BUILD)/bad/clock_detail.txt; \
	if $(PYTHON) scripts/clock_pins.py --report $(CHECKS_BUILD)/bad/clock_detail.txt --out $(CHECKS_BUILD)/bad; then \
	  echo "test-check-clock-pins: the check passed a pin over the limit"; exit 1; \
	else echo "test-check-clock-pins: the check failed on a pin over the limit, as it must"; fi

# The depth run of the testbench, which sign-off's twelve-run ceiling leaves out of the design's own bench
bench-depth:
	$(PYTHON) scripts/bench_run.py --test depth --out $(CHECKS_BUILD)

# The depth run must fail with one expected m_fft bit flipped
test-bench-depth:
	@if $(PYTHON) scripts/bench_run.py --test depth --corrupt --out $(CHECKS_BUILD); then \
	  echo "test-bench-depth: the run passed with an expected beat spoiled"; exit 1; \
	else echo "test-bench-depth: the run failed with an expected beat spoiled, as it must"; fi
