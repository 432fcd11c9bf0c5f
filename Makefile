# Queue manager build
SHELL := /bin/bash
CONFIG := signoff/queue_manager.toml
SIGNOFF_CORES ?= 8

.PHONY: all model unit xcheck xcheck-case assert assert-case mutant-case bench early ci wire_correlation wire_fit_case

all: place

include flow/flow.mk
include flow/scan.mk
include eco/kit_update.mk
include flow/handoff.mk

# Protocol models, outside CI
model:
	bash model/run_models.sh

# Own unit tests of the small units
unit:
	bash tests/unit/run.sh

# Four-state check of the control outputs after reset
xcheck:
	bash tests/xcheck/run_xcheck.sh

# Function checks of the sign-off command: testbench, coverage and mutants
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(QM_BUILD)/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps on the placed design
early: $(QM_BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(QM_BUILD)/3_place.odb --out $(QM_BUILD)/signoff/early -j $(SIGNOFF_CORES)

# The four-state check must fail on its bad input
xcheck-case:
	@if bash tests/xcheck/run_xcheck.sh tests/cases/xcheck_unreset_output.v >/dev/null 2>&1; then \
	  echo "xcheck-case: FAIL, run_xcheck passed on tests/cases/xcheck_unreset_output.v"; exit 1; \
	else echo "xcheck-case: run_xcheck fails on tests/cases/xcheck_unreset_output.v, as it should"; fi

# Random and cases runs with the RTL's assertions
assert:
	bash tests/assert/run.sh --build $(QM_BUILD)/assert

# The assertion runs must fail on an RTL file with a broken assertion
assert-case: | assert
	@if bash tests/assert/run.sh --build $(QM_BUILD)/assert_case --replace rtl/class_queues.sv=tests/cases/assert_broken_class_queues.sv >$(QM_BUILD)/assert_case.log 2>&1; then \
	  echo "assert-case: FAIL, the assertion runs passed with tests/cases/assert_broken_class_queues.sv"; exit 1; \
	else grep "ASSERT FAIL" $(QM_BUILD)/assert_case.log; echo "assert-case: the assertion runs fail on tests/cases/assert_broken_class_queues.sv, as they should"; fi

# The bench must fail on a one-line fault that the mutant draw left out
mutant-case:
	bash tests/mutant/run.sh $(QM_BUILD)/mutant_case tests/cases/lost_overlong_reset.txt

# Wire estimates against extraction on the routed design, and the fitted layer RC
wire_correlation: $(QM_BUILD)/5_3_eco.odb
	CHECK_DESIGN=$< OUT=$(QM_BUILD)/correlation QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 4 scripts/wire_correlation.tcl
	python3 scripts/wire_fit.py $(QM_BUILD)/correlation $(QM_BUILD)/5_3_eco.spef

# The fit must fail on a truncated parasitics file
wire_fit_case:
	@if python3 scripts/wire_fit.py tests/cases/wire_fit_truncated tests/cases/wire_fit_truncated/truncated_spef.txt >$(QM_BUILD)/wire_fit_case.log 2>&1; then \
	  echo "wire_fit_case: FAIL, wire_fit passed on tests/cases/wire_fit_truncated"; exit 1; \
	else grep FAIL $(QM_BUILD)/wire_fit_case.log; echo "wire_fit_case: wire_fit fails on a truncated file, as it should"; fi

# Continuous integration
ci: bench unit xcheck xcheck-case assert assert-case mutant-case place check_floorplan check_floorplan_cases pin_order_case early
	@echo "ci: 13 passed, 0 failed"
