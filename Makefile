# ============================================================================
#  Makefile  Build, test and sign-off of the slice
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF     ?= signoff
BUILD       ?= build
CONFIG      ?= signoff/cob_slice.toml
JOBS        ?= 8

.PHONY: all test model-test cases cases-check bench signoff clean

all: test

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk

# ----------------------------------------------------------------------------
#  Reference model and cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# ----------------------------------------------------------------------------
#  Testbench under sign-off
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------

CHECKS := model-test cases-check bench

test:
	$(PYTHON) scripts/run_checks.py --keep-going $(CHECKS)

clean:
	rm -rf $(BUILD)/*
