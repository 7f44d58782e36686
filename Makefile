# ============================================================================
#  Makefile  Build, test and sign-off of the slice
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF     ?= signoff
BUILD       ?= build
CONFIG      ?= signoff/cob_slice.toml
JOBS        ?= 8
OUTLINE     ?= base
PNR_DIR     ?= $(BUILD)/pnr/$(OUTLINE)

# Installed platform and kits, where the machine's environment lacks them
export FLOW_HOME  ?= /opt/orfs/flow
export PDK_ROOT   ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: all test model-test cases cases-check bench mutants route-check check-vt signoff worst-paths proofs clean

all: test

include tools/tools.mk
include tools/sim.mk
include tools/proofs.mk
include flow/flow.mk
include flow/views.mk
include flow/spares.mk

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

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants,coverage --out $(BUILD)/signoff/mutants

# ----------------------------------------------------------------------------
#  Routed layout gates
# ----------------------------------------------------------------------------

# Legal placement, supplies, unrouted nets, router violations, antennas and
# slack; a miss passes only when signoff/pending lists its key.
route-check: $(PNR_DIR)/5_route/route.odb flow/route_checks.tcl scripts/check_route.py
	@mkdir -p $(PNR_DIR)/6_checks
	FLOW_IN=$(PNR_DIR)/5_route/route.odb FLOW_OUT=$(PNR_DIR)/6_checks $(PNR_RUN) flow/route_checks.tcl \
	    > $(PNR_DIR)/6_checks/6_checks.log 2>&1 || (tail -20 $(PNR_DIR)/6_checks/6_checks.log; exit 1)
	$(PYTHON) scripts/check_route.py --route $(PNR_DIR)/5_route --checks $(PNR_DIR)/6_checks

# SLVT share of the routed layout's standard cells
check-vt: $(PNR_DIR)/final.gds
	$(PYTHON) scripts/check_vt.py --def $(PNR_DIR)/final.def

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------

CHECKS := model-test cases-check bench mutants xcheck open-faults final check-floorplan check-vt early route-check \
          scan-shift scan-shift-cut equiv reduced check-outline check-floorplan-reduced route-check-reduced \
          equiv-reduced views views-reduced clock-report clock-report-reduced hold-report hold-report-reduced \
          check-spares check-spares-reduced

test:
	$(PYTHON) scripts/run_checks.py --keep-going $(CHECKS)

# ----------------------------------------------------------------------------
#  Whole sign-off
# ----------------------------------------------------------------------------

# Rebuilds both outlines from the committed files, runs the sign-off command
# on both and then the project's own scripts; each miss stands in
# signoff/pending. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
OWN_CHECKS         := check-floorplan check-vt route-check scan-shift scan-shift-cut xcheck open-faults equiv \
                      clock-report hold-report check-spares
OWN_CHECKS_REDUCED := check-outline check-floorplan-reduced check-vt-reduced route-check-reduced \
                      scan-shift-reduced equiv-reduced clock-report-reduced hold-report-reduced check-spares-reduced

SIGNOFF_CONFIGS    := cob_slice cob_slice_reduced

# The two configurations run one after the other: revision B's reduced run
# was killed for want of memory beside the base's (runs 098 and 100).
SIGNOFF_JOBS       ?= 8
SIGNOFF_PAIRS      := "cob_slice" "cob_slice_reduced"

signoff: final reduced views views-reduced
	@mkdir -p $(BUILD)/signoff
	failed=0; \
	for pair in $(SIGNOFF_PAIRS); do \
	    pids=; \
	    for config in $$pair; do \
	        $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config \
	            > $(BUILD)/signoff/$$config.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || failed=1; done; \
	    for config in $$pair; do tail -n 1 $(BUILD)/signoff/$$config.log; done; \
	done; \
	$(PYTHON) scripts/run_checks.py --keep-going --logs $(BUILD)/checks-signoff $(OWN_CHECKS) $(OWN_CHECKS_REDUCED) || failed=1; \
	test $$failed -eq 0

# Worst setup and hold endpoints of the last sign-off of each configuration
worst-paths:
	$(PYTHON) scripts/worst_paths.py --out $(BUILD)/signoff/worst_paths.rst \
	    $(addprefix $(BUILD)/signoff/,$(SIGNOFF_CONFIGS))

# Any target on the reduced outline, as check-vt-reduced
%-reduced:
	$(MAKE) --no-print-directory OUTLINE=reduced $*

clean:
	rm -rf $(BUILD)/*
